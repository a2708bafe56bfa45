# Top level, final revision: on the final partitions, in the first revision's outline and pins
include = ["signoff/pds_top.limits.toml", "signoff/feeds/pds_top.toml"]
# The top's drop is measured from where the chip joins it (plan, Power grid): its M7
# supply pins under the chip's M8 straps, assumed every 10 um per rail;
# make top-feed-points writes the points from the top's layout.
design = "build/final/designs/pds_top.json"
patience = 3

[files]
synth = "build/final/work/build/pds_top/synth.v"
odb = "build/final/work/build/pds_top/final.odb"
gds = "build/final/work/build/pds_top/final.gds"

# The partitions stand where the first revision placed them, which
# scripts/compare_macros.py checks (make own-checks-final).
[frozen]
start = "build/pds_top/final.odb"
keep = ["outline", "pins", "pin_order"]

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
lef = "build/final/work/build/pds_slice/views/pds_slice.lef"
gds = "build/final/work/build/pds_slice/final.gds"
lib = { slow = "build/final/work/build/pds_slice/views/pds_slice_SS.lib", typical = "build/final/work/build/pds_slice/views/pds_slice_TT.lib", fast = "build/final/work/build/pds_slice/views/pds_slice_FF.lib" }
report = "build/final/work/build/signoff/full-pds_slice/report.json"

[[macro]]
name = "pds_pathmon"
lef = "build/final/work/build/pds_pathmon/views/pds_pathmon.lef"
gds = "build/final/work/build/pds_pathmon/final.gds"
lib = { slow = "build/final/work/build/pds_pathmon/views/pds_pathmon_SS.lib", typical = "build/final/work/build/pds_pathmon/views/pds_pathmon_TT.lib", fast = "build/final/work/build/pds_pathmon/views/pds_pathmon_FF.lib" }
report = "build/final/work/build/signoff/full-pds_pathmon/report.json"

# scan ports in func, where scan_en holds them idle: a small budget, since the chains
# into the path monitor cross the die (see constraints/pds_top/func.sdc)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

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

# ports that the interface fixes
[[allow]]
what = "constant_output"
names = ["cpl_data[36]", "cpl_data[37]", "cpl_data[38]", "cpl_data[39]", "cpl_data[40]", "cpl_data[41]", "cpl_data[42]", "cpl_data[43]", "cpl_data[44]", "cpl_data[45]", "cpl_data[46]", "cpl_data[47]", "cpl_data[48]", "cpl_data[49]", "cpl_data[50]", "cpl_data[51]", "cpl_data[52]", "cpl_data[53]", "cpl_data[54]", "cpl_data[55]", "cpl_data[56]", "cpl_data[57]", "cpl_data[58]", "cpl_data[59]", "cpl_data[60]", "cpl_data[61]", "cpl_data[62]", "cpl_data[63]"]
reason = "the completion's bits 63:36 are zero by the interface"

[[allow]]
what = "constant_output"
names = ["rtx_req_data[44]", "rtx_req_data[45]", "rtx_req_data[46]", "rtx_req_data[47]", "rtx_req_data[48]", "rtx_req_data[49]", "rtx_req_data[50]", "rtx_req_data[51]", "rtx_req_data[52]", "rtx_req_data[53]", "rtx_req_data[54]", "rtx_req_data[55]", "rtx_req_data[56]", "rtx_req_data[57]", "rtx_req_data[58]", "rtx_req_data[59]", "rtx_req_data[60]", "rtx_req_data[61]", "rtx_req_data[62]", "rtx_req_data[63]"]
reason = "the retransmit request's bits 63:44 are zero by the interface"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]"]
reason = "the register space is 8 KB: address bits 12:10 select a block and 9:2 the register, and the fabric decodes the rest"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]", "ahb_hmastlock"]
reason = "the interface ignores burst, protection and lock: every access is a single 32-bit transfer"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a sequential transfer is served as a non-sequential one, so only htrans[1] (a transfer at all) is read"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cross_req", "u_cfg.core_state"]
reason = "the configuration handshake: the request into core_clk and the 2-bit core state back into hclk, each through two flops; every step of the state (IDLE 00, ACK 01, RESET_ACK 11, RESET 10) changes one bit"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_addr", "u_ahb.cross_write", "u_ahb.cross_wdata"]
reason = "held in hclk from the rise of cross_req until the core acknowledges, and captured in core_clk only when the synchronized request starts an access"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.core_rdata"]
reason = "held in core_clk while the core state is ACK, and captured in hclk only once the synchronized state reads ACK"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the reset synchronizer of core_clk; the AHB side watches the pin through its own two-flop synchronizer in hclk"

[[crossing]]
scheme = "static"
from = ["u_slice*.cfg_rdata", "u_slice*.rpt_data", "u_pathmon.cfg_rdata"]
reason = "tied low inside the partitions (their constant outputs cfg_rdata[31:16] and rpt_data[10]), so the partitions' timing views give them no clock arc"
