# supplies of the buffers that placement and repair added
global_connect

# end-of-placement checks, read from this stage's log and reports by the CI check
check_setup -verbose > $::env(REPORTS_DIR)/3_check_setup.rpt

set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
utl::info FLW 721 "$floating supply pins without a net"
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Detailed placement checks macros against cells but not against each other, so the
# macros are held to the core, the manufacturing grid and each other here.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach macro $macros {
  set box [$macro getBBox]
  set faults {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "not fixed"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "overlapping [$other getName]"
    }
  }
  if {[llength $faults]} {
    utl::warn FLW 722 "macro [$macro getName] is illegal: [join $faults {, }]"
  } else {
    utl::info FLW 723 "macro [$macro getName] is legal"
  }
}
