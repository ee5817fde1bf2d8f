set block [ord::get_db_block]
set db [ord::get_db]

set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  utl::error FLW 711 "scan_swap: the design has no scan_en net"
}

# scan input tie
# Every SI is tied low by one cell until the chains are stitched by location after
# global placement. The net is dont_touch so that repair leaves its fanout alone.
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie_low]
[$tie findITerm $tie_port] connect $tie_net

# DFFHQN to SDFH of the same drive and threshold voltage
# swapMaster refuses masters with more pins, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [$inst getMaster]
  if {![regexp {^DFFHQN(x[0-9]+)_(.*)$} [$old_master getName] -> drive suffix]} continue
  set new_master [$db findMaster SDFH${drive}_$suffix]
  if {$new_master eq "NULL"} {
    utl::error FLW 712 "scan_swap: no SDFH${drive}_$suffix for [$inst getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}

$tie_net setDoNotTouch 1
global_connect
utl::info FLW 713 "scan_swap: $swapped flops swapped for scan flops"
