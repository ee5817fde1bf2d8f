# clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name cfg_clk -period 8000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is 0 whenever the block is in functional operation, so the shift
# paths through the scan multiplexers are left to the shift mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM Liberty is typical only, so its arcs take 10% both ways and its
# setup and hold checks are both made 10% longer.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x256]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival cfg_clk]

# request port
set_input_delay {*}$core -max 380 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max 380 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# texel port
set_input_delay {*}$core -max 425 [get_ports tex_ready]
set_input_delay {*}$core -min 0 [get_ports tex_ready]
set_output_delay {*}$core -max 425 [get_ports {tex_valid tex_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {tex_valid tex_data[*]}]

# fill port
set_input_delay {*}$core -max 515 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_output_delay {*}$core -max 515 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# register port
set_input_delay {*}$register -max 4000 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$register -min 0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$register -max 4000 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {cfg_ack cfg_rdata[*]}]

# scan chains carry no data in this mode, and keep the request port's
# budget so that their paths stay timed without an exception
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 380 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 380 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 380 [get_ports {scan_in[18]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$register -max 380 [get_ports {scan_out[18]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[18]}]

# clk and cfg_clk are asynchronous. Every crossing goes through a handshake
# whose synchronizer takes at least two core cycles, so its data is bounded
# to one period of the faster clock and needs no hold check.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Resets are asserted and released asynchronously, and each goes only to two-stage
# synchronizers: its own reset synchronizer and, as a level, one in the other domain.
# Arriving within one period of their clock keeps the third-edge reset timing at the
# ports, and hold does not apply. cfg_rst_n reaches the core's synchronizer within
# one core period, so that the core stops taking the register port before the port's
# own reset edges.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 943 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
set_max_delay 943 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports cfg_rst_n]
