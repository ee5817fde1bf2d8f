source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_y [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and lower straps of the top's own cells
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um, so that no cell on a rail is more than 1.35 um from its
# via stack. At 5.4 um the layers below M6 under the repeaters packed into the
# lane channels dropped more than the mesh above them.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps at the widest width the rules allow, evenly interleaved, over the
# lanes' M6 pins and the top's M5
set m7_width 0.544
set m7_pitch 5.4
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset 2.0

# M8 and M9 mesh at the rules' widest strap, lined up with the bumps
set mesh_width $::bump_strap_width
set mesh_pitch [expr {2 * $::bump_strap_step}]
set mesh_spacing [expr {$::bump_strap_step - $mesh_width}]
set first [lindex [bump_sites $die_width $die_height] 0]
set m9_offset [expr {fmod([lindex [bump_straps VDD [lindex $first 1]] 0] - $core_x, $mesh_pitch)}]
set m8_offset [expr {fmod([lindex $first 2] - $::bump_strap_step / 2 - $core_y, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $m9_offset -starts_with POWER

# V6 and V8 arrays at their default pitch break the cut spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: the M7 straps land on their M6 pins
define_pdn_grid -name lanes -macro -cells ntd_lane -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# banks: M5 straps cross their M4 pins
define_pdn_grid -name banks -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid banks -layers {M4 M5}

# M6 over the lanes belongs to their pins and the free signal bands. An
# obstruction keeps the top's M6 straps out while the grid is built, and is
# removed again afterwards.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ntd_lane"} continue
  set box [$inst getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
