include = "signoff/ntd_top.limits.toml"
design = "designs/ntd_top.json"

# the lane's views; CI points this at the lane it has just placed
[vars]
lane_views = "build/ntd_lane/base"

[files]
synth = "build/ntd_top/results/1_2_yosys.v"
odb = "build/ntd_top/results/6_final.odb"
gds = "build/ntd_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ntd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ntd_top_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "ntd_lane"
lef = "$lane_views/ntd_lane.lef"
gds = "$lane_views/6_final.gds"
lib = { slow = "$lane_views/ntd_lane_slow.lib", typical = "$lane_views/ntd_lane_typical.lib", fast = "$lane_views/ntd_lane_fast.lib" }

# scan ports carry no function in func; they take the request port's budget so
# that their paths stay timed in both modes
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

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
