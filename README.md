# Senica-CHEST

Senica-CHEST is the uplink DMRS channel estimator of a 64-antenna base-station
baseband chip, in ASAP7 at 1.0 GHz. It takes the frequency-domain samples of a
double-symbol DMRS occasion from eight AXI4-Stream inputs on the FFT clock, despreads
them against the Gold or Zadoff-Chu reference, removes the time and frequency cover
codes, and filters six taps per port with per-bin Wiener coefficients into one estimate
per antenna, bin and layer on a 256-bit AXI4-Stream output to the detector. It is built
as two levels: `chest_tile`, a hardened partition placed eight times, and `chest_top`,
which holds the tiles, twelve SRAMs and the shared logic.

![chest_top after placement](runs/top_place_a.png)

**Status: not signed off.** Both levels are synthesized at full size and placed on
the planned floorplan, and the tile has its clock tree. The top's clock tree, routing,
GDS and the full sign-off run are not done yet, so no timing, IR or DRC figure below is
a sign-off figure. The open misses stand in `signoff/pending`.

## Targets

| target | specification | measured | source |
| --- | --- | --- | --- |
| occasion, 273 PRBs, 8 layers | at most 80,000 cycles | 79,237 cycles | bench `test=full`, commit d89f6d0 |
| power virus length | under 40,000 cycles | 37,703 cycles | bench `test=virus`, commit d89f6d0 |
| bench runs | all pass | 9 of 9 pass under `signoff` | sign-off bench check, commit d89f6d0 |
| coverage, lines and branches | 90% | passed | sign-off coverage check, commit d89f6d0 |
| mutants | 26 of 30, 14 of 20 in control | passed, 3 survivors | sign-off mutants check, commit d89f6d0 |
| core clock, setup at SS (func) | 1.0 GHz, WNS within -50 ps when placed | tile +0.5 ps, top +72.6 ps, ideal clocks | runs `tile_place_b`, `top_place_a` |
| core clock, tile after its clock tree | met at SS | setup +4.5 ps, hold +15.0 ps at SS and +0.5 ps at FF | run `tile_cts_a` |
| hold at SS and FF, top | met | +28.3 ps at SS, -12.9 ps at FF before hold repair, ideal clocks | run `top_place_b` |
| tile cells | about 28,000 (ceiling 56,000) | 42,380 synthesized | run `tile_place_b` |
| top cells of its own | about 14,000 (ceiling 28,000) | 23,948 synthesized | run `top_place_a` |
| SLVT share | at most 35% per level | tile 0.6%, top 0% | runs `tile_place_b`, `top_place_a` |
| tile outline | 1.25:1 at 54% starting utilization | 1.251:1 at 53.6%, die 113.616 x 91.260 um | run `tile_place_b` |
| spine height | at least 65 um, set by a track count | 65.34 um | run `top_place_a` |
| channels between tiles | at most 10 um | 9.936 um, no cells | run `top_place_a` |
| clock insertion and skew, tile share | 220 ps, 40 ps at SS | 226.7 ps, 34.4 ps (flow estimate) | run `tile_cts_a` |
| clock insertion and skew, from the top port | 595 ps, 100 ps | not measured: the top has no clock tree yet | |
| static IR drop | 21 mV per rail at 1.25 x virus power | not measured at sign-off | |
| four-state reset simulation | no control output unknown after reset | passes | `make reset-x`, commit 3a12458 |
| scan shift, DRC, LVS, equivalence | pass | not run | |

The cell counts exceed the plan. Four MAC lanes are kept: three would come nearer to
28,000 cells a tile (about 37,300), but an eight-layer 273-PRB occasion would then take
104,832 cycles, beyond the 80,000 that the specification requires. The despread (11,490
cells for eight 12 x 8 complex products a beat and the cover sums) and the lanes (5,091
each) are most of the tile. The top holds 8,035 flops, mostly the eight input FIFOs,
the two configuration sets and the merge chain. The outline and the die grew with the
tiles, so the farthest coefficient pins are 218 um from the coefficient banks instead
of the plan's 170 um.

## Using the repository

The project needs these tools on the machine: the sign-off command `signoff`, which
judges every level and is the project's only sign-off; Yosys with `read_slang`;
OpenROAD; Verilator 5; and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME/platforms/asap7`. `.ci/run` installs the Debian packages that the scripts
use and stops when one of the tools is missing.

The test command is `make ci`. It runs the sign-off command's lock, design, bench and
mutant checks on both levels, takes the tile through placement, its clock tree and its
views, and the top through placement, runs `signoff run --early` on both levels, and
holds both to their floorplan and scan targets with `scripts/check_floorplan.tcl`. It
ends with a line `N passed, N failed`. `signoff run --early` is where an unconstrained
endpoint or a constraint that matches nothing fails CI, and the floorplan check is where
an illegal macro or an open supply pin fails it.

| target | result |
| --- | --- |
| `make tile-place` | `build/chest_tile/5_2_place.odb` |
| `make tile-cts` | `build/chest_tile/6_cts.odb` and its reports at SS and FF |
| `make tile-views` | the tile's LEF and Liberty views for the top |
| `make top-place top-report` | `build/chest_top/5_2_place.odb`, its report and layout picture |
| `make check-floorplan` | floorplan and scan targets of both levels |
| `make ci` | the checks above |

Each stage saves a database under `build/LEVEL/` and is redone when the content of
its inputs changes. `build/` is not part of the repository.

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
| `scripts/` | CI driver, floorplan check, layout picture, Zadoff-Chu table generator |
| `tests/cases/` | inputs of the project's own checks, such as the floorplan check's fault |

## Open items

- The top's clock tree, routing, the ECO stage, GDS and the hand-off views are not
  built yet.
- The tile's clock tree is 6.7 ps over its 220 ps share at SS, and its hold margin at
  FF is 0.5 ps. The top misses hold at FF by 12.9 ps on the reference SRAMs' data pins
  until its own hold repair.
- The despread's product and cover-sum stages close only after repair, with about 1 ps
  of slack at placement. They want another pipeline stage before the clock tree.
- The tile's congestion estimate after placement shows 95 overflowed global-route edges
  where the tap bus enters the crossbar.
- Scan chains are swapped but not stitched at the top, and no scan shift simulation
  exists yet.
- The four-state reset simulation covers both resets together without traffic.
- Mutants that survive are listed in the verification chapter with their reasons.
- The broadcast buses leave one register stage beside the SRAMs for all tiles; the
  plan's second sample register in each column is not built. Placed timing accepts it
  (+418 ps into the farthest tile) before the top has a clock tree.
