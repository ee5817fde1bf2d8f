set checks [file dirname [info script]]
source $checks/targets_common.tcl

set title "flat timing"
set report build/checks/timing/flat_timing.txt
set problem [catch {
  set title "flat timing [setting CHECK_MODE] [setting CHECK_CORNER]"
  set report [setting CHECK_REPORT]
  source $checks/flat_setup.tcl

  # setup and hold over both levels
  foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    if {$worst > 1e20} {
      error "no constrained $check path"
    }
    set total [total_negative_slack -$side]
    judge "$check WNS" [ps $worst] ">= 0" [expr {$worst >= 0}]
    judge "$check TNS" [ps $total] ">= 0" [expr {$total >= 0}]
  }

  # worst endpoints beside the report
  set paths [open [file rootname $report]_paths.txt w]
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format end
    puts $paths [sta::redirect_string_end]
  }
  foreach side {max min} {
    sta::redirect_string_begin
    report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew}
    puts $paths [sta::redirect_string_end]
  }
  close $paths
} message]

finish $title $report [expr {$problem ? $message : ""}]
