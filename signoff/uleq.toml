include = "signoff/uleq.limits.toml"
design = "design.json"
# About 172,000 cells after the clock tree: every tool's time-out is tripled.
patience = 3
# clk_cfg is clk_core divided by two outside the block, with rising edges aligned at the pins, and the
# constraints time the two together: every transfer between them is a timed synchronous path.
related_clocks = [["clk_core", "clk_cfg"]]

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

# POWER
# The bench's workload run streams from 0.22 to 192.5 us at 1.0625 GHz, and its first output leaves at
# 1.2 us. The window keeps to the sustained stream of both slots, clear of configuration and drain.
[power]
workload = "case=workload"
mode = "func"
from_ns = 10000
to_ns = 180000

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

# RESETS
# Each domain's reset pin clears a two-stage synchronizer, whose last stage alone feeds the domain's
# synchronous resets (rtl/uleq_reset_sync.sv).
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.release_q"]
modes = ["func"]
reason = "rst_core_n is asserted asynchronously and released through u_reset_sync_core"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_sync_cfg.release_q"]
modes = ["func"]
reason = "rst_cfg_n is asserted asynchronously and released through u_reset_sync_cfg"

# In scan mode the synchronizer is bypassed, so the tester sets each domain's reset from its pin.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "with scan_mode high uleq_reset_sync passes the reset pin, not the synchronizer, to the domain's synchronous resets, so that the tester sets the reset as a test input"

# PORT BITS THAT THE FUNCTION DOES NOT USE (doc/interface.rst, Registers)
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so address bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every writable field lies in bits [15:0]; bits [31:16] read as zero or are read-only and are ignored on a write, with their byte strobes"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the register bank answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"
