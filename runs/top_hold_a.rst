Top hold cells, run a (exploration)
===================================

The top taken from synthesis to global route on the tile's views from its clock tree
stage (``make top-grt TILE_VIEW_SOURCE=6_cts``), once with release 1.0's flow and three
times with changes to the top's clock tree stage, all at 4 threads, to find why the top
needs so many hold cells and to judge the fixes before they go into the build on the
tile's final views. The tile's clock tree views give the top the same netlist and
floorplan, but a tile latency about 40 ps over the routed tile's, so the figures here
are for comparison only. Hold cells are counted and classed by ``make hold-cells``
(``scripts/hold_cells.tcl``, ``scripts/hold_classes.py``) on each global-route database,
and each class's endpoints are timed at FF on the tree stage's database before repair.

Cause
-----

On release 1.0's flow the repair of the tree stage and of global route left 7,865 hold
cells, 2,067 of them from the tree stage. The classes, with the median of each class's
endpoints before repair (FF, ps):

.. list-table::
   :header-rows: 1

   * - class
     - cells (tree stage)
     - slack
     - capture minus launch, less CRPR
     - check
     - data
   * - scan SI
     - 5,050 (1,190)
     - +8.5
     - 9.4
     - 5.2
     - 31.1
   * - SRAM write data
     - 1,450 (180)
     - +3.1
     - 134.1
     - 50.0
     - 195.6
   * - other SRAM inputs
     - 193 (26)
     - +0.8
     - 120.8
     - 50.0
     - 193.4
   * - FIFO entries
     - 562 (431)
     - -23.7
     - 42.6
     - 2.4
     - 27.0
   * - ports
     - 7 (3)
     - +21.4
     - 38.2
     - 4.7
     - 66.3
   * - other
     - 603 (237)
     - -5.2
     - 41.7
     - 6.8
     - 71.8

Uncertainty is 8 ps in every class. Most SI pins meet hold before repair on the median,
but the serpentine that placement stitches before the tree joins flops of different
leaves, and of different gated subtrees, at almost every hop. The worst hops are tens of
ps apart, for example ``u_ref_seq.g_symbol[1].delta[17]/SI`` fed from the parser's
``astep[17]`` under another clock gate, 102 ps later at FF (59.7 ps after CRPR), slack
-45.2 ps. The rest take a BUFx2 each from the 15 ps hold margin of global route. The
SRAM inputs meet the SRAM's 50 ps hold check only at the far end of a branch: the
coefficient banks were clocked 88 ps after the parser registers that write them, and
global route repairs them with 25 ps more uncertainty on top of its margin. For a
write from a tile the launch is the tile's clock pin, so the data column holds the
tile's own clock-to-output. The FIFO entries take the stream ports with no register
between, and a port's hold budget counts from the mean fft_clk arrival, with 5% OCV on
the whole of the capture clock's path and no reconvergence credit.

Fixes
-----

Run a1 (commit 872b486): the top's chains are stitched again once the tree is built, a
leaf's flops in a row and the leaves in serpentine order of their centres; each SRAM
clock buffer moves up its branch until the checked pins keep 20 ps of hold; the column
without clock gates gets no gated-branch root (``clock_gates0`` of release 1.0); the
51 buffers that fed the old chains and were left with no load are removed; and timing
repair runs in a stage of its own on the saved tree, because the resizer stopped on a
stale pin after those edits in one session::

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.

Setup then missed by 10.8 ps at global route on ``scan_out[16]``: the serpentine of
leaves ended chain 16 at the detector's output registers on the east edge, 330 ps of
wire from its port on the west edge. Run a2 (commit f50c404) cuts each clock's leaves
into as many bands as it has chains and walks each band east and back west, so every
chain ends at the west edge. Run a3 (same commit) raises the SRAM taps' hold target to
45 ps, which is what global route asks of an SRAM input (25 ps of SRAM uncertainty and
15 ps of margin above the 8 ps) and 5 ps more, while the pins keep 40 ps of setup.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's flow
     - run a1
     - run a3
   * - hold cells at global route (tree stage)
     - 7,865 (2,067)
     - 2,841 (632)
     - 1,882 (641)
   * - scan SI
     - 5,050
     - 538
     - 508
   * - SRAM inputs
     - 1,643
     - 977
     - 240
   * - FIFO entries
     - 562
     - 539
     - 550
   * - other and ports
     - 610
     - 787
     - 584
   * - hold endpoints before repair, tree stage / global route
     - 4,796 / 5,454
     - 3,328 / 1,955
     - 3,330 / 1,587
   * - cells, cell area at global route
     - 39,362, 5,842.4 um2
     - 34,313, 5,427.7 um2
     - 33,342, 5,353.8 um2
   * - setup / hold at global route (SS and FF)
     - +14.8 / +7.0 ps
     - -10.8 / +5.4 ps
     - +2.0 / +3.9 ps
   * - overflow, wire length
     - 0, 481,234 um
     - 0, 491,184 um
     - 0, 489,822 um
   * - global route stage time
     - 2,852 s
     - 1,103 s
     - 700 s

Run a2 was taken through the tree stage only: its repair inserted 484 hold buffers and
``scan_out[16]`` left the worst paths. In run a3 the worst setup path at global route is
``scan_out[5]``, +2.0 ps, which leaves tile 5 and crosses the spine to the west edge;
it was +22.1 ps with release 1.0's flow on the same views and does not pass any of the
changed logic. The SRAM taps of run a3 moved each SRAM clock two to six stages up its
branch, 39 to 101 ps earlier at FF. The two reference memories stopped short of the
target, with 15.3 and 17.6 ps of hold after the move, where the next stage would have
passed their setup limit or the column tap. The SRAMs' clock-to-output of 218 ps keeps
the read side clear of hold after such a move.

What remains at global route is mostly the 15 ps hold margin on SI hops inside a leaf
and on logic paths (median slack before repair +12.0 and +9.5 ps), and the FIFO
entries. The margin and the SRAMs' 25 ps come from release 1.0's correlation of the
estimate with extraction (run ``top_route_e``), and are to be measured again on the new
build.

Not done here: no run was routed, and the power of the hold cells under the virus was
not split out, because the virus's RTL activity names only 1,944 of the flat
netlist's pins.
