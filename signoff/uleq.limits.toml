# Annobon-ULEQ: limits from the specification. Paths and lists that follow the implementation stay in signoff/uleq.toml.
kind = "block"
kit = "asap7"
cells = 290000                     # twice the corrected planned size, 145,000 synthesized cells at the half-rate lane

[limits]
ir_drop_pct = 2                    # static drop per rail

[power]
macro_mw.fakeram_256x64 = 2.5      # per SRAM instance

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.941                  # 1.0625 GHz
uncertainty_ns = [0.008, 0.028]    # hold, setup

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 1.882                  # clk_core divided by two, synchronous
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_core", "clk_cfg"]
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.470]            # slot buffer across the die
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.376]            # adjacent demapper
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func"]
input_ns = [0.0, 0.850]            # of the 1,882 ps clk_cfg period
output_ns = [0.0, 0.850]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_elements_per_kcycle"   # the workload's accepted elements per 1,000 clk_core cycles
min = 500                              # the half-rate lane (LANE_CYCLES = 2) chosen at RTL freeze

# OUTLINE
# Fixed at RTL freeze: a core of 273.24 x 209.52 um (54% of the measured cell and SRAM area, 1.30:1) in a
# die of 282.624 x 213.84 um.
[[goal]]
figure = "die_area_um2"
max = 60437
