===================================================
R33: layout and sign-off of the changed RTL
===================================================

Run R33 lays out the RTL of ``3477a6a`` (record order at record boundaries, and the bit packer's overflow assertion)
from an empty build folder, with the flow, constraints and settings of ``0ae6f50`` unchanged, on a new machine of
the same kind. It is ``make views FLOW_THREADS=12 FLOW_ROUTE_THREADS=12`` started on the working tree at 04:53
and ended at 09:06, followed by ``signoff run signoff/rizhao_htx.toml -j 13 --record --out build/signoff/full``
and ``make own-checks`` on the same build. The working tree then held the RTL, flow and constraints of
``3477a6a``; its ``design.json`` differed from that commit only in one bench plusarg (``+test=zeropass
+then=order``, since ``+test=zeropass +set=order +then=zeropass``), which the flow does not read. The synthesis
stamp hashes ``design.json`` whole, so a later ``make`` on this build starts again at synthesis; the route picture
was therefore drawn by the recipe of ``make route-image`` run by hand.

Stages
======

.. code-block:: text

   synth        run time  160.40 s                                139,806 cells (assembler 4,526)
   floorplan    run time  190.34 s   utilization 47.15%            core +126.8 ps
   place        run time 3504.11 s   utilization 48.12%, 145,026   core  +70.3 ps, hold +14.2 ps
   stitch       run time   45.74 s                                core  +55.5 ps
   cts          run time  707.68 s   159,326 cells                 core  -31.4 ps on 4, hold -41.7 ps on 267
   global_route run time 4951.17 s   utilization 53.91%, 167,153   core  +24.9 ps, hold -3.8 ps on 7
   detail_route run time 3781.22 s   1 violation, peak 25.9 GB
   eco          run time  961.30 s   routed block kept (router diverged), peak 37.5 GB
   fill, final, GDS, LEF, Liberty (SS, TT, FF), SDC (func, shift): 20 minutes

Synthesis gives 139,806 cells, the assembler 20 more than before for the record arbitration. Placement and the tree
stage read as in R27 (core +71.0 ps placed, tree stage 83.8 ps short on five endpoints). Global routing took 83
minutes with no overflow in any route (29.58% of the M2 to M7 resources at the first, 30.68% at the last). Its hold
repair at 15 ps took 7,604 delay cells and left 9 endpoints for lack of setup slack (7 of them
``u_ingest.bb_in_data[*]``, at 4.6 to 12.9 ps), and its last setup repair (56 endpoints) took those to −3.8 ps on
the global-routing parasitics.

Detailed routing ended with one violation in 63 minutes (R27: 6 in 88):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 62978.     first pass, 18.7 minutes
   [INFO DRT-0199]   Number of violations = 5793.
   [INFO DRT-0199]   Number of violations = 1278.
   [INFO DRT-0199]   Number of violations = 435.
   [INFO DRT-0199]   Number of violations = 56.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.       end of the eight-pass schedule
   [INFO DRT-0199]   Number of violations = 2.       closing passes
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   violation type: Metal Spacing  net g_lane[1].u_lane._11679_ against VSS, M3, (191.505, 152.263)

ECO stage
=========

.. code-block:: text

   stage            eco_routed
   setup core_clk                 wns      46.2 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns     -16.6 ps  tns      -186.6 ps  failing 27
   hold  fabric_clk               wns     -38.6 ps  tns     -2220.4 ps  failing 141
   eco: 46 pins over 150 ps of slew on extracted parasitics; 11 LVT twins, ... 34 pins over before routing
   hold: 179 delay cells added; 94 endpoints still under 2 ps
   eco: 179 delay cells, 0 repaired cells, 0 cells that were there before changed, 358 nets routed again
       Completing 30% with 2206217 violations.
   eco: routed block kept: the router diverged (over 300000 violations in a batch)

The extracted block misses hold at FF, so the stage put 179 delay cells in, and the router's incremental pass
collapsed at 30% as in runs R28, R30 and R31 (about 2.2 million violations). The guard kept the routed block, which
drops the 11 LVT twins as well, so the final database is the detailed router's. The final stage's report reads SS
alone (hold +6.0 ps at SS), so it does not show the FF misses.

Sign-off
========

.. code-block:: text

   PASS  lock, size, design, bench, structure, placement, coverage, equiv, rtl, grid, gatesim, mutants, power,
         drc (3 of 3), parasitics, corners, crossings
   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row rizhao_htx:lvs: remove the row
   OPEN  electrical   17 of 19 items passed
           fail slew/func/SS: 46 pins over; worst g_lane[0].u_lane._34267_/A2 0.2132 ns (at most 0.15)
   FAIL  slack        38 of 42 items passed
           fail hold/func/TT: -0.019842 ns, m_axis_tready to u_axis_tx.out_valid; 66 of 52549 endpoints miss
           fail hold/func/FF: -0.033903 ns, m_axis_tready to u_axis_tx.out_valid; 153 of 52549 endpoints miss
           (the same in shift mode)
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/core_clk: 0.06714 ns (at most 0.05555), 3 of 30 port registers over
   PASS  ir           VDD 1.12%, power 77.6 mW on the workload at TT, macros, sdc, constrained, goals
   OPEN  routing      4 of 5 items passed
           fail rules/Metal_Spacing/M3: 1, VSS and g_lane[1].u_lane._11679_ at 191.512 152.280 um
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rizhao_htx (not signed off): 23 passed; failed: lvs, slack, clocks; open: routing, electrical
   rc=1 in 4557 s

LVS is clean: the one router violation is a spacing, not a short, so the LVS row leaves the pending list. Setup
meets at every corner. Hold misses at TT and FF in both modes, of two kinds:

- Stream port paths (most of the 153). The input budget's reference is the register nearest the mean
  ``fabric_clk`` arrival, here ``u_input_fifo.g_entry[4].entry_word[19]`` at 92.7 ps at FF, behind the input FIFO's
  entry gates, while the port registers hang on the ``fabric_clk_regs`` branch at about 188 ps. The input paths,
  about 77 ps long, then arrive 34 ps before the port registers' hold requirement (``m_axis_tready`` to
  ``u_axis_tx.out_valid``: arrival 170.3 ps, required 204.2 ps). The global-routing stage read these paths with
  15 ps to spare, so the routed clock tree moved the two branches apart.
- ``u_input_fifo.rd_data[*]`` to ``u_ingest.bb_in_data[*]`` on the core clock (−16.6 ps): the launch behind the
  input FIFO's head gate at 212 ps, the capture on a 30-sink leaf of ``core_clk_regs`` at 283 ps, with 70 ps of
  data path; these were the endpoints that the global-routing stage left for lack of setup slack.

The core clock's port skew at SS (67.1 ps against 55.6 ps on 3 of 30 port registers, worst a stripe-map flop of lane
1 at 472.5 ps against a mean of 405.3 ps) fails the clocks check, which R27 passed; the tree form is R27's, and its
skew at SS rose from 158.2 to 208.8 ps. The sign-off run took 76 minutes at 13 jobs and wrote ``runs/signoff.csv``
(16 figures, not compared, since a recording run does not compare).

A delay cell on each hold miss needs its nets routed again, which collapses on this block, so the misses stand. The electrical
misses are 46 signal pins at SS (R27: 35), without the LVT twins that the ECO stage dropped with its cells.

Own checks
==========

.. code-block:: text

   CHECK scan_shift PASS 16 chains, 25823 of 25823 scan flops, lengths 821 to 1667, 24 flops without scan, 1731 shift cycles, 0 chains wrong
   CHECK four_state PASS 0 of 767 sampled edges with an unknown control output, 29 of 29 packet beats accepted, 4 records out of 4 code-block packets wanted and 4 sent
   CHECK vt_mix PASS 0 SLVT, 0 other flavour, RVT 401267 (13520.5 um2), LVT 599392 (32349.6 um2), 9 macros apart
   CHECK slvt_gds PASS 0 SLVT or SRAM-flavour placements, 0 shapes on 97/0, 2978959 placements in rizhao_htx
   CHECK clock_tree_SS FAIL core_clk 25022 sinks insertion 530.5 ps skew 208.8 ps, fabric_clk 834 sinks insertion 275.4 ps skew 137.2 ps
   CHECK clock_tree_TT FAIL core_clk 25022 sinks insertion 399.3 ps skew 150.8 ps, fabric_clk 834 sinks insertion 220.1 ps skew 117.0 ps
   CHECK clock_tree_FF FAIL core_clk 25022 sinks insertion 326.9 ps skew 119.7 ps, fabric_clk 834 sinks insertion 189.4 ps skew 105.6 ps
   CHECK utilization FAIL utilization 53.9%, outline 1.245 to 1, 167153 placed cells, 9 macros

The four-state check now sends four code-block packets to their records, on the synthesized netlist. The
utilization check fails on the placed cell count against the required 50,000 (utilization itself is within
52% ± 2). The core clock's skew rose from R27's 158.2 ps to 208.8 ps at SS, the tree form being unchanged.

Against R27
===========

The figures of the two runs are compared in the following table.

=============================== ================== ==================
Figure                          R27 (2c9a6fa RTL)  R33 (3477a6a RTL)
=============================== ================== ==================
Cells synthesized               not recorded       139,806
Cells placed (final)            167,284            167,153
Router violations               6                  1
LVS                             2 shorts           clean
Setup at SS (sign-off)          +45.1 ps           met
Hold at FF (sign-off)           +6.3 ps            −33.9 ps, 153 endpoints
Slew pins over 0.15 ns at SS    35                 46
Core clock skew at SS           158.2 ps           208.8 ps
Detailed routing                88 minutes         63 minutes
=============================== ================== ==================

Not run in R33: the release run (``signoff run --release``), and a second build of the same commit.
