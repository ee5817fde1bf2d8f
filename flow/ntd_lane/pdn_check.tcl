# supply connectivity of the grid and the macros, read by the CI check from this stage's log
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
