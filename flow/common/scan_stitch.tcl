# SCAN_CHAINS holds a clock port and its chains' port indices per domain,
# for example "clk {16 17} cfg_clk {18}".
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set strip [expr {round($::env(SCAN_STRIP_HEIGHT) * $micron)}]
set ::scan_buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
if {$::scan_buffer_master eq "NULL"} {
  utl::error FLW 751 "scan_stitch: no cell $::env(SCAN_PORT_BUFFER)"
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# clock root of a flop, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# scan flops by clock domain
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict lappend by_clock [clock_root [$inst findITerm CLK]] $inst
}
set domains [dict keys $::env(SCAN_CHAINS)]
foreach clock [dict keys $by_clock] {
  if {$clock ni $domains} {
    utl::error FLW 752 "scan_stitch: [llength [dict get $by_clock $clock]] scan flops on clock '$clock', which has no chain"
  }
}

# A synchronizer's first stage is kept right ahead of its second stage, so that
# no chain ends on it and its output drives only the second stage.
proc second_stage_of {inst} {
  set name [$inst getName]
  if {![regsub {/first_stage} $name {/second_stage} partner]} {
    return NULL
  }
  return [[ord::get_db_block] findInst $partner]
}

proc serpentine_key {inst strip} {
  lassign [$inst getLocation] x y
  set row [expr {$y / $strip}]
  set along [expr {$row % 2 ? -$x : $x}]
  return [list $row $along]
}

proc link {from_net inst} {
  [$inst findITerm SI] connect $from_net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 753 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_port"]
    $bterm connect $net
  }
  return $net
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_buffer {name location} {
  set inst [odb::dbInst_create [ord::get_db_block] $::scan_buffer_master "scan_port_buffer_[regsub -all {[][]} $name _]"]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc distance {inst location} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
}

# members reordered so that the flop nearest each port is at that end, leaving out
# both stages of synchronizers, which stay together
proc chain_ends {members in_location out_location} {
  set single {}
  foreach inst $members {
    if {[second_stage_of $inst] ne "NULL" || [regexp {/second_stage} [$inst getName]]} continue
    lappend single $inst
  }
  if {[llength $single] < 2} {
    return $members
  }
  set first [lindex [lsort -real -index 0 [lmap inst $single {list [distance $inst $in_location] $inst}]] 0 1]
  set rest [lmap inst $single {expr {$inst eq $first ? [continue] : $inst}}]
  set last [lindex [lsort -real -index 0 [lmap inst $rest {list [distance $inst $out_location] $inst}]] 0 1]
  set middle [lmap inst $members {expr {$inst eq $first || $inst eq $last ? [continue] : $inst}}]
  return [concat [list $first] $middle [list $last]]
}

set tie_net [$block findNet scan_tie_low]
if {$tie_net ne "NULL"} {
  $tie_net setDoNotTouch 0
}

set stitched 0
dict for {clock ports} $::env(SCAN_CHAINS) {
  set flops {}
  set followers {}
  foreach inst [dict get $by_clock $clock] {
    set partner [second_stage_of $inst]
    if {$partner ne "NULL"} {
      dict set followers [$partner getName] 1
    }
  }
  foreach inst [dict get $by_clock $clock] {
    if {[dict exists $followers [$inst getName]]} continue
    lappend flops [list [serpentine_key $inst $strip] $inst]
  }
  set order {}
  foreach entry [lsort -command {apply {{a b} {
    lassign [lindex $a 0] row_a along_a
    lassign [lindex $b 0] row_b along_b
    if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
    return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b)}]
  }}} $flops] {
    set inst [lindex $entry 1]
    lappend order $inst
    set partner [second_stage_of $inst]
    if {$partner ne "NULL"} {
      lappend order $partner
    }
  }

  # equal shares, never cut between a first stage and its second
  set count [llength $ports]
  set total [llength $order]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    while {$end < $total && [second_stage_of [lindex $order [expr {$end - 1}]]] ne "NULL"} {
      incr end
    }
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end
    set index [lindex $ports $chain]

    # The flops nearest the chain's ports open and close it. Ended wherever the
    # serpentine stopped, the top's first chain drove scan_out from a bank 500 um
    # away, over the request port's budget in func.
    set members [chain_ends $members [port_location "scan_in\[$index\]"] [port_location "scan_out\[$index\]"]]

    set in_port "scan_in\[$index\]"
    set in_buffer [port_buffer $in_port [port_location $in_port]]
    [$in_buffer findITerm A] connect [port_net $in_port]
    set net [odb::dbNet_create $block "scan_chain_${index}_in"]
    [$in_buffer findITerm Y] connect $net
    foreach inst $members {
      link $net $inst
      set net [net_of $inst QN]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${index}_[incr stitched]"]
        [$inst findITerm QN] connect $net
      }
    }

    # the port's constant driver gives way to the chain's last flop
    set out_port "scan_out\[$index\]"
    set out_net [port_net $out_port]
    if {[llength [$out_net getBTerms]] > 1} {
      set bterm [$block findBTerm $out_port]
      $bterm disconnect
      set out_net [odb::dbNet_create $block "scan_out_${index}_port"]
      $bterm connect $out_net
    }
    foreach iterm [$out_net getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    set out_buffer [port_buffer $out_port [port_location $out_port]]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect $out_net
    utl::info FLW 754 "scan chain $index on $clock: [llength $members] flops from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}

# clock gates pass the clock while scan_en is high
set enable [$block findNet scan_en]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set old_net [$test getNet]
  $test connect $enable
  incr gates
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
    odb::dbInst_destroy [[lindex [$old_net getITerms] 0] getInst]
    odb::dbNet_destroy $old_net
  }
}
utl::info FLW 756 "scan_stitch: test enable of $gates clock gates on scan_en"

# the common tie that held every SI low
if {$tie_net ne "NULL"} {
  set loads [expr {[llength [$tie_net getITerms]] - 1}]
  if {$loads} {
    utl::error FLW 755 "scan_stitch: $loads scan inputs are still tied low"
  }
  foreach iterm [$tie_net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tie_net
}
global_connect
