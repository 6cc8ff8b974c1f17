include = "signoff/psel_engine.limits.toml"
design = "designs/psel_engine.json"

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

# layout products of the flow
[files]
synth = "build/psel_engine/synth.v"
def = "build/psel_engine/final.def"
gds = "build/psel_engine/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/psel_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/psel_engine.shift.sdc"]

# port budgets: the top's share of one register-to-register path to the spine, by interface, from flat timing
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.24]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cin_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [-0.04, 0.265]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["tb_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.24]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cout_cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [-0.05, 0.37]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cout_lit_*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [-0.05, 0.395]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
input_ns = [0.0, 0.24]
output_ns = [-0.05, 0.275]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk_en"]
modes = ["func"]
input_ns = [0.0, 0.31]
output_ns = [0.0, 0.24]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.24]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [-0.02, 0.24]
output_ns = [0.0, 0.24]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.02, 4.515]
output_ns = [0.0, 4.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.085]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# scan flops and chains are made in the layout, after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched after global placement"
