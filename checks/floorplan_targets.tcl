set checks [file dirname [info script]]
source $checks/targets_common.tcl

set title "floorplan targets"
set report build/checks/timing/floorplan_targets.txt
set problem [catch {
  set level [setting TARGETS_LEVEL]
  set title "floorplan targets $level"
  set report [setting CHECK_REPORT]
  read_db [readable [setting TARGETS_ODB]]
  set block [ord::get_db_block]
  if {[$block getName] ne $level} {
    error "the database holds [$block getName], not $level"
  }
  set micron [expr {double([$block getDbUnitsPerMicron])}]

  # cells by kind
  # Fill and decap cells are CORE SPACER in the ASAP7 LEF, taps CORE WELLTAP.
  set macros {}
  set cell_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
      continue
    }
    set type [$master getType]
    if {$type eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $micron / $micron}]
    if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    error "no standard cell in the database"
  }

  # share of SLVT cells
  set share [expr {100.0 * $slvt / $cells}]
  set slvt_limit [setting TARGETS_SLVT_PCT]
  judge "$level SLVT cells ($slvt of $cells)" [format "%.1f%%" $share] "<= $slvt_limit%" \
    [expr {$share <= $slvt_limit}]

  if {$level eq "ntd_lane"} {
    # utilization over the core left free by the macros and their halos
    set halo_x [setting TARGETS_HALO_X]
    set halo_y [setting TARGETS_HALO_Y]
    set core [$block getCoreArea]
    set core_west [expr {[$core xMin] / $micron}]
    set core_south [expr {[$core yMin] / $micron}]
    set core_east [expr {[$core xMax] / $micron}]
    set core_north [expr {[$core yMax] / $micron}]
    set boxes {}
    foreach inst $macros {
      set box [$inst getBBox]
      lappend boxes [list \
        [expr {max([$box xMin] / $micron - $halo_x, $core_west)}] \
        [expr {max([$box yMin] / $micron - $halo_y, $core_south)}] \
        [expr {min([$box xMax] / $micron + $halo_x, $core_east)}] \
        [expr {min([$box yMax] / $micron + $halo_y, $core_north)}]]
    }

    # union of the kept-out boxes on the grid of their edges
    set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
    set kept_out 0.0
    foreach west [lrange $xs 0 end-1] east [lrange $xs 1 end] {
      foreach south [lrange $ys 0 end-1] north [lrange $ys 1 end] {
        set x [expr {($west + $east) / 2}]
        set y [expr {($south + $north) / 2}]
        foreach box $boxes {
          lassign $box box_west box_south box_east box_north
          if {$x > $box_west && $x < $box_east && $y > $box_south && $y < $box_north} {
            set kept_out [expr {$kept_out + ($east - $west) * ($north - $south)}]
            break
          }
        }
      }
    }
    set free [expr {($core_east - $core_west) * ($core_north - $core_south) - $kept_out}]
    set utilization [expr {100.0 * $cell_area / $free}]
    set low [setting TARGETS_UTILIZATION_MIN_PCT]
    set high [setting TARGETS_UTILIZATION_MAX_PCT]
    judge "ntd_lane utilization" [format "%.1f%%" $utilization] "$low% to $high%" \
      [expr {$utilization >= $low && $utilization <= $high}]
    inform "ntd_lane cell area" [format "%.0f um2" $cell_area] "taps and buffers in, fill and decap out"
    inform "ntd_lane free core" [format "%.0f um2" $free] \
      [format "core less %.0f um2 of %d macros with halos of %.2f x %.2f um" $kept_out [llength $macros] $halo_x $halo_y]
  } elseif {$level eq "ntd_top"} {
    # channels between neighbouring lanes
    set lanes {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] ne "ntd_lane"} continue
      set box [$inst getBBox]
      lappend lanes [list [$inst getName] [expr {[$box xMin] / $micron}] [expr {[$box xMax] / $micron}] \
        [expr {[$box yMin] / $micron}]]
    }
    set lanes [lsort -real -index 1 $lanes]
    set expected [setting TARGETS_LANES]
    judge "ntd_lane instances" [llength $lanes] $expected [expr {[llength $lanes] == $expected}]
    if {[llength [lsort -unique [lmap lane $lanes {lindex $lane 3}]]] > 1} {
      error "the lanes do not stand in one row"
    }
    set channel_limit [setting TARGETS_CHANNEL_UM]
    foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
      set width [expr {[lindex $east 1] - [lindex $west 2]}]
      judge "channel [lindex $west 0] to [lindex $east 0]" [format "%.2f um" $width] \
        "above 0, <= $channel_limit um" [expr {$width > 0 && $width <= $channel_limit}]
    }
  } else {
    error "TARGETS_LEVEL is $level, not ntd_lane or ntd_top"
  }
} message]

finish $title $report [expr {$problem ? $message : ""}]
