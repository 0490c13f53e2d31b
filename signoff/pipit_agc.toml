include = "signoff/pipit_agc.limits.toml"
design = "designs/pipit_agc.json"

# the folder of the final layout; a run kept elsewhere is judged with -D layout=FOLDER
[vars]
layout = "build/pipit_agc"

[files]
synth = "build/pipit_agc/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pipit_agc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pipit_agc.shift.sdc"]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "pipit_fft"
lef = "build/pipit_fft/views/pipit_fft.lef"
gds = "build/pipit_fft/final.gds"
lib = { slow = "build/pipit_fft/views/pipit_fft_slow.lib", typical = "build/pipit_fft/views/pipit_fft_typical.lib", fast = "build/pipit_fft/views/pipit_fft_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

[[allow]]
what = "constant_output"
names = ["gcmd_data[24]", "gcmd_data[25]", "gcmd_data[26]", "gcmd_data[27]", "gcmd_data[28]", "gcmd_data[29]", "gcmd_data[30]", "gcmd_data[31]"]
reason = "bits 31:24 of a gain command are zero in the command format of the interface specification"

[[allow]]
what = "constant_output"
names = ["gcmd_data[23]"]
reason = "bit 23 of a gain command, the top bit of its offset field, is zero, since the landing sample is at most 127 (interface specification, Landing)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.commit_ack", "u_ring.commit_request", "u_ring.status_ack", "u_ring.status_request"]
reason = "four-phase handshakes of the configuration commit and the status snapshot, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.stage"]
reason = "the core reset pin, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.u_sync.stage"]
reason = "the ring reset pin, released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ring.core_reset_held"]
reason = "the core reset, seen by the ring through a two-flop synchronizer as a status bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow", "u_ring.commit_clear"]
to = ["u_ring.config_active", "u_ring.sticky_clear"]
reason = "shadow configuration and the clear request, held in the ring domain while the core copies them on the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_holding"]
to = ["u_ring.snapshot"]
reason = "status held in the core domain while the ring loads its snapshot on the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched in layout"
