# Top level: implementation settings
include = "signoff/pds_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/pds_top/synth.v"
odb = "build/pds_top/final.odb"
gds = "build/pds_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pds_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pds_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "pds_slice"
lef = "build/pds_slice/views/pds_slice.lef"
gds = "build/pds_slice/final.gds"
lib = { slow = "build/pds_slice/views/pds_slice_SS.lib", typical = "build/pds_slice/views/pds_slice_TT.lib", fast = "build/pds_slice/views/pds_slice_FF.lib" }

[[macro]]
name = "pds_pathmon"
lef = "build/pds_pathmon/views/pds_pathmon.lef"
gds = "build/pds_pathmon/final.gds"
lib = { slow = "build/pds_pathmon/views/pds_pathmon_SS.lib", typical = "build/pds_pathmon/views/pds_pathmon_TT.lib", fast = "build/pds_pathmon/views/pds_pathmon_FF.lib" }

# scan ports in func, where scan_en holds them idle: half the period, as a partition port
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# shift mode: both clocks at 10 ns, every port gets half the period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after placement"
