include = "signoff/uleq.limits.toml"
design = "design.json"
# About 172,000 cells after the clock tree: every tool's time-out is tripled.
patience = 3

# A trial on a copy of the flow's databases sets -D stages=FOLDER.
[vars]
stages = "build/flow"

[files]
synth = "$stages/1_synth.v"
odb = "$stages/9_final.odb"
gds = "$stages/9_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/uleq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uleq_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces the flops by scan flops and stitches the chains after placement; scan_en low selects the functional data"

# SHIFT MODE PORTS
# Shift keeps the functional port delays, and the scan ports give the tester 40% of the 5 ns period on
# each side.
[[timing.port]]
name = ["s_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["m_axis_*"]
modes = ["shift"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["s_axil_*"]
modes = ["shift"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["scan_in*", "scan_en", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# FUNCTIONAL MODE SCAN PORTS
# Scan ports keep the tester's 40% share of clk_core in functional mode, where scan_in reaches only
# deselected scan data pins.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
