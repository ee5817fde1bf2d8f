# Nets named as an instance renamed
# insert_buffer named the ECO's delay buffers and their nets from one counter, so that
# clkdelay38246 was both a buffer and the net that it drives, and the written netlist
# could not be read again (yosys: a signal with the same name was already created).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
utl::info FLW 769 "$renamed nets renamed from an instance's name"
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
