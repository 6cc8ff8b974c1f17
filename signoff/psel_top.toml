# the IR check is fed at the bump lattice's points on the M9 straps (make ir-sources)
include = ["signoff/psel_top.limits.toml", "signoff/psel_top.sources.toml"]
design = "design.json"

# Every tool's time-out is multiplied by three. The constraint audit of the top runs single-threaded at SS, one
# session a mode beside the DRC deck: in REL13 it took 2,882 s (func) and 2,946 s (shift) of the 3,600 s allowed,
# and on a machine that ran the DRC deck 1.7 times slower it passed the time-out. Its time grows with the items that
# it times one by one (78,380 at the top against 37,056 in the engine, whose audit took 806 s). Three times the
# time-out leaves the audit 3.7 times its REL13 time.
patience = 3

# aclk is clk divided by two outside, with aligned rising edges, and the two are timed together
related_clocks = [["clk", "aclk"]]

# memories: the kit models two, the project models the others with their LEF pins
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# the hardened engine, one abstract for all six instances
[[macro]]
name = "psel_engine"
lef = "build/psel_engine/views/psel_engine.lef"
gds = "build/psel_engine/views/psel_engine.gds"
lib = { slow = "build/psel_engine/views/psel_engine_SS.lib", typical = "build/psel_engine/views/psel_engine_TT.lib", fast = "build/psel_engine/views/psel_engine_FF.lib" }
report = "build/signoff/psel_engine/report.json"

# layout products of the flow
[files]
synth = "build/psel_top/synth.v"
def = "build/psel_top/final.def"
gds = "build/psel_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/psel_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psel_top.shift.sdc"]

# scan flops and the top's own chains are made in the layout, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"

# AXI write data above the widest register field, and the strobe of its byte
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "no register has a field in bits 31:18, and writes to bits without a field are ignored"

# scan data into the engines is used only in shift mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_eng*.scan_in"]
modes = ["func"]
reason = "scan_en is 0 in the functional mode, so no engine flop takes its scan input; the chains are timed in shift mode"
