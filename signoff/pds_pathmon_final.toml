# Path monitor, final revision: the RTL drop in the first revision's outline, pins and macros
include = ["signoff/pds_pathmon.limits.toml", "signoff/feeds/pds_pathmon.$feed.toml"]
design = "build/final/designs/pds_pathmon.json"

# fed as the first revision (signoff/pds_pathmon.toml)
[vars]
feed = "u_pathmon"

[files]
synth = "build/final/work/build/pds_pathmon/synth.v"
odb = "build/final/work/build/pds_pathmon/final.odb"
gds = "build/final/work/build/pds_pathmon/final.gds"

# The drop closes in the first revision's outline and pins. Its macro placements are
# compared by scripts/compare_macros.py (make own-checks-final), since the cells
# around them are placed again.
[frozen]
start = "build/pds_pathmon/final.odb"
keep = ["outline", "pins", "pin_order"]

# Utilization as the plan defines it: cells and taps over the core less the macros.
# utilisation_pct counts the macros on both sides, so they are taken out again.
[[goal]]
figure = "utilisation_of_free_core_pct"
value = "(utilisation_pct * core_area_um2 / 100 - macro_area_um2) / (core_area_um2 - macro_area_um2) * 100"
max = 52

[[mode]]
name = "func"
sdc = ["constraints/pds_pathmon/func.sdc", "constraints/pds_pathmon/budgets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pds_pathmon/shift.sdc"]

# the bench runs the whole top, so the slices' macros need their models too
[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

# partition budgets, derived in the plan under "Port budgets"
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# budgets above the even split, from the top's routed wires (constraints/pds_pathmon/budgets.sdc)
[[timing.port]]
name = ["ent_ready"]
modes = ["func"]
input_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ent_valid", "ent_data*"]
modes = ["func"]
output_ns = [-0.01, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cfg_rvalid", "cfg_rdata*"]
modes = ["func"]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cfg_valid", "cfg_write", "cfg_addr*", "cfg_wdata*"]
modes = ["func"]
input_ns = [-0.01, 0.588]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.81]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.69]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# shift mode: both clocks at 10 ns; scan ports and the rest get half the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"

# ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]", "cfg_rdata[18]", "cfg_rdata[19]", "cfg_rdata[20]", "cfg_rdata[21]", "cfg_rdata[22]", "cfg_rdata[23]", "cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "every path monitor register is 16 bits wide or less, so the upper half of a read is zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every path monitor register is 16 bits wide or less, so the upper half of a write is dropped"

[[allow]]
what = "unread_input"
names = ["rpt_data[25]", "rpt_data[26]", "rpt_data[27]", "rpt_data[28]"]
reason = "the echoed entropy value's bits 15:12 only count values handed out; the failure tables are indexed by bits 11:0"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the path monitor's clock gates open on scan_en and all its resets are synchronous, so nothing in it needs test_mode; the port keeps the partitions' test interface alike"
