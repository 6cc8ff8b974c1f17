include = "signoff/psel_top.limits.toml"
design = "design.json"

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
