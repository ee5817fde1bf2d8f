source [file join [file dirname [info script]] clock_root.tcl]

# SRAM clock pins onto the register tree
# Each pin gets a buffer of its own beside it, fed from the clock input net of the
# nearest clock gate on the same clock. A gate and its branch are about as slow as
# one buffer, so the SRAM is clocked near the mean of the flops. Without a gate within
# 30 um, the buffer is fed from the net that feeds the nearest leaf buffer.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves [list [clock_source_of_net $net] $net $inst]
  }
}

foreach entry $::sram_clock_pins {
  lassign $entry name clock_source
  set iterm [[$block findInst $name] findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf leaf_source net driver
    if {$leaf_source ne $clock_source} continue
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 763 "no leaf net of $clock_source for SRAM $name"
  }
  set parent [[$best findITerm A] getNet]
  set near [expr {30 * $micron}]
  set gate ""
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [clock_source_of_net $net] ne $clock_source} continue
    lassign [$inst getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
    if {$distance > $near} continue
    if {$gate eq "" || $distance < $gate_distance} {
      set gate $inst
      set gate_distance $distance
      set parent $net
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_[regsub -all {[/\\\[\]]} $name _]"]
  $buffer setLocation [expr {int($x) - [[$best getMaster] getWidth]}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set leaf [odb::dbNet_create $block "clknet_sram_[regsub -all {[/\\\[\]]} $name _]"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  utl::info FLW 764 [format "SRAM %s clocked by its own buffer from %s (nearest gate %s, leaf buffer %.1f um away)" \
    $name [$parent getName] [expr {$gate eq "" ? "none" : [$gate getName]}] [expr {double($best_distance) / $micron}]]
}
