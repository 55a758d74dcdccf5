# Senica-CHEST

Senica-CHEST is the uplink DMRS channel estimator of a 64-antenna base-station baseband
chip, in ASAP7 at 1.0 GHz. It takes the frequency-domain samples of a double-symbol DMRS
occasion from eight AXI4-Stream inputs on the FFT clock, despreads them against the Gold or
Zadoff-Chu reference, removes the time and frequency cover codes, and filters six taps per
port with per-bin Wiener coefficients into one estimate per antenna, bin and layer on a
256-bit AXI4-Stream output to the detector. It is built as two levels: `chest_tile`, a
hardened partition placed eight times, and `chest_top`, which holds the tiles, twelve SRAMs
and the shared logic.

![chest_top after routing](runs/top_route_j.png)

The top of release 1.4 after routing (run `top_route_j`).

**Status:** release 1.4 is signed off: a clean checkout of commit 08f3758 gave SIGNOFF
PASS on both levels and every project check in `make signoff` (run `make_signoff_f`),
and `signoff run --release` gave SIGNOFF PASS on both.

Release 1.4 lets a Gold occasion take its first sample beat once the generator has written
two words of its reference, and read the rest behind the generator, and skips the Gold
sequence in steps of up to 1,024 bits. A 273-PRB eight-layer Gold occasion committed just
before its samples, with the next full set written during it, took up to 80,241 cycles in
release 1.3 against the limit of 80,000 (rate case D); it now takes 79,751, and the slowest
such occasion of the bench 79,755 (rate case D3). A Gold reference whose occasion an FFT
reset aborted is left once a commit waits behind it, as a Zadoff-Chu one was (design
review, rows K1 to K4). The top is laid out by a new run from `rtl/` (run `top_route_j`),
and the tile does not change. Figures in the table below name their run.

## Targets

Each measured figure names the run that made it and that run's commit.

| target | specification | measured | source |
| --- | --- | --- | --- |
| occasion, 273 PRBs, 8 layers | at most 80,000 cycles | 79,755 cycles, the slowest of nine such occasions (rate case D3: Gold with `LOW_PAPR` and `REF_OFFSET` 3807 right behind its `COMMIT`, the next set's 557 beats written during it); release 1.3: 80,241 in rate case D2 | bench `test=full`, `make_signoff_f`, 08f3758 |
| power virus length | under 40,000 cycles | 37,377 cycles | bench `test=virus`, `make_signoff_f`, 08f3758 |
| SRAMs active in the virus | every SRAM each cycle | reference 100%, coefficient banks 47.5% and 47.8%, estimate memories 49.0% to 57.1% of cycles, limited by the interface (listed in `signoff/pending`) | `make virus-activity`, commit 278bd9c |
| bench runs, coverage of lines and branches, mutants | all pass, 90%, 26 of 30 and 14 of 20 in control | pass on both levels; 11 of 11 deliberate faults caught | sign-off, `make_signoff_f`, 08f3758 |
| tile setup at SS, routed and extracted | met | +3.5 ps | sign-off, `make_signoff_c`, 625ff10 |
| tile hold at SS and FF, routed and extracted | met | +6.2 ps at FF | sign-off, `make_signoff_c`, 625ff10 |
| tile slew, capacitance, fanout | within limits | met, worst slew 313.7 ps at FF | sign-off, `make_signoff_c`, 625ff10 |
| tile global-route overflow | none | 0 | run `tile_route_a`, a578b75 |
| tile routing, DRC, LVS | clean | pass (DRC deck on 36 of 120 windows) | sign-off, `make_signoff_c`, 625ff10 |
| tile equivalence, structure, crossings, gate-level bench | pass | pass | sign-off, `make_signoff_c`, 625ff10 |
| tile static IR drop | 0.4% (the tile's share) | VDD 0.319% (2.23 mV), VSS 0.369% (2.58 mV) | sign-off, `make_signoff_c`, 625ff10 |
| top setup at SS, routed and extracted | met | +13.7 ps on `u_tile5/scan_out[0]` to `scan_out[4]`, +18.1 ps inside (release 1.3: +20.7 ps) | sign-off, `make_signoff_f`, 08f3758 |
| top hold at FF | met | +6.5 ps (release 1.3: +4.3 ps) | sign-off, `make_signoff_f`, 08f3758 |
| top slew | 320 ps | met, worst 315.8 ps at SS (`hold10120/Y`) and 267.4 ps at FF (release 1.3: 301 and 307.2 ps) | sign-off, `make_signoff_f`, 08f3758 |
| top clock pin slew at TT | 60 ps | met, worst 42.3 ps | sign-off, `make_signoff_f`, 08f3758 |
| top global-route overflow, router markers | none | 0, 0 | overflow and the detailed route's markers in run `top_route_j`, 1bdbb57 |
| top routing, LVS, DRC, equivalence, RTL, structure, crossings, gate-level bench | pass | pass (DRC deck on 240 of 1,200 windows) | sign-off, `make_signoff_f`, 08f3758 |
| top static IR drop | 2% per rail | VDD 1.31% (9.20 mV), VSS 1.28% (8.96 mV), both estimates | sign-off, `make_signoff_f`, 08f3758 |
| tile cells | about 28,000 (ceiling 56,000) | 42,380 synthesized | sign-off, `make_signoff_c`, 625ff10 |
| top cells of its own | about 14,000 (ceiling 28,000) | 26,342 synthesized (release 1.3: 25,246), 5,683.1 um2 after routing | sign-off, `make_signoff_f`, 08f3758 |
| SLVT share | at most 35% per level | tile 1.51%, top 0.03% | `make check-slvt`, `make_signoff_f`, 08f3758 |
| utilization after routing | tile core 70%, spine rows 50% | tile 59.4%, spine 27.6% | `make check-utilization`, `make_signoff_f`, 08f3758 |
| tile outline | 1.25:1 at 54% starting utilization | 1.251:1 at 53.6% (core 111.456 x 89.100 um, die 113.616 x 91.260 um) | `make check-floorplan`, `make_signoff_c`, 625ff10 |
| spine height | at least 65 um, set by a track count | 65.34 um | `make check-floorplan`, `make_signoff_c`, 625ff10 |
| channels between tiles | at most 10 um | 5.184 um, no cells | `make check-floorplan`, `make_signoff_c`, 625ff10 |
| clock insertion, tile share | 220 ps at SS | 215.0 ps, spread 39.6 ps | run `tile_route_a`, a578b75 |
| clock insertion, top to the tile pins | 330 ps at SS (plan share) | 332.3 to 350.3 ps, over the share by up to 20.3 ps (release 1.3: 304.4 to 325.4 ps on the flow's extraction) | sign-off's extraction at SS, `make_signoff_f`, 08f3758 |
| clock insertion and skew, from the top port | 595 ps, 100 ps | met: 577.9 ps and 75.9 ps at SS, skew 50.1 ps at FF (release 1.3: 553.0 and 92.0 ps at SS) | `make check-clock-tree`, `make_signoff_f`, 08f3758 |
| fft_clk against core_clk, flat after routing | within 30 ps, 50 ps skew | met: -4.7 ps and 42.2 ps at SS, -28.3 ps and 29.7 ps at FF (release 1.3: +23.3 ps at SS, -7.6 ps at FF) | `make check-clock-tree`, `make_signoff_f`, 08f3758 |
| flat timing across the levels | met in both modes at SS and FF | met: func setup +3.5 ps at SS, hold +6.5 ps at FF; shift hold +6.5 ps at FF and +25.0 ps at SS, setup +539.5 ps at SS | `make flat-timing`, `make_signoff_f`, 08f3758 |
| static IR drop over every node, tile and top together | 21 mV per rail at 1.25 x virus power | worst 14.66 mV (VDD, u_tile0); spine 11.51 and 11.21 mV (estimates) | `make check-ir-total`, `make_signoff_f`, 08f3758 |
| four-state reset simulation | no control output unknown after reset | passes on the RTL | `make reset-x`, `make_signoff_f`, 08f3758 |
| scan shift through every chain | every chain | passes on the final databases of both levels | `make scan-shift`, `make_signoff_f`, 08f3758 |
| power under the virus at TT | | tile 19.85 mW, top 256.05 mW with each tile at 19.85 mW (an estimate); the top's own cells 13.78 mW in release 1.1 | sign-off, `make_signoff_f`, 08f3758; own cells in run `top_signoff_g` |
| top hold cells from the tree stage and global route | | 1,196: 625 and 571 (release 1.3: 1,188) | run `top_route_j`, 1bdbb57 |
| sign-off of each level | SIGNOFF PASS | SIGNOFF PASS, tile 27 checks passed, top 30 | `make_signoff_f`, 08f3758 |
| `make signoff` from a clean checkout | runs to the end | 13 steps passed, 0 open, 0 failed | `make_signoff_f`, 08f3758 |
| release bars (`signoff run --release`) | SIGNOFF PASS | SIGNOFF PASS on both levels, tile 28 checks passed, top 31 | `make_signoff_f`, 08f3758 |
| CI (`make ci`) | passes | 12 passed, 0 open, 0 failed, in about 26 minutes beside a sign-off run | clean clone of 08f3758, empty HOME (run `ci_f`) |

The top's power and IR drop rest on the SRAMs' estimated power (3.0 and 2.0 mW a macro) and
every path through an SRAM on its typical-only Liberty with a 10% derate, so these figures
are estimates (integration notes, Estimates from the SRAM models). The cell counts exceed the
first estimates, and four MAC lanes are kept because three would take an eight-layer 273-PRB
occasion to 104,832 cycles (design plan, Sizes).

## Releases

A release is found by the commit that its `make signoff` built, since no tags are kept. Each
release stays buildable from a checkout of its build commit, where `make signoff` rebuilds it
and judges it again. Its record commit differs from the build commit only in this README,
the documents, the run records (`runs/signoff.csv` among them) and, for 1.1, the diagnostic
scripts and make targets of the router's markers, which the build does not use. For 1.3 it
also drops the three clock tree rows from `signoff/pending`, which its `make signoff`
passed.

| release | built from | recorded in | `make signoff` run | `chest_tile` | `chest_top` | project checks |
| --- | --- | --- | --- | --- | --- | --- |
| 1.0 | 4718ef4 | badaac9 | `make_signoff_b` | SIGNOFF PASS, 27 passed; `--release` SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed; `--release` SIGNOFF PASS, 30 passed | 13 steps passed, 0 open, 0 failed |
| 1.1 | 625ff10 | dd16357 | `make_signoff_c` | SIGNOFF PASS, 27 passed; `--release` SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed; `--release` SIGNOFF PASS, 30 passed | 13 steps passed, 0 open, 0 failed |
| 1.3 | 6bda61f | 4c9f57b | `make_signoff_e` | SIGNOFF PASS, 27 passed; `--release` SIGNOFF PASS, 28 passed | SIGNOFF PASS, 30 passed; `--release` SIGNOFF PASS, 31 passed | 13 steps passed, 0 open, 0 failed |
| 1.4 | 08f3758 | 94879d6 | `make_signoff_f` | SIGNOFF PASS, 27 passed; `--release` SIGNOFF PASS, 28 passed | SIGNOFF PASS, 30 passed; `--release` SIGNOFF PASS, 31 passed | 13 steps passed, 0 open, 0 failed |

Release 1.1 takes the top's hold cells at global route from 7,711 to 2,261, the top's cell
area from 5,712.2 to 5,308.9 um2 and its own virus power from 14.1 to 13.78 mW (runs
`top_hold_b`, `top_route_g` and `top_signoff_g`). The RTL in `rtl/` has been frozen since commit
fdad5ac, and an RTL change after it needs a reason from a report, a review or a failing
test, written in its commit. Release 1.3's RTL changes are in commits bb8797f (the tag
and the two reset fixes of release 1.2), 2690bdc (reference timing and drop counts) and
9923c14. Release 1.4's are in commits bdabd52, ca49e54 and 1bdbb57 (Gold reference reads
behind the generator, design review rows K1 to K4) and 08f3758 (the skip matrices as flat
vectors, with the same netlist).

## Using the repository

The project needs the sign-off command `signoff`, which is the project's only sign-off, Yosys
with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. CI runs it through `.ci/run`, which installs the Debian
packages that the scripts use and stops when one of the tools is missing. What CI builds and
judges is described in the integration notes (Checks in CI). `make signoff` rebuilds the
tile and the top from a clean checkout to GDS, runs the sign-off command on both levels and
then the project's own checks. Run `make_signoff_c` of release 1.1 took 6 h 51 min of run
time in two parts on a shared machine (the tile 2 h 5 min, the top 3 h 13 min, the top's
sign-off 69 min, the checks 24 min, with the tile's sign-off beside the top's build).

| target | result |
| --- | --- |
| `make tile-place`, `tile-cts`, `tile-final`, `tile-gds` | the tile's placed, clock tree and final database, its netlist, SPEF, DEF and GDS |
| `make top-place top-report`, `top-cts`, `top-final`, `top-gds` | the same stages of the top, with its placement report and layout picture |
| `make tile-handoff`, `make handoff` | the tile's LEF, Liberty at SS, TT and FF, netlist and GDS for the top, and the hand-off views of both levels with their checksums under `build/handoff/` |
| `make check-floorplan check-slvt check-utilization flat-timing check-clock-tree check-ir-total` | floorplan and scan targets, and the other targets that the sign-off command does not measure |
| `make scan-shift`, `reset-x`, `views-vs-flat` | scan shift and four-state reset simulations, and the tile's views against flat timing at each tile's pins |
| `make virus-activity` | the virus's activity (VCD and SAIF) over its power window |
| `make hold-cells`, `hold-correlation`, `check-handoff-sdc` | the top's hold cells by class, the hold estimate of global route against extraction, and the hand-off constraints read in a plain OpenSTA session |
| `make check-floorplan-fault` | the floorplan and scan check on a copy of the tile with broken chains, which must fail on exactly those chains |
| `make route-markers`, `route-incremental`, `route-edit` | the router's rule check, an incremental route with no edit, and one repeater routed incrementally, on the top's saved databases |

The functional ECO of release 1.2 (`flow/eco.mk`, `flow/eco/`, `eco/`,
`signoff/chest_top_eco.toml`, `designs/chest_top_eco.json`) is outside the build and CI.
Its make targets (`eco-base`, `eco-final`, `eco-handoff`, `eco-frozen`, `eco-checks`) run
from a checkout of commit f3cab9d (integration notes, Functional ECO).

Each stage saves a database under `build/LEVEL/`, which is not part of the repository, and is
redone when the content of its inputs changes. Placement and routing depend on the thread
count, so each level's is fixed (`TILE_THREADS` 8, `TOP_THREADS` 8, `TOP_ROUTE_THREADS` 14).

## Open items

- The top's final report (`flow/report.tcl`) and its hand-off views (`flow/views.tcl`)
  read the constraints before the SPEF, so their port paths count from a mean clock
  arrival up to about 27 ps early, and read optimistic against the sign-off's. The ECO
  stage reads them again after the SPEF (run `top_route_h`).
- The top's clock tree stage balances on the placement estimate. Release 1.4's fft_clk
  mean lies 28.3 ps before the core_clk mean at FF against 30 ps, its fft_clk skew is
  42.2 ps at SS against 50 ps, and the core_clk insertion is 577.9 ps at SS against 595
  ps (run `make_signoff_f`; release 1.3: +23.3 ps at SS, 23.5 ps and 553.0 ps). The tile
  pins' insertion, 332.3 to 350.3 ps at SS on the sign-off's extraction, is over the
  plan's share of 330 ps. The fft_clk balance is read before its delay stages are
  legalized, which cost about 4 ps, and a climbed clock gate can take a delay stage back
  from the later step for early gates (design review, rows H1 and H4).
- The tree stage puts 625 hold cells (runs `top_route_i` and `top_route_j`) where release
  1.3's first layout put 275 (run `top_route_h`), and a build of commit ca49e54 put 1,554
  at global route against 571 in run `top_route_j`; neither cause has been traced. Hold
  at FF is +6.5 ps at sign-off and flat (run `make_signoff_f`).
- Release 1.2's functional ECO missed the slew limit at SS on 9 pins, the clock slew
  limit at TT on 5 clock pins and the core_clk insertion by 1.9 ps (runs `eco_route_a`,
  `eco_signoff_a`), because the leaves and nets of the base that took the patch's loads
  were judged on estimates. Every changed register brings its whole cone, and cutting
  cones at equal logic of the base by random simulation alone failed equivalence (run
  `eco_cuts_a`). Release 1.3 is laid out by a new run instead.
- A Gold occasion whose samples follow its `COMMIT` directly waits for its skip and its
  first two words, at most about 45 cycles. The slowest 273-PRB eight-layer occasion of
  the bench, rate case D3 at 79,755 cycles, leaves 245 cycles against 80,000 (design
  plan, Reference generation). The rate cases start from an idle core or right behind an
  abort; the back-to-back case in which the Gold set is committed during the occasion
  before and its samples follow its `COMMIT` directly is not run with a full next set
  written during it. Rate case E writes only the registers of its second set, since with
  a full set the parser's beats left the generator the cycles that the fault of row K1
  took, and the bench could not tell the fault from the repair.
- With few layers, the takes of a Gold occasion whose reference is still written can wait
  two to four cycles at each new word after the window fill, which the input FIFOs absorb
  (design review, row K3). No run measures these waits.
- The top's setup margin at SS is +13.7 ps, on the scan output path `u_tile5/scan_out[0]`
  to `scan_out[4]`, and +18.1 ps inside the top, on `m_axis_det_tready` to
  `u_merge.owed[1]`; its worst slew is 315.8 ps at SS against 320 ps, on the hold cell
  `hold10120` (run `make_signoff_f`). The tile's own setup margin at SS is 3.5 ps, in
  the despread, whose product and cover-sum stages want another pipeline stage.
- Global route's hold margins (15 ps, and 25 ps more at the SRAM clock pins) come from
  release 1.0's correlation. Release 1.1's correlation by class puts the tile pins' worst
  loss at 31.3 ps against their 15 ps, and the scan SI pins' 99th percentile at 5.1 ps
  (run `top_route_g`); hold at sign-off is +7.4 ps at FF, so no class missed, but the
  margins are not set by class.
- The top's build took 3 h 13 min in run `make_signoff_c` against 2 h 25 min in release
  1.0, on a shared machine; release 1.3's took 70 minutes on another machine (run
  `top_route_h`), and 62 minutes from the clock tree stage (run `top_route_i`); release
  1.4's took 68 minutes, 41 of them in the detailed route's 46 passes (run
  `top_route_j`). The cause of the difference has not been traced.
- The router's standalone rule check reads the saved top with 419 markers, all on the
  edges of its own tiles, where the sign-off's routing check finds none (run
  `top_markers_b`). An incremental route ends at 0 markers once the clock tree's
  non-default rule is taken off the kept wires: with no edit after one pass (run
  `top_markers_b`), with one repeater after two (run `top_edit_a`), and with the
  functional ECO's 1,710 touched nets after six (run `eco_route_a`). The new wires may
  then pass a clock net at the LEF's spacing.
- The sign-off's DRC deck runs on 240 of the top's 1,200 windows and 36 of the tile's
  120. A second draw (`--seed 2`) found no judged violation either, and the two draws
  together checked about 285 and 61 of them (run `drc_seed_a`); the rest are unchecked.
- The virus reaches every SRAM each cycle only for the reference memories (`signoff/pending`).
- The tile's views give setup into the tiles up to 59.1 ps more slack than flat timing
  (integration notes, Hand-off views), so the top is judged flat as well.
- The four-state reset simulation covers both resets together without traffic.
- Mutants that survive are listed with their reasons in Verification (Mutants).
- The scheduler's task queue and the estimate packing's word queue are two small
  pointer FIFOs that one module could serve.
- Comments that the flow files of release 1.1 keep as built: `flow/top/cts.tcl` puts
  release 1.0's hold cells on the SRAM inputs at about 1,440, where `make hold-cells`
  counts 1,622 (run `top_hold_b`), and `flow/top/eco.tcl` gives run `top_eco_b`'s
  markers as the reason against a metal ECO, which run `top_markers_b` traced to the
  non-default rule. `flow/top/cts.tcl` also reads the chain groups (`SCAN_CHAINS`) again
  in its own loop, beside the stitch script's checked reading of them.
- Release 1.0's hand-off differs from 1.1's: its SDC files source the sign-off command's
  procedures, its SPEF `*DATE` line holds the time of writing, and its top has an unloaded
  clock buffer, `clock_gates0` (integration notes, Open items).
