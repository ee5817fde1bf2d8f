# usage: FLOORPLAN_DB=X.odb FLOORPLAN_TARGETS=targets.tcl openroad -exit -no_init scripts/check_floorplan.tcl
# prints one line per rule and exits 1 when any rule fails or cannot be judged

set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : ""}]
set targets_file [expr {[info exists ::env(FLOORPLAN_TARGETS)] ? $::env(FLOORPLAN_TARGETS) : ""}]
if {$database eq "" || $targets_file eq ""} {
    puts "FLOORPLAN FAIL set FLOORPLAN_DB and FLOORPLAN_TARGETS"
    exit 1
}
foreach file [list $database $targets_file] {
    if {![file readable $file]} {
        puts "FLOORPLAN FAIL cannot read $file"
        exit 1
    }
}
source $targets_file
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set failures 0

proc rule {name ok text} {
    global failures
    if {$ok} {
        puts "pass  $name: $text"
    } else {
        puts "FAIL  $name: $text"
        incr failures
    }
}

proc um {value} {
    global micron
    return [expr {double($value) / $micron}]
}

# outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
rule outline/square [expr {abs($die_width - $die_height) < 0.5}] [format "die %.2f x %.2f um" $die_width $die_height]
rule outline/side [expr {$die_width >= $target(side_min) && $die_width <= $target(side_max)}] \
    [format "side %.2f um, allowed %s to %s" $die_width $target(side_min) $target(side_max)]
set core [$block getCoreArea]

# macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set named [lmap inst $macros {if {[[$inst getMaster] getName] eq $target(macro_master)} {set inst} else continue}]
rule macros/count [expr {[llength $named] == $target(macro_count) && [llength $macros] == $target(macro_count)}] \
    "[llength $named] of $target(macro_master) among [llength $macros] macros, expected $target(macro_count)"
set macro_area 0.0
set stack_x {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    rule macros/$name/orientation [expr {$orient in $target(macro_orient)}] "$orient, allowed $target(macro_orient)"
    rule macros/$name/fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    set gap [um [expr {[$core xMax] - [$box xMax]}]]
    rule macros/$name/east_edge [expr {$gap >= 0 && $gap <= $target(macro_edge_gap)}] [format "%.2f um from the core's east edge" $gap]
    lappend stack_x [$box xMin]
    set halo_x $target(macro_halo)
    set macro_area [expr {$macro_area + ([um [$box getDX]] + $halo_x) * ([um [$box getDY]] + 2 * $halo_x)}]
}
rule macros/stacked [expr {[llength [lsort -unique $stack_x]] == 1}] "west edges at [lmap x [lsort -unique $stack_x] {um $x}] um"

# keep-outs: no standard cell inside a macro's halo
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set halo [expr {round($target(macro_halo) * $micron)}]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
rule keepout/halo [expr {$intruders == 0}] "$intruders cells within $target(macro_halo) um of a macro"

# utilization, as the specification defines it
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
    if {[string match -nocase "*DECAP*" [$master getName]] || [string match -nocase "*FILL*" [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
rule utilization [expr {$utilization >= $target(utilization_min) && $utilization <= $target(utilization_max)}] \
    [format "%.1f%% of %.0f um2 free core, allowed %s to %s%%" $utilization $free_area $target(utilization_min) $target(utilization_max)]

# pin sides
proc side_of {box} {
    global die
    set distances [list \
        north [expr {[$die yMax] - [$box yMax]}] south [expr {[$box yMin] - [$die yMin]}] \
        east [expr {[$die xMax] - [$box xMax]}] west [expr {[$box xMin] - [$die xMin]}]]
    set best ""
    set nearest ""
    foreach {side distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best $side
        }
    }
    return $best
}
set unplaced {}
set misplaced {}
set unmatched {}
foreach {side patterns} $target(pin_sides) {
    foreach pattern $patterns {
        set found 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} continue
            incr found
            set box [$bterm getBBox]
            if {[$box dx] == 0 && [$box dy] == 0} {
                lappend unplaced [$bterm getName]
            } elseif {[side_of $box] ne $side} {
                lappend misplaced "[$bterm getName]@[side_of $box]"
            }
        }
        if {!$found} {
            lappend unmatched $pattern
        }
    }
}
rule pins/matched [expr {[llength $unmatched] == 0}] "patterns without a port: [lrange $unmatched 0 5]"
rule pins/placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] unplaced [lrange $unplaced 0 5]"
rule pins/sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] on the wrong edge [lrange $misplaced 0 5]"
set listed 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set match 0
    foreach {side patterns} $target(pin_sides) {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set match 1
            }
        }
    }
    if {!$match} {
        lappend unlisted [$bterm getName]
    } else {
        incr listed
    }
}
rule pins/listed [expr {![info exists unlisted]}] "$listed signal ports have a side; without: [expr {[info exists unlisted] ? [lrange $unlisted 0 5] : {none}}]"

# routing layers in the flow settings
set settings [read [open $target(flow_config)]]
set max_layer ""
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $settings -> max_layer
rule layers/max_routing [expr {$max_layer eq $target(max_layer)}] "MAX_ROUTING_LAYER is '$max_layer' in $target(flow_config), expected $target(max_layer)"

# reserved bands on the band layer
set layer [$tech findLayer $target(band_layer)]
set band_height 0.0
set covered {}
foreach band $target(bands) {
    lassign $band low high
    set band_height [expr {$band_height + $high - $low}]
    set blocked 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $target(band_layer) &&
            [um [$box yMin]] <= $low + 0.01 && [um [$box yMax]] >= $high - 0.01 &&
            [um [$box xMin]] <= [um [$die xMin]] + 0.01 && [um [$box xMax]] >= [um [$die xMax]] - 0.01} {
            set blocked 1
        }
    }
    rule bands/$low-$high/blocked $blocked "$target(band_layer) blockage over the die's width from $low to $high um"
}
set share [expr {$band_height / $die_height}]
rule bands/share [expr {$share >= $target(band_share)}] [format "%.3f of the %s tracks reserved, at least %s" $share $target(band_layer) $target(band_share)]
set straps 0
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer} continue
            foreach band $target(bands) {
                lassign $band low high
                if {[um [$box yMax]] > $low && [um [$box yMin]] < $high} {
                    incr straps
                }
            }
        }
    }
}
rule bands/straps [expr {$straps == 0}] "$straps supply shapes on $target(band_layer) inside a band"

# scan flip-flops, with SE reached from the scan enable port through buffers only
proc from_port {net port} {
    for {set depth 0} {$depth < 256} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return 1
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
    return 0
}
set plain 0
set scan 0
set loose 0
set checked {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential]} continue
    if {[string match $target(scan_cell) $master]} {
        incr scan
        set enable [$inst findITerm SE]
        if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
            incr loose
            continue
        }
        set net [$enable getNet]
        if {![dict exists $checked [$net getName]]} {
            dict set checked [$net getName] [from_port $net $target(scan_enable)]
        }
        if {![dict get $checked [$net getName]]} {
            incr loose
        }
    } elseif {![string match "ICG*" $master] && [lsearch -glob $target(scan_exempt) $master] < 0} {
        incr plain
    }
}
rule scan/flops [expr {$plain == 0 && $scan > 0}] "$scan scan flip-flops, $plain plain ones"
rule scan/enable [expr {$loose == 0}] "$loose scan flip-flops whose SE is not driven from $target(scan_enable) through buffers"

# clock gates pass the clock in shift
set gates 0
set ungated 0
foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    incr gates
    set test [$inst findITerm SE]
    if {[$test getNet] eq "NULL" || ![from_port [$test getNet] $target(scan_enable)]} {
        incr ungated
    }
}
rule scan/clock_gates [expr {$ungated == 0}] "$ungated of $gates clock gates without $target(scan_enable) on SE"

# chains, from each scan input port through buffers and flops to its output port
proc scan_loads {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend flops $inst
            } elseif {$pin eq "A" && [string match "BUF*" [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $flops $ports]
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 256 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set pin [expr {[string match "ICG*" [[$driver getMaster] getName]] ? "CLK" : "A"}]
        if {[$driver findITerm $pin] eq "NULL"} {
            return ""
        }
        set net [[$driver findITerm $pin] getNet]
    }
    return ""
}
set on_chain {}
set lengths {}
foreach {index clock} $target(scan_chains) {
    set name "scan_chain_$index"
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        rule $name 0 "no net on scan_in\[$index\]"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set faults {}
    set last ""
    while 1 {
        lassign [scan_loads $net] flops ports
        if {[llength $flops] + [llength $ports] != 1} {
            lappend faults "after [expr {$last eq {} ? "scan_in\[$index\]" : [$last getName]}] the chain reaches [llength $flops] scan inputs and ports {$ports}"
            break
        }
        if {[llength $ports]} {
            if {[lindex $ports 0] ne "scan_out\[$index\]"} {
                lappend faults "ends on [lindex $ports 0]"
            }
            break
        }
        set last [lindex $flops 0]
        if {[dict exists $on_chain [$last getName]]} {
            lappend faults "[$last getName] is also on chain [dict get $on_chain [$last getName]]"
            break
        }
        dict set on_chain [$last getName] $index
        incr length
        if {[clock_port $last] ne $clock} {
            lappend faults "[$last getName] is clocked from '[clock_port $last]'"
        }
        set net [[$last findITerm QN] getNet]
    }
    if {$last ne "" && [string match "*/first_stage*" [$last getName]]} {
        lappend faults "ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
    rule $name [expr {$length > 0 && ![llength $faults]}] "$length flops, all to be on $clock[expr {[llength $faults] ? ", [lindex $faults 0]" : ""}]"
}
rule scan/all_on_chains [expr {[dict size $on_chain] == $scan}] "[dict size $on_chain] of $scan scan flip-flops on a chain"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    rule scan/balanced [expr {$spread <= 2}] "chain lengths $lengths"
}

if {$failures} {
    puts "FLOORPLAN FAIL $failures rules"
    exit 1
}
puts "FLOORPLAN PASS"
