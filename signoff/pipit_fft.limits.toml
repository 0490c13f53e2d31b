kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64 = 1.2
fakeregfile_128x64 = 1.0
fakeregfile_64x64 = 1.0
fakeregfile_32x46 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]
