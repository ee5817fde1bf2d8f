set name $::env(IR_NAME)
set out $::env(IR_OUT)
set scale $::env(IR_SCALE)
file mkdir $out
file delete $out/power.txt $out/power.tsv $out/resistances.tsv

proc fail {message} {
  puts "ir: $message"
  puts "IR FAIL $::name"
  exit 1
}

# libraries of the power corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}

read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)
set block [ord::get_db_block]

# supply of the corner, from the first library
set first [lindex $::env(IR_LIBS) 0]
set stream [open $first]
if {[file extension $first] eq ".gz"} {
  zlib push gunzip $stream
}
set supply_v ""
while {[gets $stream line] >= 0} {
  if {[regexp {nom_voltage\s*:\s*([0-9.]+)} $line -> supply_v]} break
}
close $stream
if {$supply_v eq ""} {
  fail "no nom_voltage in $first"
}

# parasitics, and the kit's sheet and via resistances for the grid
source $::env(PLATFORM_DIR)/setRC.tcl
set table [open $out/resistances.tsv w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
    puts $table "[$layer getName]\t[$layer getResistance]"
  }
}
close $table
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# workload activity on every driving pin and input port
set activity $::env(IR_ACTIVITY)
if {![file exists $activity]} {
  fail "no activity file $activity"
}
source [file join [file dirname [info script]] ir_saif.tcl]
lassign [annotate_saif $activity $::env(IR_ACTIVITY_SCOPE)] annotated drivers
set annotated_pct [expr {$drivers ? 100.0 * $annotated / $drivers : 0}]
puts [format "ir: %d of %d drivers annotated (%.1f%%)" $annotated $drivers $annotated_pct]
if {$annotated_pct < 95.0} {
  fail "the activity covers under 95% of the drivers"
}

# power of each instance at the workload, then the macro estimates
set power [dict create]
foreach inst [sta::network_leaf_instances] {
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  dict set power [string map {\\ {}} [get_full_name $inst]] $watts
}

# The estimates come on top of whatever the macro's Liberty gives, as in
# the sign-off command's power.
set macro_w 0.0
set macro_liberty_w 0.0
foreach {master milliwatts} $::env(IR_MACRO_MW) {
  if {![string is double -strict $milliwatts] || $milliwatts <= 0} {
    fail "the power of $master is missing or zero"
  }
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set instance [string map {\\ {}} [$inst getName]]
    set macro_liberty_w [expr {$macro_liberty_w + [dict get $power $instance]}]
    dict set power $instance [expr {[dict get $power $instance] + $milliwatts / 1e3}]
    set macro_w [expr {$macro_w + $milliwatts / 1e3}]
    incr copies
  }
  if {$copies == 0} {
    fail "no instance of $master"
  }
  puts "ir: $copies x $master at $milliwatts mW added"
}

# every instance draws its workload power times the scale
set table [open $out/power.tsv w]
puts $table "instance\tmaster\tworkload_w\tanalysed_w"
set total_w 0.0
foreach inst [$block getInsts] {
  set instance [string map {\\ {}} [$inst getName]]
  set watts 0.0
  if {[dict exists $power $instance]} {
    set watts [dict get $power $instance]
    dict unset power $instance
  }
  set total_w [expr {$total_w + $watts}]
  puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$watts\t[expr {$watts * $scale}]"
}
close $table
if {[dict size $power] > 0} {
  fail "[dict size $power] instances of the timer are not in the layout, for example [lindex [dict keys $power] 0]"
}

set summary [open $out/power.txt w]
puts $summary "database $::env(IR_ODB)"
puts $summary "parasitics $parasitics"
puts $summary "spef $::env(IR_SPEF)"
puts $summary "activity $activity"
puts $summary [format "annotated_pct %.2f" $annotated_pct]
puts $summary "supply_v $supply_v"
puts $summary "scale $scale"
puts $summary [format "workload_power_mw %.4f" [expr {$total_w * 1e3}]]
puts $summary [format "macro_added_mw %.4f" [expr {$macro_w * 1e3}]]
puts $summary [format "macro_liberty_mw %.4f" [expr {$macro_liberty_w * 1e3}]]
puts $summary [format "analysed_power_mw %.4f" [expr {$total_w * $scale * 1e3}]]
close $summary
puts [format "ir: %s, %.3f mW at the workload, %.3f mW to analyse" $name [expr {$total_w * 1e3}] [expr {$total_w * $scale * 1e3}]]
