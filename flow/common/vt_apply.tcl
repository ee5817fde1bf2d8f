source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_routed.odb 5_1_grt.sdc
set block [ord::get_db_block]

set stream [open $::env(REPORTS_DIR)/5_3_vt_swap.rpt]
set count 0
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] name old cell
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 855 "no instance $name in the routed database"
  }
  if {[[$inst getMaster] getName] ne $old} {
    utl::error FLW 856 "$name is [[$inst getMaster] getName], not $old"
  }
  replace_cell $name $cell
  incr count
}
close $stream
utl::info FLW 857 "$count threshold swaps made on the routed database"

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
