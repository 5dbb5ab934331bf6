=========================================
R21 clean run of the late-round placement
=========================================

R21 is a clean clone of ``fef7762`` built with ``make detail-route`` from an empty build folder at twelve threads:
the 52% outline, placement keeping only the placer's late-round buffers, the clock trees of attempt 1, the doubled
clock rule on M6 and M7 only and all eight routing passes. The stages up to global routing ran in one session; detailed routing,
which had started when that session ended, ran again from the global-routing database in the next, and the later
stages followed there.

============ ========= ============
Stage        run time  peak memory
============ ========= ============
synthesis    202 s     0.8 GB
floorplan    207 s     2.7 GB
placement    3,387 s   3.6 GB
stitching    47 s      1.6 GB
clock trees  731 s     3.9 GB
global route 696 s     5.9 GB
detail route 4,499 s   26.0 GB
============ ========= ============

The placement report confirms the probe of R20's record from a clean build.

.. code-block:: text

   utilization_pct  48.14
   cells            145227
   buffers          16951
   setup core_clk                 wns      76.0 ps  tns         0.0 ps  failing 0

The clock-tree stage inserted 11,390 hold buffers at SS and FF and then repaired setup. On a placement that meets the
clock both repairs end in minutes, where on R20's they did not end. The stage reports read as follows, setup at SS
and hold at FF on estimated parasitics.

============ =============== ========== ==================== ======== ======= ======
Stage        core setup      fabric     core hold            cells    buffers util.
============ =============== ========== ==================== ======== ======= ======
placement    +76.0 ps        n/a        n/a                  145,227  16,951  48.14%
clock trees  −4.8 ps (3)     +249.4 ps  −25.1 ps (168)       159,653  31,722  52.82%
global route −26.4 ps (15)   +232.5 ps  −70.2 ps (1,731)     159,670  31,739  52.83%
============ =============== ========== ==================== ======== ======= ======

Global routing ended without overflow at 30.3% of the M2 to M7 resources with 1.336 m of wire. The trees read, in
the flow's two-corner report, 224.9 to 487.1 ps on the core clock and 115.7 to 308.4 ps on the fabric clock, the
latest core sink a lane 0 stripe-map flop. Hold at FF after global routing (fabric −58.3 ps on 177 endpoints too) is
what the ECO stage after detailed routing has to repair.

Detailed routing
----------------

The stepped schedule took the first pass's 64,060 violations to 16 after its eight passes, in 75 minutes at twelve
threads (pin access 6 minutes, then passes of 21.5, 25.1, 10.3, 4.8, 3.4 minutes and three of 17 s). Against run
R20 (112 left after six passes), the doubled clock rule off M5 removed the 108 Rect Only markers on clock wires.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 64060.
   [INFO DRT-0199]   Number of violations = 6441.
   [INFO DRT-0199]   Number of violations = 1457.
   [INFO DRT-0199]   Number of violations = 553.
   [INFO DRT-0199]   Number of violations = 63.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 16.
   detail_route: 16 violations left

The 16 are six M2 end-of-line keep-outs at flop pins, six M3 spacing markers and four M3 shorts against the VDD and
VSS rails, each between a signal or leaf clock wire and a rail. The last three passes changed nothing, so more passes
of the same kind would not clear them. The antenna check found no violation (the kit's technology LEF holds no
antenna rules). The stage's own report, on placement parasitics, reads setup met on both clocks (core +23.8 ps).

Extracted timing and the separate ECO stage
-------------------------------------------

The ECO stage of ``fef7762`` (``make eco``) extracted the routed block and read it at SS and FF before its repair:

.. code-block:: text

   stage            eco_routed
   setup core_clk                 wns      10.9 ps  tns         0.0 ps  failing 0
   setup fabric_clk               wns     269.6 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns     -51.1 ps  tns    -21579.7 ps  failing 1557
   hold  fabric_clk               wns     -46.3 ps  tns     -1826.0 ps  failing 167

Setup is met on both clocks on extracted parasitics. The stage then added 3,507 delay cells in four rounds (2,246,
1,043, 206 and 12 endpoints under 5 ps of hold slack), left no endpoint for lack of setup slack, moved no existing
cell, and sent 4,918 changed nets to incremental global routing. Its detailed router, in a new session, then took
every net up again from its guides: its first pass had 2,166,835 violations at 40% and 34.8 GB after 10 minutes,
and the run was stopped. The same router on the unchanged routed block, in a new session with one pass
(``detailed_route -droute_end_iter 0``), kept the routing (4 violations at 30% of the pass, after 7 minutes of pin
access and 5 minutes of routing; stopped there), so the damage came from the stage's own steps between reading and
routing (removing the changed nets' wires, incremental global routing), not from reading a routed block; which of
the two caused it was not isolated. Hold is therefore taken before detailed routing from now on, on
global-routing parasitics, and the ECO for what remains runs in the detailed router's own session (``41da0ca``); run
R23 continues R21 from global routing with both.
