# the top after the functional ECO of release 1.2, judged against the base
# that the patch started from. the exceptions of [frozen] are the patch's own
# list (make eco-frozen)
include = ["signoff/chest_top.limits.toml", "signoff/chest_top.sources.toml", "signoff/chest_top_eco.frozen.toml"]
design = "designs/chest_top_eco.json"
patience = 4

[files]
synth = "build/chest_top_eco/1_synth.v"
odb = "build/chest_top_eco/final.odb"
gds = "build/chest_top_eco/final.gds"

[frozen]
start = "build/chest_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch joins its new flops to leaves of the ungated core_clk tree and removes the base's cells that no longer drive anything"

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
reason = "scan chains are stitched after placement, and the patch stitches its flops into chains 16 to 19"

# clock-domain crossings (design plan, Data flow and Resets)
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fft_rst_n"]
reason = "each raw reset passes a three-stage reset synchronizer in each clock domain"

# "u_fifo0.write_reset" is the name that synthesis gives the top's own write-reset
# register; if synthesis names it otherwise, the crossings check fails on the
# unlisted crossing instead of passing
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo*.read_gray", "u_fifo*.u_write_gray_sync.data_in", "read_reset", "u_fifo0.write_reset"]
reason = "the input FIFOs' Gray-coded pointers, and the levels that hold each FIFO side in reset until it sees the other side in reset, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo*.g_entry[*].stored"]
reason = "FIFO words written in fft_clk and read in core_clk only at entries that the synchronized write pointer shows as written"

# the tag path's own faults, planted in the patched RTL
[[fault]]
patch = "tests/faults/tag_pop_on_build.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/tag_two_entries.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/abort_start_not_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/abort_skid_trailer_lost.patch"
fails = "bench"
