Top route, run c (stopped in detailed route)
============================================

``make handoff`` at commit 6a53a07: the top built again on the tile's views of run
tile_eco_c, with the clock buffers placed by their loads and supplies in the clock tree
stage, and slew margin 30% and hold margin 15 ps in the global route stage. Synthesis
gave the same netlist, so floorplan, grid and scan were not redone. The run was stopped
in its detailed route's third pass, 75 minutes in, to leave the machine to the tile's
sign-off run and CI before the session ended; no routed database, GDS or sign-off run
came of it.

Clock tree stage::

   tree buffers moved to the centre of their loads: 646
   clock buffers moved beside both supplies' straps: 857
   clock buffers moved beside both supplies' straps: 275
   [INFO RSZ-0032] Inserted 1347 hold buffers.
   worst slack max 6.9
   worst slack min 4.0

Global route stage::

   [INFO RSZ-0034] Found 268 slew violations.
   [INFO RSZ-0039] Resized 183 instances.
   [INFO RSZ-0038] Inserted 87 buffers in 163 nets.
   [INFO RSZ-0046] Found 4319 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -20.141 | -1511.081 | u_ref_seq.g_symbol[1].second_sequence[21]$_DFF_P_/D
       final |       0 |       7 |            0 |    +0.4% |   3.723 |   0.000 | u_merge.skid_data[249]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Total          5203817        752527           14.46%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 490417 um

Detailed route: 11,435 markers after the first pass and 1,439 after the second (run
top_route_b: 10,621 and 1,451).

What it showed:

- The column 2 leaf that stood 40 um from its 16 registers at an SRAM's row end
  (clkbuf_4_2__f_clock_column2_net) now stands among them. On placement parasitics at
  SS, 102 clock pins exceed 55 ps, worst 98.7 ps at a clock gate, against 134 and
  184.4 ps on the tree of run top_route_b. The sign-off limit is 60 ps at TT on
  extracted wires, which this run did not reach.
- The SRAM clock buffers stand between a VDD and a VSS strap (clock_sram13 moved from
  x = 327.3 to 333.9 um). Their effect on the VDD drop is not measured, since the run
  did not reach the IR check.
- The clock tree stage inserted 1,347 hold buffers against 373 in run top_route_b;
  the moves changed the skew that hold repair works against.
- Global route repaired 268 slew violations at the 30% margin, with 0 overflow.
- Hold repair at the 15 ps margin inserted only 7 buffers and stopped at 3.7 ps
  (RSZ-0064), so the larger margin does not carry hold through extraction by itself.
  Read back on the saved database with global-route parasitics, at SS and FF: 137
  endpoints lie under 15 ps of hold, every one with 30 ps or more of setup slack, most
  of them scan inputs (SI) with over 700 ps; so setup does not limit the repair there.
  What stops it is not yet found.
