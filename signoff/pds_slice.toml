# Connection slice: implementation settings
include = "signoff/pds_slice.limits.toml"
design = "designs/pds_slice.json"

[files]
synth = "build/pds_slice/synth.v"
odb = "build/pds_slice/final.odb"
gds = "build/pds_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pds_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pds_slice/shift.sdc"]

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
