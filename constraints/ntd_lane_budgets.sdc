source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# job and result, west
# The job bus comes from the dispatcher copy in the channel beside each lane, so its
# inputs take less of the cycle at the top than the bank and fill buses do
# (specification, clocking).
set job_inputs [get_ports {job_valid job_data[*] result_ready}]
set_input_delay {*}$outside -max 500 $job_inputs
set_input_delay {*}$outside -min $inner_min $job_inputs
set job_outputs [get_ports {job_ready result_valid result_data[*]}]
set_output_delay {*}$outside -max 600 $job_outputs
set_output_delay {*}$outside -min 0 $job_outputs

# bank requests and entries, north
set bank_inputs [get_ports {bank_grant[*] entry_valid[*] entry_tag[*] entry_data[*]}]
set_input_delay {*}$outside -max 600 $bank_inputs
set_input_delay {*}$outside -min $inner_min $bank_inputs
set bank_outputs [get_ports {bank_req[*] bank_addr[*] bank_tag[*]}]
set_output_delay {*}$outside -max 750 $bank_outputs
set_output_delay {*}$outside -min 0 $bank_outputs

# weight fill, north
set fill_inputs [get_ports {wfill_valid wfill_addr[*] wfill_data[*]}]
set_input_delay {*}$outside -max 600 $fill_inputs
set_input_delay {*}$outside -min $inner_min $fill_inputs

# reset and scan, west
set test_inputs [get_ports {rst_n scan_in[*]}]
set_input_delay {*}$outside -max 600 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
