kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 1.0
fakeram_256x64 = 1.2
fakeram7_64x256 = 1.2

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "din_*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "sym_strobe"
modes = ["func"]
input_ns = [0.0, 0.518]

[[timing.port]]
name = "dout_*"
modes = ["func"]
output_ns = [0.0, 0.424]

[[timing.port]]
name = "exp_*"
modes = ["func"]
input_ns = [0.0, 0.471]
output_ns = [0.0, 0.471]

[[timing.port]]
name = "gcmd_*"
modes = ["func"]
output_ns = [0.0, 0.518]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_gain_latency_cycles"
max = 5

[[goal]]
figure = "bench_beat_latency_cycles"
max = 14

[[goal]]
figure = "bench_exp_latency_cycles"
max = 12000

[[goal]]
figure = "bench_msps"
min = 122.88

[[goal]]
figure = "die_area_um2"
max = 52812.5
