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

# deliberate faults of the trailer's tag and of the FFT reset's abort trailers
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

# deliberate faults of the reference reads behind the generator and of the drop counts
[[fault]]
patch = "tests/faults/reference_read_ahead.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/abort_counts_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/skid_trailer_sent.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/zadoff_chu_not_abandoned.patch"
fails = "bench"

# deliberate faults of the Gold reads behind the generator
[[fault]]
patch = "tests/faults/gold_write_over_take.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gold_open_in_skip.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/gold_not_abandoned.patch"
fails = "bench"
