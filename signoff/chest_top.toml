# the bumps' feed points on M9, copied from the top's power grid stage
# (make sources)
include = ["signoff/chest_top.limits.toml", "signoff/chest_top.sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/chest_top/1_synth.v"
odb = "build/chest_top/final.odb"
gds = "build/chest_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/chest_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chest_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "chest_tile"
lef = "build/chest_tile/views/chest_tile.lef"
gds = "build/chest_tile/final.gds"
lib = { slow = "build/chest_tile/views/chest_tile_ss.lib", typical = "build/chest_tile/views/chest_tile_tt.lib", fast = "build/chest_tile/views/chest_tile_ff.lib" }

# power over the virus alone, between the times that the bench reports
[power]
workload = "test=virus"
from_ns = "virus_start_ns"
to_ns = "virus_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"
