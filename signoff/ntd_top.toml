include = "signoff/ntd_top.limits.toml"
design = "designs/ntd_top.json"

# the lane's views and the top's run folder after its ECO; CI points them at the lane
# it has just placed and at the top's netlist
[vars]
lane_views = "build/ntd_lane/vt"
top_dir = "build/ntd_top_close/results"

[files]
synth = "$top_dir/1_2_yosys.v"
odb = "$top_dir/6_final.odb"
gds = "$top_dir/6_final.gds"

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

# the registers are 16 bits wide
[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "register writes ignore bits 31:16, as the interface specifies"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "bits 31:16 of every register read as 0, as the interface specifies"

# register port: the request and its completion are synchronized, and address,
# write data and read data are held while they cross
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_registers.done"]
reason = "request and done levels of the four-phase register handshake"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_stages.first_stage"]
reason = "the core reset is synchronized in assertion and release"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset.u_stages.first_stage"]
reason = "the register-port reset is synchronized in assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_register_port.u_core_sync.first_stage"]
reason = "the register port sees the core reset as a level, so that no acknowledge rises on an access that the core reset undoes"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
to = ["u_registers.u_config_sync.first_stage"]
reason = "the core sees the register-port reset as a level and ignores the port while it is in force, also at power-up"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_data", "u_register_port.hold_write", "u_register_port.hold_address"]
to = ["u_registers.scales", "u_registers.slot_select", "u_registers.read_data"]
reason = "held while the request is up, and taken only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
to = ["u_register_port.cfg_rdata"]
reason = "held from the access until the next request, and taken only once the synchronized done is seen"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after floorplan and stitched after global placement"

# the register port as it was before its repairs around resets and at power-up; each
# of the three reset runs must catch it
[[fault]]
name = "register_port_before_repairs_reset_cfg"
patch = "tests/cases/register_port_before_repairs.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
name = "register_port_before_repairs_reset_core"
patch = "tests/cases/register_port_before_repairs.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "register_port_before_repairs_reset_both"
patch = "tests/cases/register_port_before_repairs.patch"
fails = "bench:run/test=reset_both,verilator+rand+reset+2,verilator+seed+156"

[[fault]]
name = "lane_latency_before_repair"
patch = "tests/cases/lane_latency_before_repair.patch"
fails = "bench:run/test=sparse"

[[fault]]
name = "register_port_repeat_flag_before_repair"
patch = "tests/cases/register_port_repeat_flag_before_repair.patch"
fails = "bench:run/test=reset_both,verilator+rand+reset+2,verilator+seed+156"

[[fault]]
name = "register_port_ack_flag_before_repair"
patch = "tests/cases/register_port_ack_flag_before_repair.patch"
fails = "bench:run/test=reset_both,verilator+rand+reset+2,verilator+seed+156"

# the repeat mark without the confirmation of the acknowledge
[[fault]]
name = "register_port_unconfirmed_mark"
patch = "tests/cases/register_port_unconfirmed_mark.patch"
fails = "bench:run/test=reset_both,verilator+rand+reset+2,verilator+seed+156"

# the repeat of an access after a reset taken from the bus as the driver set it after cfg_ack
[[fault]]
name = "register_port_hold_before_repair_reset_cfg"
patch = "tests/cases/register_port_hold_before_repair.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
name = "register_port_hold_before_repair_reset_both"
patch = "tests/cases/register_port_hold_before_repair.patch"
fails = "bench:run/test=reset_both,verilator+rand+reset+2,verilator+seed+156"

# the data of an acknowledge chosen by cfg_we as the bus stands, not by the direction of
# the access begun for the cfg_req
[[fault]]
name = "register_port_rdata_before_repair_reset_cfg"
patch = "tests/cases/register_port_rdata_before_repair.patch"
fails = "bench:run/test=reset_cfg"

[[fault]]
name = "register_port_rdata_before_repair_reset_both"
patch = "tests/cases/register_port_rdata_before_repair.patch"
fails = "bench:run/test=reset_both,verilator+rand+reset+2,verilator+seed+156"

[power]
mode = "func"
workload = "test=workload"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"
