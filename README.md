# Senica-CHEST

Senica-CHEST is the uplink DMRS channel estimator of a 64-antenna base-station baseband
chip, in ASAP7 at 1.0 GHz. It takes the frequency-domain samples of a double-symbol DMRS
occasion from eight AXI4-Stream inputs on the FFT clock, despreads them against the Gold or
Zadoff-Chu reference, removes the time and frequency cover codes, and filters six taps per
port with per-bin Wiener coefficients into one estimate per antenna, bin and layer on a
256-bit AXI4-Stream output to the detector. It is built as two levels: `chest_tile`, a
hardened partition placed eight times, and `chest_top`, which holds the tiles, twelve SRAMs
and the shared logic.

![chest_top after routing](runs/top_route_f.png)

**Status:** release 1.0 is signed off. Main has since taken changes toward release 1.1,
and no `make signoff` has judged them to the end yet, so a checkout of main is not a
signed-off release. The top's clock tree stage stitches the top's chains again along the
tree, moves the SRAM clocks up their branches within the skew window and no longer leaves
an unloaded gated-branch root, and hold repair at global route may use the kit's delay
cells. On the tile's final views this brings the top's hold cells at global route from
release 1.0's 7,711 to 2,261 (runs `top_hold_b` and `top_route_g`). The extraction stages
set the SPEF's date line, and the hand-off constraints are written with their reference
pins resolved. The top that commit 625ff10 builds passed every check of the sign-off
command except the record check, which compares against release 1.0's figures, and
every project check (run `top_signoff_g`: setup +1.6 ps at SS, hold +7.4 ps at FF). `make signoff` on a clean clone of 625ff10 (run `make_signoff_c`) has
built both levels, with every top database byte for byte that of run `top_signoff_g`,
and passed the tile's sign-off, but has not yet run the top's sign-off and the checks,
so release 1.1 is not made.

## Targets

Each measured figure names the run that made it and that run's commit.

| target | specification | measured | source |
| --- | --- | --- | --- |
| occasion, 273 PRBs, 8 layers | at most 80,000 cycles | 79,237 cycles | bench `test=full`, commit d89f6d0 |
| power virus length | under 40,000 cycles | 37,660 cycles | bench `test=virus`, commit 278bd9c |
| SRAMs active in the virus | every SRAM each cycle | reference 100%, coefficient banks 47.5% and 47.8%, estimate memories 49.0% to 57.1% of cycles, limited by the interface (listed in `signoff/pending`) | `make virus-activity`, commit 278bd9c |
| bench runs, coverage of lines and branches, mutants | all pass, 90%, 26 of 30 and 14 of 20 in control | pass on both levels | bench and coverage checks in CI, commit 6af8201; mutants, commit d89f6d0; all three in the sign-off of `make_signoff_b`, 4718ef4 |
| tile setup at SS, routed and extracted | met | +3.5 ps | sign-off, `make_signoff_b`, 4718ef4 |
| tile hold at SS and FF, routed and extracted | met | +6.2 ps at FF | sign-off, `make_signoff_b`, 4718ef4 |
| tile slew, capacitance, fanout | within limits | met | sign-off, `make_signoff_b`, 4718ef4 |
| tile global-route overflow | none | 0 | runs `tile_place_d`, db3f03a, and `tile_route_a`, a578b75 |
| tile routing, DRC, LVS | clean | pass (DRC deck on 36 of 120 windows) | sign-off, `make_signoff_b`, 4718ef4 |
| tile equivalence, structure, crossings, gate-level bench | pass | pass | sign-off, `make_signoff_b`, 4718ef4 |
| tile static IR drop | 0.4% (the tile's share) | VDD 0.319%, VSS 0.368% (2.58 mV) | sign-off, `make_signoff_b`, 4718ef4 |
| top setup at SS, routed and extracted | met | +16.0 ps | sign-off, `make_signoff_b`, 4718ef4 |
| top hold at FF | met | +0.4 ps | sign-off, `make_signoff_b`, 4718ef4 |
| top slew | 320 ps | met, worst 297.6 ps at SS | sign-off, `make_signoff_b`, 4718ef4; worst pin read in `top_route_f`, a6c0b04 |
| top clock pin slew at TT | 60 ps | met | sign-off, `make_signoff_b`, 4718ef4 |
| top global-route overflow, router markers | none | 0, 0 | overflow in `top_route_e`, e1e3f9c; markers in `make_signoff_b`, 4718ef4 |
| top routing, LVS, DRC, equivalence, RTL, structure, crossings, gate-level bench | pass | pass (DRC deck on 240 of 1,200 windows) | sign-off, `make_signoff_b`, 4718ef4 |
| top static IR drop | 2% per rail | VDD 1.33% (9.31 mV), VSS 1.28% (8.94 mV), both estimates | sign-off, `make_signoff_b`, 4718ef4 |
| tile cells | about 28,000 (ceiling 56,000) | 42,380 synthesized | sign-off, `make_signoff_b`, 4718ef4 |
| top cells of its own | about 14,000 (ceiling 28,000) | 24,060 synthesized | sign-off, `make_signoff_b`, 4718ef4 |
| SLVT share | at most 35% per level | tile 1.51%, top 0.05% | `make check-slvt`, `make_signoff_b`, 4718ef4 |
| utilization after routing | tile core 70%, spine rows 50% | tile 59.4%, spine 27.7% | `make check-utilization`, `make_signoff_b`, 4718ef4 |
| tile outline | 1.25:1 at 54% starting utilization | 1.251:1 at 53.6%, die 113.616 x 91.260 um | run `tile_place_b`, bd9c60f |
| spine height | at least 65 um, set by a track count | 65.34 um | `make check-floorplan`, `make_signoff_b`, 4718ef4 |
| channels between tiles | at most 10 um | 5.184 um, no cells | `make check-floorplan`, `make_signoff_b`, 4718ef4 |
| clock insertion, tile share | 220 ps at SS | 215.0 ps, spread 39.6 ps | run `tile_route_a`, a578b75 |
| clock insertion, top to the tile pins | 330 ps at SS (plan share) | 349.6 ps | run `top_route_b`, 544fc88 (clock tree stage) |
| clock insertion and skew, from the top port | 595 ps, 100 ps | 587.0 ps and 83.8 ps at SS, skew 59.8 ps at FF, flat over every core_clk register after routing | `make check-clock-tree`, `make_signoff_b`, 4718ef4 |
| fft_clk against core_clk, flat after routing | within 30 ps, 50 ps skew | +15.2 ps and 37.9 ps at SS, -18.0 ps and 28.1 ps at FF | `make check-clock-tree`, `make_signoff_b`, 4718ef4; skew at SS in `top_route_f`, a6c0b04 |
| flat timing across the levels | met in both modes at SS and FF | met: func setup +3.5 ps at SS (inside a tile), hold +0.4 ps at FF; shift hold +4.0 ps at FF | `make flat-timing`, `make_signoff_b`, 4718ef4 |
| top hold cells at global route | | 7,711 in release 1.0; 2,261 on main (29%), not yet released | runs `top_hold_b` and `top_route_g` |
| static IR drop over every node, tile and top together | 21 mV per rail at 1.25 x virus power | worst 14.63 mV (VDD, u_tile0), 14.17 mV (VSS, u_tile6); spine 11.64 mV (estimates) | `make check-ir-total`, `make_signoff_b`, 4718ef4 |
| four-state reset simulation | no control output unknown after reset | passes on the RTL | `make reset-x`, `make_signoff_b`, 4718ef4 |
| scan shift through every chain | every chain | passes on the final databases of both levels | `make scan-shift`, `make_signoff_b`, 4718ef4 |
| power under the virus at TT | | tile 19.79 mW, top 255.93 mW with each tile at 19.79 mW (an estimate) | sign-off, `make_signoff_b`, 4718ef4 |
| sign-off of each level | SIGNOFF PASS | SIGNOFF PASS, tile 27 checks passed, top 29, figures equal to those in `runs/signoff.csv` | `make_signoff_b`, 4718ef4 |
| `make signoff` from a clean checkout | runs to the end | ran to the end, SIGNOFF PASS on both levels, 13 steps passed, 0 open, 0 failed | `make_signoff_b`, 4718ef4 |
| release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS on both levels, tile 28 checks passed, top 30 | `make_signoff_b`, 4718ef4 |
| CI (`make ci`) | passes | 11 passed, 0 open, 0 failed | clean clone, empty HOME, commits 4718ef4, 9786094, 9a18da3 and 259081a (run `ci_a`) |

The top's power and IR drop rest on the SRAMs' estimated power (3.0 and 2.0 mW a macro) and
every path through an SRAM on its typical-only Liberty with a 10% derate, so these figures
are estimates (integration notes, Estimates from the SRAM models). The cell counts exceed the
first estimates, and four MAC lanes are kept because three would take an eight-layer 273-PRB
occasion to 104,832 cycles (design plan, Sizes).

## Releases

A release is found by the commit that its `make signoff` built, since no tags are kept.

| release | built from | recorded in | `make signoff` run | `chest_tile` | `chest_top` | project checks |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 4718ef4 | badaac9 | `make_signoff_b` | SIGNOFF PASS, 27 passed; `--release` SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed; `--release` SIGNOFF PASS, 30 passed | 13 steps passed, 0 open, 0 failed |

Release 1.0 stays buildable from a checkout of commit 4718ef4, where `make signoff` rebuilds
it and judges it again. Commit badaac9 differs from 4718ef4 only in this README, the documents
and the run records. The RTL has been frozen since commit fdad5ac, and an RTL change after it
needs a reason from a report, a review or a failing test, written in its commit.

## Using the repository

The project needs the sign-off command `signoff`, which is the project's only sign-off, Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. CI runs it through `.ci/run`, which installs the Debian
packages that the scripts use and stops when one of the tools is missing. What CI builds and
judges is described in the integration notes (Checks in CI). `make signoff` rebuilds both
levels from a clean checkout to GDS, runs the sign-off command on each and then the project's
own checks, in about 5 h 50 min (run `make_signoff_b`).

| target | result |
| --- | --- |
| `make tile-place`, `tile-cts`, `tile-final`, `tile-gds` | the tile's placed, clock tree and final database, its netlist, SPEF, DEF and GDS |
| `make top-place top-report`, `top-cts`, `top-final`, `top-gds` | the same stages of the top, with its placement report and layout picture |
| `make tile-handoff`, `make handoff` | the tile's LEF, Liberty at SS, TT and FF, netlist and GDS for the top, and the hand-off views of both levels with their checksums under `build/handoff/` |
| `make check-floorplan check-slvt check-utilization flat-timing check-clock-tree check-ir-total` | floorplan and scan targets, and the other targets that the sign-off command does not measure |
| `make scan-shift`, `reset-x`, `views-vs-flat` | scan shift and four-state reset simulations, and the tile's views against flat timing at each tile's pins |
| `make virus-activity` | the virus's activity (VCD and SAIF) over its power window |
| `make hold-cells`, `hold-correlation`, `check-handoff-sdc` | the top's hold cells by class, the hold estimate of global route against extraction, and the hand-off constraints read in a plain OpenSTA session |

Each stage saves a database under `build/LEVEL/`, which is not part of the repository, and is
redone when the content of its inputs changes. Placement and routing depend on the thread
count, so each level's is fixed (`TILE_THREADS` 8, `TOP_THREADS` 8, `TOP_ROUTE_THREADS` 14).

## Open items

- The top's hold margin at FF is 0.4 ps. The tile's own setup margin at SS is 3.5 ps, in the
  despread, whose product and cover-sum stages want another pipeline stage.
- The top's hold cells are 7,711 of its 34,933 cells at global route in release 1.0 (run
  `top_hold_b`), 2,261 of 29,446 on main (run `top_route_g`). Global route's hold
  margins (15 ps, and 25 ps more at the SRAM clock pins) still come from release 1.0's
  correlation. The new build's correlation by class (run `top_route_g`) puts the tile
  pins' worst loss at 31.3 ps against their 15 ps, and the scan SI pins' 99th percentile
  at 5.1 ps; hold in that build's sign-off is +7.4 ps at FF, so no class missed, but the
  margins are not yet set by class.
- On main the top's setup margin at SS is +1.6 ps (run `top_signoff_g`), against
  +16.0 ps in release 1.0, and the worst slew at SS is 315.4 ps against the 320 ps limit.
- In release 1.0 `clock_gates0`, a BUFx12 of the top's core_clk tree, drives no load; main
  no longer builds it.
- The router reads the top's saved routed database back with markers of its own: 419 on
  main's build, the same on the database that the detailed route saved with 0 markers
  and on the final one (run `top_markers_a`, `make route-markers`). All lie in the
  spine. At 283 of the 373 that name one net the GDS's metal fills the marker's box, and
  wherever another polygon lies within 30 nm of a marker, it stands at the track spacing
  or more (18 nm on M2 and M3, 24 nm on M4 and M5). The sign-off's deck found no
  violation in the 240 of 1,200 windows that it checked, which hold 316 of the markers.
  Why the router's reading differs from its own end state was not traced.
  No incremental route on the saved top has yet been shown to end at 0 markers: with no
  edit the router's passes found 922 and the second pass removed none, and with the 174
  marked nets routed again the first pass ended at 1,958 and the second was still
  working down (run `top_markers_a`). A metal ECO on the top therefore has no route
  shown clean; the top's last fixes stay threshold swaps, which need none.
- The hand-off SDC files of release 1.0 source the sign-off command's procedures, so they
  can be read only where that command is installed. Main writes them with the reference
  pins resolved, and a plain OpenSTA session reads all four on the final netlists of both
  levels (tile of run `top_hold_b`, top of run `top_route_g`) with no error or unmatched
  object; no release has handed them off yet.
- In release 1.0 the `*DATE` line of each level's SPEF holds the time of writing, so the SPEF
  of two builds differs in that line and its checksum. After the release the hand-off copy
  alone took a fixed date, and since commit 0b5441d the flow sets it where the SPEF is written.
- The tile's views give setup into the tiles up to 59.1 ps more slack than flat timing
  (integration notes, Hand-off views), so the top is judged flat as well.
- The virus reaches every SRAM each cycle only for the reference memories (`signoff/pending`).
- The four-state reset simulation covers both resets together without traffic.
- Mutants that survive are listed with their reasons in Verification (Mutants).
- The scheduler's task queue and the estimate packing's word queue are two small
  pointer FIFOs that one module could serve.
