=============================================================
R23 hold before detailed routing, ECO in the router's session
=============================================================

R23 continues run R21 in the same build folder. Synthesis, floorplan, placement, stitching and the clock trees are
R21's: their stamps (the content of every input) are the same at the commit of this run, so a clean clone of it
rebuilds them unchanged. Global routing and everything after ran again with the scripts of ``3824be0`` and the
commits after it up to the commit named below: delay cells for hold on global-routing parasitics before detailed
routing (``flow/scripts/hold.tcl``), and the hold ECO at the end of the detailed-routing stage, in the router's own
session. Twelve threads throughout.

Global routing with the hold cells
----------------------------------

The stage's setup repair is as in R21. The hold cells then went in over four rounds, each read on global-routing
parasitics and inserted on placement parasitics. Two earlier tries inserted on global-routing parasitics, where each
insertion routed the changed nets over the whole grid again (the router's stack showed ``updateDirtyRoutes`` under
``insert_buffer``); both were stopped in their first round. The rounds of this run:

.. code-block:: text

   hold: round 0, 2321 endpoints under 5 ps of hold slack
   hold: round 1, 1231 endpoints under 5 ps of hold slack
   hold: round 2, 386 endpoints under 5 ps of hold slack
   hold: round 3, 73 endpoints under 5 ps of hold slack
   hold: 3981 delay cells added; 17 endpoints still under 5 ps, 8 of them left for lack of setup slack

The stage took 1,107 s (R21: 696 s) and ended without overflow at 30.59% of the M2 to M7 resources with 1.348 m of
wire. Its report, on global-routing parasitics:

.. code-block:: text

   utilization_pct  53.38
   cells            163651
   buffers          35720
   setup core_clk                 wns     -74.5 ps  tns      -412.5 ps  failing 15
   setup fabric_clk               wns     232.5 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns      -5.9 ps  tns       -49.8 ps  failing 17
   hold  fabric_clk               wns       4.0 ps  tns         0.0 ps  failing 0

Hold at FF went from −70.2 ps on 1,731 core endpoints (R21) to −5.9 ps on 17. Setup on the core clock went from
−26.4 ps to −74.5 ps on 15 endpoints: the worst path now runs from the input FIFO's read data through a chain of
four ``BUFx5`` buffers, each driving about 30 loads, into the ingest's bypass status, launched at 463 ps through
four of the tree builder's delay buffers and captured at 408 ps. On R21 the global-routing parasitics read 37 ps
worse than extraction (−26.4 ps against +10.9 ps).

Detailed routing
----------------

The stepped schedule took 65,449 violations after the first pass to 10 after eight, in 79 minutes with 9 minutes of
pin access (passes of 22.8, 26.6, 10.8, 4.9, 4.2 minutes and three under a minute), at 24.2 GB.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 65449.
   [INFO DRT-0199]   Number of violations = 6669.
   [INFO DRT-0199]   Number of violations = 1546.
   [INFO DRT-0199]   Number of violations = 540.
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   detail_route: 10 violations left

All ten are on M3, each a signal wire (one a lane 0 leaf clock net) against a VDD or VSS rail: eight spacing markers
and two shorts. R21 left 16, of the same kind on M3 and six M2 end-of-line keep-outs at flop pins. The last passes
change nothing on them, so more passes of the schedule would not clear them; why the router keeps those wires beside
the M3 rails was not examined in this run. They are the routing miss of this run. The stage's report on placement parasitics reads setup met on both
clocks (core +23.8 ps) and hold met at FF (core +10.0 ps, fabric +34.4 ps), against −74.5 ps of setup on
global-routing parasitics before routing.
