# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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

# core ports and the chains of the lanes and of the core domain
set core_inputs [get_ports {req_valid req_data[*] tex_ready fill_valid fill_addr[*] fill_data[*]}]
set core_outputs [get_ports {req_ready tex_valid tex_data[*] fill_ready}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 4000 [concat $core_inputs [get_ports $core_scan_in]]
set_input_delay {*}$core -min 0 [concat $core_inputs [get_ports $core_scan_in]]
set_output_delay {*}$core -max 4000 [concat $core_outputs [get_ports $core_scan_out]]
set_output_delay {*}$core -min 0 [concat $core_outputs [get_ports $core_scan_out]]

# register port and its chain
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[18]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[18]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# scan_en switches the flops of both domains between shift and capture
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$register -max 4000 [get_ports scan_en] -add_delay
set_input_delay {*}$register -min 0 [get_ports scan_en] -add_delay

# clk and cfg_clk stay asynchronous in this mode. Every crossing goes
# through a handshake whose synchronizer takes at least two cycles, so its
# data is bounded to one period and needs no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# resets are asserted and released asynchronously and go only to two-stage
# synchronizers, so they are bounded to one period and need no hold check
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
