# Senica-CHEST

Senica-CHEST is the uplink DMRS channel estimator of a 64-antenna base-station
baseband chip, in ASAP7 at 1.0 GHz. It takes the frequency-domain samples of a
double-symbol DMRS occasion from eight AXI4-Stream inputs on the FFT clock, despreads
them against the Gold or Zadoff-Chu reference, removes the time and frequency cover
codes, and filters six taps per port with per-bin Wiener coefficients into one estimate
per antenna, bin and layer on a 256-bit AXI4-Stream output to the detector. It is built
as two levels: `chest_tile`, a hardened partition placed eight times, and `chest_top`,
which holds the tiles, twelve SRAMs and the shared logic.

![chest_top after routing](runs/top_route_f.png)

**Status: signed off, release 1.0 (tag `v1.0`).** `make signoff` from a clean
checkout of commit 4718ef4, with an empty build folder and an empty HOME (run
`make_signoff_b`), built both levels to GDS, gave SIGNOFF PASS on both (tile 27 checks
passed, top 29) and passed every project check; its 13 steps, builds and sign-offs
included, ended 13 passed, 0 open, 0 failed.
`signoff run --release` on that build gives SIGNOFF PASS on both levels (tile 28
passed, top 30). Setup keeps 3.5 ps at SS, inside a tile, and hold 0.4 ps at FF, at the
top. At 1.25 times the virus power the worst static drop over every node is 14.63 mV on
VDD and 14.17 mV on VSS, against 21 mV. The tag `v1.0` differs from commit 4718ef4 only
in this README, the documents and the run records, so a checkout of it builds the same
files. After the tag, only the hand-off copy of each SPEF changes (its date line, see
Open items). The build is byte for byte that of runs `tile_eco_c` and `top_route_f`, where
the design was closed (the SPEF files' date line aside). `signoff/pending` lists what the
virus does not reach.

**RTL freeze:** commit fdad5ac. After it an RTL change needs a reason from a report, a
review or a failing test, written in its commit.

## Targets

| target | specification | measured | source |
| --- | --- | --- | --- |
| occasion, 273 PRBs, 8 layers | at most 80,000 cycles | 79,237 cycles | bench `test=full`, commit d89f6d0 |
| power virus length | under 40,000 cycles | 37,660 cycles | bench `test=virus`, commit 278bd9c |
| SRAMs active in the virus | every SRAM each cycle | reference 100%, coefficient banks 47.5% and 47.8%, estimate memories 49.0% to 57.1% of cycles, limited by the interface (listed in `signoff/pending`) | `make virus-activity`, commit 278bd9c |
| bench runs | all pass | pass on both levels | sign-off bench check, commit 6af8201 (CI) |
| coverage, lines and branches | 90% | passed | sign-off coverage check, commit 6af8201 (CI) |
| mutants | 26 of 30, 14 of 20 in control | passed | sign-off mutants check, commit d89f6d0 |
| tile setup at SS, routed and extracted | met | +3.5 ps after the ECO round (-15.6 ps before it) | sign-off, run `make_signoff_b`, commit 4718ef4 (closed in run `tile_eco_c`) |
| tile hold at SS and FF, routed and extracted | met | +6.2 ps at FF (-2.4 ps before the ECO round) | sign-off, run `make_signoff_b`, commit 4718ef4 |
| tile slew, capacitance, fanout | within limits | met (18 pins up to 329.4 ps at FF before the ECO round) | sign-off, run `make_signoff_b`, commit 4718ef4 |
| tile global-route overflow | none | 0 (95 before the crossbar joined the window's region) | runs `tile_place_d`, `tile_route_a` |
| tile routing, DRC, LVS | clean | pass | sign-off, run `make_signoff_b`, commit 4718ef4 |
| tile equivalence, structure, crossings, gate-level bench | pass | pass | sign-off, run `make_signoff_b`, commit 4718ef4 |
| tile power under the virus | | 19.79 mW at TT | sign-off, run `make_signoff_b`, commit 4718ef4 |
| tile static IR drop | 0.4% (the tile's share) | VDD 0.319%, VSS 0.368% (2.58 mV) | sign-off, run `make_signoff_b`, commit 4718ef4 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, figures equal to those in `runs/signoff.csv` (first recorded in run `tile_signoff_c`) | run `make_signoff_b`, commit 4718ef4 |
| top setup at SS, routed and extracted | met | +16.0 ps (+2.8 ps in run `top_route_e`) | sign-off, run `make_signoff_b`, commit 4718ef4 (closed in run `top_route_f`) |
| top hold at FF | met | +0.4 ps (-16.6 ps at the coefficient banks' inputs in run `top_route_d`) | sign-off, run `make_signoff_b`, commit 4718ef4 |
| top slew | 320 ps | met, worst 297.6 ps at SS (one 121 um M2 net at 364.8 ps in run `top_route_e`, 45 bus pins up to 407.4 ps in run `top_route_b`) | sign-off, run `make_signoff_b`, commit 4718ef4 |
| top clock pin slew at TT | 60 ps | met (9 pins up to 61.7 ps in run `top_route_d`) | sign-off, run `make_signoff_b`, commit 4718ef4 |
| top global-route overflow, router markers | none | 0, 0 (481,438 um at global route, 425,218 um routed) | runs `top_route_e`, `top_route_f` |
| top routing, LVS, DRC, equivalence, RTL, structure, crossings, gate-level bench | pass | pass (DRC deck on 240 of 1,200 windows) | sign-off, run `make_signoff_b`, commit 4718ef4 |
| top static IR drop | 2% per rail | VDD 1.33% (9.31 mV), VSS 1.28% (8.94 mV); 2.85% and 1.89% in run `top_route_b` | sign-off, run `make_signoff_b`, commit 4718ef4 |
| tile cells | about 28,000 (ceiling 56,000) | 42,380 synthesized | run `tile_place_b` |
| top cells of its own | about 14,000 (ceiling 28,000) | 24,060 synthesized (23,948 on the RTL of run `top_place_a`) | sign-off, run `make_signoff_b`, commit 4718ef4 |
| SLVT share | at most 35% per level | tile 1.51%, top 0.05% (final) | `make check-slvt`, run `make_signoff_b`, commit 4718ef4 |
| utilization after routing | tile core 70%, spine rows 50% | tile 59.4%, spine 27.7% (final) | `make check-utilization`, run `make_signoff_b`, commit 4718ef4 |
| tile outline | 1.25:1 at 54% starting utilization | 1.251:1 at 53.6%, die 113.616 x 91.260 um | run `tile_place_b` |
| spine height | at least 65 um, set by a track count | 65.34 um | run `top_place_a` |
| channels between tiles | at most 10 um | 5.184 um, no cells (columns 118.8 um apart, 22 supply strap pitches) | run `top_route_d` |
| clock insertion, tile share | 220 ps at SS | 215.0 ps, spread 39.6 ps | run `tile_route_a` |
| clock insertion, top to the tile pins | 330 ps at SS (plan share) | 349.6 ps | run `top_route_b` (clock tree stage) |
| clock insertion and skew, from the top port | 595 ps, 100 ps | 587.0 ps and 83.8 ps at SS, skew 59.8 ps at FF, flat over every core_clk register after routing (597.8 and 89.0 ps in run `top_route_d`) | `make check-clock-tree`, run `make_signoff_b`, commit 4718ef4 |
| fft_clk against core_clk, flat after routing | within 30 ps, 50 ps skew | +15.2 ps and 37.9 ps at SS, -18.0 ps and 28.1 ps at FF | `make check-clock-tree`, run `make_signoff_b`, commit 4718ef4 |
| flat timing across the levels | met in both modes at SS and FF | met: func setup +3.5 ps at SS (inside a tile), hold +0.4 ps at FF; shift hold +4.0 ps at FF | `make flat-timing`, run `make_signoff_b`, commit 4718ef4 |
| top hold buffers | | 2,076 after the tree, 5,358 after global route | run `top_route_e` |
| static IR drop over every node, tile and top together | 21 mV per rail at 1.25 x virus power | worst 14.63 mV (VDD, u_tile0), 14.17 mV (VSS, u_tile6); spine 11.64 mV | `make check-ir-total`, run `make_signoff_b`, commit 4718ef4 |
| four-state reset simulation | no control output unknown after reset | passes (RTL; first in commit 859f0cb) | `make reset-x`, run `make_signoff_b`, commit 4718ef4 |
| scan shift through every chain | every chain | passes on the final databases of both levels | `make scan-shift`, run `make_signoff_b`, commit 4718ef4 |
| top power under the virus | | 255.93 mW (each tile at its run's 19.79 mW) | sign-off, run `make_signoff_b`, commit 4718ef4 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, figures equal to those in `runs/signoff.csv` (first recorded in run `top_route_f`; SIGNOFF FAIL on one net's slew in run `top_route_e`) | run `make_signoff_b`, commit 4718ef4 |
| `make signoff` from a clean checkout | runs to the end | ran to the end: both levels built (tile 2 h 6 min, top 2 h 25 min), byte for byte equal to the build of runs `tile_eco_c` and `top_route_f` (SPEF date line aside); SIGNOFF PASS on both; 13 steps passed, 0 open, 0 failed | run `make_signoff_b`, commit 4718ef4 |
| release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS on both levels, tile 28 checks passed, top 30 (also on the databases of runs `tile_eco_c` and `top_route_f`, run `release_check_f`) | run `make_signoff_b`, commit 4718ef4 |
| CI (`make ci`) | passes | 11 passed, 0 failed, 15 minutes on an idle machine (commit 572cb72), 45 minutes beside a detailed route (commit bd77b9c); 11 passed, 0 open, 0 failed beside a tile build (commit 4718ef4); 11 passed, 0 open, 0 failed, 12 minutes on an idle machine (commit badaac9, tag `v1.0`) | clean clone, empty HOME |

The cell counts exceed the plan. Four MAC lanes are kept: three would come nearer to
28,000 cells a tile (about 37,300), but an eight-layer 273-PRB occasion would then take
104,832 cycles, beyond the 80,000 that the specification requires. The despread (11,490
cells for eight 12 x 8 complex products a beat and the cover sums) and the lanes (5,091
each) are most of the tile. The top holds 8,034 flops, mostly the eight input FIFOs,
the two configuration sets and the merge chain. The outline and the die grew with the
tiles, so the farthest coefficient pins are 218 um from the coefficient banks instead
of the plan's 170 um.

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, which
judges every level and is the project's only sign-off; Yosys with `read_slang`;
OpenROAD; Verilator 5; and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. `.ci/run` installs the Debian packages that the scripts
use and stops when one of the tools is missing.

The test command is `make ci`. It runs the sign-off command's lock, design, bench,
coverage and mutant checks on both levels beside the flow. The tile is taken through
global placement, and its views are written from that stage, the first in which its
scan chains are stitched and its port buffers are in. On those views the top is taken
through synthesis, floorplan, power grid and scan flop swap, and is not placed.
`signoff run --early` judges the tile's global placement and the top's database from
the scan stage (`4_scan.odb`) rather than its netlist, because that database holds the
taps and the scan flops, so the rows are checked for taps and the scan pins are timed in
both modes. The distance of the top's cells from their taps is not judged, since they
are not placed. `scripts/check_floorplan.tcl` holds the tile's global placement and the
unplaced top to their floorplan and scan targets, and prints SKIP, with the reason, for
each check that needs the top's cells placed. The top's spine utilization, legal
placement and stitched chains are therefore judged only by `make signoff`
(`check-utilization`, the sign-off command's placement check and `scan-shift`). CI also
checks that the power feed points under `signoff/` match the top's grid stage. Steps
that do not depend on each other run in parallel, and the whole of CI took 15 minutes
on commit 572cb72 (clean clone, empty HOME). It ends with a line
`N passed, N open, N failed`. `signoff run --early` is where an unconstrained endpoint or a
constraint that matches nothing fails CI, and the floorplan check is where an illegal
macro or an open supply pin fails it.

| target | result |
| --- | --- |
| `make tile-place` | `build/chest_tile/5_2_place.odb` |
| `make tile-cts` | `build/chest_tile/6_cts.odb` and its reports at SS and FF |
| `make tile-final tile-gds` | the routed tile, its final database, netlist, SPEF, DEF and GDS |
| `make tile-handoff` | the tile's LEF, Liberty at SS, TT and FF, netlist and GDS for the top |
| `make top-place top-report` | `build/chest_top/5_2_place.odb`, its report and layout picture |
| `make top-cts`, `top-final`, `top-gds` | the top's clock tree, routed and final database, GDS |
| `make handoff` | the hand-off views of both levels, gathered with their checksums under `build/handoff/` |
| `make check-floorplan` | floorplan and scan targets of both levels |
| `make virus-activity` | the power virus's activity (VCD and SAIF) over its power window, for the integrator's power tools |
| `make scan-shift`, `make reset-x` | scan shift and four-state reset simulations |
| `make check-slvt check-utilization flat-timing check-clock-tree check-ir-total` | the targets that the sign-off command does not measure |
| `make views-vs-flat` | the tile's views against flat timing at each tile's pins |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the checks above |
| `make ci` | the CI checks |

Each stage saves a database under `build/LEVEL/` and is redone when the content of
its inputs changes. Placement and routing depend on the thread count, so each level's
is fixed (`TILE_THREADS` 8, `TOP_THREADS` 8, and `TOP_ROUTE_THREADS` 14 for the top's detailed route). `build/` is not part of the repository.
The SRAM models' Liberty is typical-only, so every figure that rests on the SRAMs
(their timing with a 10% derate, their power of 3.0 and 2.0 mW) is an estimate.

## Contents

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `models/` | behavioural models of the SRAM macros |
| `tb/` | testbench and reference model |
| `constraints/` | SDC of both levels, one file per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, plan, integration notes, review, verification |
| `runs/` | run table and run records |
| `scripts/` | CI and sign-off drivers, the project's own checks, the views-against-flat comparison, IR map, IR hot-spot table and layout picture, Zadoff-Chu table generator |
| `tests/cases/` | inputs of the project's own checks, such as the floorplan check's fault |

## Open items

- The top's hold margin at FF is 0.4 ps, and the tile's own setup margin at SS 3.5 ps.
- The tile's views give setup into the tiles up to 59.1 ps more slack than flat timing
  (integration notes, Hand-off views), so the top is judged flat as well.
- In release 1.0 the `*DATE` line of each level's hand-off SPEF holds the time of
  writing, so the SPEF of two builds differs in that line and in its checksum. After the
  release `make handoff` sets it to a fixed date (integration notes, Hand-off views).
- The virus reaches every SRAM each cycle only for the reference memories; the
  interface limits the others (`signoff/pending`).
- The despread's product and cover-sum stages close with a few ps; they want another
  pipeline stage.
- The four-state reset simulation covers both resets together without traffic.
- Mutants that survive are listed in the verification chapter with their reasons.
- The scheduler's task queue and the estimate packing's word queue are two small
  pointer FIFOs that one module could serve.
