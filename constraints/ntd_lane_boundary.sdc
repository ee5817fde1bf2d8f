# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The weight SRAMs have a typical view only, so their arcs take 10% both ways and
# their setup and hold checks are both made 10% longer.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_64x256]

# drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# inputs from the top's registers
# The job, bank and fill inputs come from registers of the top in either mode. Their
# minimum delay of 40 ps keeps the lane from padding them for hold, and leaves the hold
# that the lane's timing view asks beyond it to the top, whose wires to the lane are
# long (specification, clocking).
set inner_min 40
set inner_inputs [get_ports {job_valid job_data[*] result_ready bank_grant[*] entry_valid[*] entry_tag[*] \
  entry_data[*] wfill_valid wfill_addr[*] wfill_data[*]}]
