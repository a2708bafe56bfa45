# Connection slice: implementation settings
include = ["signoff/pds_slice.limits.toml", "signoff/feeds/pds_slice.$feed.toml"]
design = "designs/pds_slice.json"

# The supplies are fed where the top's M7 straps cross the M6 supply pins, at one
# instance's placement; make feed-points writes the points from the top's layout.
# u_slice0 and u_slice2 share their points, and so do the mirrored u_slice1 and u_slice3.
[vars]
feed = "u_slice0"

[files]
synth = "build/pds_slice/synth.v"
odb = "build/pds_slice/final.odb"
gds = "build/pds_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pds_slice/func.sdc", "constraints/pds_slice/budgets.sdc"]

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

# budgets above the even split, from the top's routed wires (constraints/pds_slice/budgets.sdc)
[[timing.port]]
name = ["tx_evt_valid", "tx_evt_data*"]
modes = ["func"]
input_ns = [0.0, 0.67]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rtx_req_valid", "rtx_req_data*"]
modes = ["func"]
output_ns = [-0.01, 0.89]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cpl_valid", "cpl_data*"]
modes = ["func"]
output_ns = [0.0, 0.81]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rpt_valid", "rpt_data*"]
modes = ["func"]
output_ns = [0.0, 0.68]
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
reason = "every slice register is 16 bits wide or less, so the upper half of a read is zero"

[[allow]]
what = "constant_output"
names = ["cpl_data[34]", "cpl_data[35]", "cpl_data[36]", "cpl_data[37]", "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]", "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]"]
reason = "the completion's bits 63:36 are zero by the interface, and the slice's copy sits two bits lower"

[[allow]]
what = "constant_output"
names = ["rtx_req_data[42]", "rtx_req_data[43]", "rtx_req_data[44]", "rtx_req_data[45]", "rtx_req_data[46]", "rtx_req_data[47]", "rtx_req_data[48]", "rtx_req_data[49]", "rtx_req_data[50]", "rtx_req_data[51]", "rtx_req_data[52]", "rtx_req_data[53]", "rtx_req_data[54]", "rtx_req_data[55]", "rtx_req_data[56]", "rtx_req_data[57]", "rtx_req_data[58]", "rtx_req_data[59]", "rtx_req_data[60]", "rtx_req_data[61]"]
reason = "the retransmit request's bits 63:44 are zero by the interface, and the slice's copy sits two bits lower"

[[allow]]
what = "constant_output"
names = ["rpt_data[9]", "rpt_data[10]"]
reason = "the upper two bits of a report's kind; this revision sends only NACK (0) and timeout (1) reports"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "every slice register is 16 bits wide or less, so the upper half of a write is dropped"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's clock gates open on scan_en and all its resets are synchronous, so nothing in it needs test_mode; the port keeps the partitions' test interface alike"
