# Hold buffers taken off the block's inputs
# Sourced by the ECO with ECO_INPUT_HOLD_PORTS set to port patterns. The lane's flow
# repaired hold after the clock tree with a minimum input delay of 0, and padded the
# fill, job and bank inputs with chains of hold buffers that the top's long wires make
# needless: on the fill inputs they gave the lane's view about 75 ps of setup, which
# the top's fill bus to u_lane3 missed by 62.6 ps (top-r4c-eco's extraction). Every
# buffer named hold* on the net of such a port, and any behind it, is removed, so that
# the hold repair that follows pads again only what the minimum input delay of the
# budgets leaves short. Returns the number of buffers removed.

proc eco_input_hold_buffers {block patterns kept} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set name [$bterm getName]
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
        break
      }
    }
    if {!$match} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] \
        && [$inst getName] ni $kept} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc eco_remove_input_holds {block patterns} {
  set removed 0
  set kept {}
  for {set pass 1} {$pass <= 20} {incr pass} {
    set buffers [eco_input_hold_buffers $block $patterns $kept]
    if {![llength $buffers]} break
    foreach inst $buffers {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      set from [$input getNet]
      set to [$output getNet]
      if {$from eq "NULL" || $to eq "NULL" || [llength [$to getBTerms]]} {
        utl::warn FLW 797 "[$inst getName] kept: its output drives a port or a net is missing"
        lappend kept [$inst getName]
        continue
      }
      set loads [$to getITerms]
      $input disconnect
      $output disconnect
      foreach load $loads {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $from
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $to
      if {[$from getWire] ne "NULL"} {
        odb::dbWire_destroy [$from getWire]
      }
      incr removed
    }
  }
  utl::info FLW 796 "$removed hold buffers removed from the inputs [join $patterns]"
  return $removed
}
