# The trace holds the nets of the netlist but not the cells' pins, so each
# net's toggle rate and duty go onto the pins that drive it, and the timer
# carries them to the loads.
proc annotate_saif {file scope} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns)\)} $text -> number unit]
      || ![regexp {\(DURATION\s+(\d+)\)} $text -> duration]} {
    error "$file has no TIMESCALE or DURATION"
  }
  set seconds [expr {$duration * $number * [dict get {fs 1e-15 ps 1e-12 ns 1e-9} $unit]}]

  # nets of the scope itself, not of the instances below it
  set wanted [concat [split $scope /] NET]
  set path {}
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> instance]} {
      lappend path $instance
    } elseif {[regexp {^\s*\(NET\s*$} $line]} {
      lappend path NET
    } elseif {[regexp {^\s*\)\s*$} $line]} {
      set path [lrange $path 0 end-1]
    } elseif {$path eq $wanted
              && [regexp {^\s*\((\S+)\s+\(T0\s+\d+\)\s+\(T1\s+(\d+)\).*\(TC\s+(\d+)\)\)\s*$} $line -> net high toggles]} {
      dict set nets [string map {\\ {}} $net] [list [expr {$toggles / $seconds}] [expr {min(1.0, double($high) / $duration)}]]
    }
  }
  unset text
  if {[dict size $nets] == 0} {
    error "$file has no nets in the scope $scope"
  }

  # input ports, then every output pin of a cell or macro
  set drivers 0
  set annotated 0
  foreach port [get_ports *] {
    if {[get_property $port direction] ne "input"} continue
    incr drivers
    set name [string map {\\ {}} [get_full_name $port]]
    if {[dict exists $nets $name]} {
      sta::set_power_input_port_activity $port {*}[dict get $nets $name]
      incr annotated
    }
  }
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    incr drivers
    set name [string map {\\ {}} [get_full_name $net]]
    if {[dict exists $nets $name]} {
      sta::set_power_pin_activity $pin {*}[dict get $nets $name]
      incr annotated
    }
  }
  puts "ir: [dict size $nets] nets in the trace of $scope, from $duration x $number$unit"
  return [list $annotated $drivers]
}
