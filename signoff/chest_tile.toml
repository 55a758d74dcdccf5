# the landings of the top's M7 straps on the M6 supply pins, copied from the
# top's power grid stage (make sources)
include = ["signoff/chest_tile.limits.toml", "signoff/chest_tile.sources.toml"]
design = "designs/chest_tile.json"

[files]
synth = "build/chest_tile/1_synth.v"
odb = "build/chest_tile/final.odb"
gds = "build/chest_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chest_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_tile.shift.sdc"]

# the top's SRAMs, which the bench around the tile needs
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# the tile's power is that of u_tile0 in the top's bench, over the virus alone
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

# boundary budget: 550 ps on the top's side, 380 ps on the tile's, 70 ps reserved
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
