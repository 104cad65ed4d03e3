kind = "block"
kit = "asap7"
# Planned size, corrected after the first synthesis of the full RTL at LANES 8:
# the FP32 reduction at four elements a cycle and eight BF16 apply lanes map to
# about 175,000 logic cells (about 200,000 placed). Four lanes would leave the
# pass-2 arithmetic six edges of the 14-cycle latency instead of eight.
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["spd_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["opd_*"]
modes = ["func"]
output_ns = [0.0, 0.365]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_pass1_gelem_per_s"
min = 4.4

[[goal]]
figure = "bench_pass2_gelem_per_s"
min = 8.8

# Outline fixed at RTL freeze: 54% starting utilization at about 1.6:1,
# die 295.272 x 185.220 um
[[goal]]
figure = "die_area_um2"
max = 54700

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 3.0
