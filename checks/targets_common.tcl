set ::check_rows {}
set ::check_failures 0

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return [string trim $::env($name)]
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# liberty of a corner, all three flavors present
proc read_corner_liberty {corner libraries} {
  set tag [dict get {slow SS fast FF typical TT} $corner]
  foreach flavor {LVT RVT SLVT} {
    if {[lsearch -glob $libraries *_${flavor}_${tag}_*] < 0} {
      error "no $flavor $tag library among the Liberty files"
    }
  }
  foreach library $libraries {
    read_liberty [readable $library]
  }
}

proc figure {verdict item value limit} {
  lappend ::check_rows [format "%-5s %-48s %14s  %s" $verdict $item $value $limit]
  if {$verdict eq "FAIL"} {
    incr ::check_failures
  }
}

proc judge {item value limit ok} {
  figure [expr {$ok ? "pass" : "FAIL"}] $item $value $limit
}

proc inform {item value {text ""}} {
  figure info $item $value $text
}

# rows, then the verdict as the last line, on stdout and in the report
proc finish {title report {problem ""}} {
  if {$problem ne ""} {
    figure FAIL "could not run" "" [lindex [split $problem "\n"] 0]
  }
  if {![llength $::check_rows]} {
    figure FAIL "no figures" "" ""
  }
  set verdict [expr {$::check_failures ? "FAIL" : "PASS"}]
  set lines [list $title [format "%-5s %-48s %14s  %s" "" item value limit] {*}$::check_rows "$verdict $title"]
  file mkdir [file dirname $report]
  set stream [open $report w]
  puts $stream [join $lines "\n"]
  close $stream
  puts [join $lines "\n"]
  exit [expr {$::check_failures ? 1 : 0}]
}

proc ps {value} {
  return [format "%.1f ps" $value]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}
