Top hold cells, run b (release 1.0)
===================================

Release 1.0's top rebuilt through global route on the tile's final views, to count and
class the hold cells of the release build. The tile was built again from commit 88d4d65
(its flow files are those of commit 4718ef4 but for the SPEF date line and a
refactoring of the scan stitch that keeps its order), and its sign-off repeats release
1.0's figures (SIGNOFF PASS, 28 checks, setup +3.5 ps, hold +6.2 ps, 19.79 mW). The top
was built in a clone of commit b8d03b5, whose top flow is release 1.0's, with
``make top-grt`` at 8 threads (reniced while the routing of run ``top_route_g`` shared
the machine). Its global route ends at 481,438 um of wire, release 1.0's figure, and
``make hold-cells`` finds 7,711 hold cells among the top's 34,933 cells (the tiles and
SRAMs counted, fillers and taps aside): 2,075 HB4xp67 from the clock tree stage and
5,636 BUFx2 and one HB4xp67 from global route.

Classes
-------

Each chain of hold cells is followed from its head through its members and any other
buffer to the pins that it feeds, and takes the first class among them in the order of
the table. Each class's endpoints are then timed at FF on the clock tree stage's
database before repair (medians in ps, uncertainty 8 ps in every class):

.. list-table::
   :header-rows: 1

   * - class
     - chains
     - cells (tree stage)
     - area um2
     - slack before repair
     - capture minus launch, less CRPR
     - check
     - data
   * - scan SI
     - 4,954
     - 5,108 (1,114)
     - 404.9
     - +8.3
     - 9.4
     - 5.2
     - 31.1
   * - SRAM write data
     - 688
     - 1,437 (340)
     - 114.7
     - -12.7
     - 129.8
     - 50.0
     - 181.3
   * - other SRAM inputs
     - 106
     - 185 (45)
     - 14.8
     - -9.7
     - 77.5
     - 50.0
     - 154.9
   * - FIFO entries
     - 408
     - 500 (414)
     - 48.5
     - -24.6
     - 42.1
     - 2.3
     - 27.1
   * - tile pins
     - 0
     - 0
     - 0
     - 
     - 
     - 
     - 
   * - ports
     - 9
     - 9 (4)
     - 0.8
     - +17.1
     - 39.6
     - 4.8
     - 65.8
   * - other
     - 394
     - 472 (159)
     - 39.1
     - -3.5
     - 47.2
     - 50.0
     - 82.4
   * - total
     - 6,559
     - 7,711 (2,076)
     - 622.7
     - 
     - 
     - 
     - 

Tracing through other buffers counts a few more cells on SI pins and SRAM inputs than a
trace that stops at the first cell that is not a hold cell: 5,108 against 4,889 on SI
pins and 1,622 against about 1,440 on SRAM inputs.

What makes each class's hold need:

- Scan SI: the chains were stitched along a serpentine before the tree, so a hop joins
  flops of different leaves, often under different clock gates. The median hop meets
  hold by 8.3 ps before repair, so most of the 5,108 cells come from global route's
  15 ps margin (3,994 BUFx2); the 1,114 of the tree stage fix the hops across
  subtrees.
- SRAM inputs: the SRAM's 50 ps hold check, with the SRAM clock buffer at the end of its
  branch, and global route's 25 ps of extra SRAM uncertainty above its 15 ps margin. For
  a write from a tile the launch is the tile's clock pin, so the capture-minus-launch
  and data columns both hold the tile's own clock-to-output of about 200 ps.
- FIFO entries: the stream ports reach the entry flops with no register between, and
  the port's hold budget of 0 ps counts from the mean fft_clk arrival, with the 5% OCV
  on the whole capture clock path and no reconvergence credit. One cell serves the
  eight entries of a bit (3,244 endpoints, 500 cells).
- Other and ports: logic paths, about half of them into SRAM pins through a gate
  (check 50 ps), the rest within global route's margin.

Power and time
--------------

The hold cells' share of the top's own power under the virus was not measured. The
virus's activity from the RTL names only 1,944 pins of the top's flat netlist, and the
power of each instance, which the sign-off command's power check writes from its
simulation of the netlist, needs a sign-off run of release 1.0's final top, which was
not rebuilt here (the run ``make_signoff_b`` folders are gone with the machine that made
them). Release 1.0's top draws 255.93 mW under the virus, the tiles and SRAMs
included (run ``make_signoff_b``). Global route with its
repair took 52 minutes of release 1.0's top build of 2 h 25 min (run
``make_signoff_b``).

Not run: detailed route of this database, which is release 1.0's and was routed then.
