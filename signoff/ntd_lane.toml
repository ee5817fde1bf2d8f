include = "signoff/ntd_lane.limits.toml"
design = "designs/ntd_lane.json"

# the lane's final database, from its ECO stage on the routed lane
[vars]
lane_dir = "build/ntd_lane/vt"

[files]
synth = "$lane_dir/1_2_yosys.v"
odb = "$lane_dir/6_final.odb"
gds = "$lane_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ntd_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntd_lane_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

# port budgets, derived in the specification under bank access and the lane ports
[[timing.port]]
name = ["bank_req", "bank_addr", "bank_tag"]
modes = ["func"]
output_ns = [0.0, 0.750]

[[timing.port]]
name = ["job_ready", "result_valid", "result_data", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["job_valid", "job_data", "result_ready"]
modes = ["func"]
input_ns = [0.040, 0.500]

[[timing.port]]
name = ["bank_grant", "entry_valid", "entry_tag", "entry_data", "wfill_valid", "wfill_addr", "wfill_data"]
modes = ["func"]
input_ns = [0.040, 0.600]

[[timing.port]]
name = ["rst_n", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["job_valid", "job_data", "result_ready", "bank_grant", "entry_valid", "entry_tag", "entry_data", "wfill_valid", "wfill_addr", "wfill_data"]
modes = ["shift"]
input_ns = [0.040, 4.0]

[[timing.port]]
name = ["rst_n", "scan_en", "scan_in"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["job_ready", "result_valid", "result_data", "bank_req", "bank_addr", "bank_tag", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# A bank returns its entries in beat order, so the lane tells them apart by the low
# bit of each bank's two-bit beat alone (interface, bank access).
[[allow]]
what = "unread_input"
names = ["entry_tag[1]", "entry_tag[3]", "entry_tag[5]", "entry_tag[7]", "entry_tag[9]", "entry_tag[11]", "entry_tag[13]", "entry_tag[15]"]
reason = "entries of a bank arrive in beat order, so the lane reads only the low bit of each bank's beat"
