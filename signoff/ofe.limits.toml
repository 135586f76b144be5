kind = "block"
kit = "asap7"
# Size bar: twice the first estimate of about 50,000 cells; synthesis
# may hold up to 1.5 times this.
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 2.0
clock_slew_ps = 45

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0

[timing]
max_slew_ns = 0.075

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_tile_cycles"
max = 2048

# Outline: a 1.3:1 rectangle at 52% starting utilization of the
# synthesized cells, fixed with the RTL (core 291.7 x 224.4 um, die
# 296.0 x 228.7 um with the core inset).
[[goal]]
figure = "die_area_um2"
max = 67700
