include = "signoff/pipit_fft.limits.toml"
design = "designs/pipit_fft.json"

[files]
synth = "build/pipit_fft/synth.v"
odb = "build/pipit_fft/final.odb"
gds = "build/pipit_fft/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pipit_fft.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pipit_fft.shift.sdc"]

[[timing.port]]
name = "fft_in_*"
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = "rst"
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.565]

[[timing.port]]
name = "fft_out_*"
modes = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.565]

[[timing.port]]
name = "fft_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "rst"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "fft_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched in layout"
