include = "signoff/uleq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
