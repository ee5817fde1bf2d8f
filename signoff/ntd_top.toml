include = "signoff/ntd_top.limits.toml"
design = "designs/ntd_top.json"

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
