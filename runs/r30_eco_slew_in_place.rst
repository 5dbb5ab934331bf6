===================================================================
R30: ECO with in-place slew repair and an incremental residue reroute
===================================================================

Run R30 resumes run R27's build (``99eba9f``; its routed block, as run R29 left it) at the ECO stage with the flow of
``c651911``. The stages up to detailed routing are R27's, since their inputs are unchanged. It was run as
``make views`` at twelve threads, then sign-off on the same build (below).

Diagnosis
=========

Probes on R27's routed block (its detailed-routing database and the flow's extraction of it):

- Routed length against bounding box, read from the final DEF, on the nets of the worst slew misses:

  .. code-block:: text

     net                                   pins  bounding box  routed   layers (um)
     g_lane[3].u_lane._22811_ (SDFHx1 QN)     4      30.2 um   67.6 um  M4 16.6, M5 38.6, M6 11.8
     g_lane[3].u_lane._10007_ (AND3x1)        5      23.7 um   64.0 um  M4 9.3, M5 33.4, M6 14.1
     g_lane[3].u_lane._13516_ (INVxp67)       3      12.7 um   52.8 um  M3 20.2, M4 12.0, M5 20.1
     g_lane[3].u_lane._6821_ (OAI21xp5)       3      11.7 um   36.5 um  M3 13.1, M4 11.3, M5 11.8
     u_ingest._1245_ (OAI21xp5)               2      12.7 um   34.8 um  M4 14.0, M5 18.3
     u_encoder._8619_ (OAI221xp5)             2      12.0 um   14.6 um  M4 1.4, M5 7.1, M6 4.1, M7 1.8

  The global route of ``_22811_`` already runs 20 um south and back around lane 3's congestion (its guide), so
  the detours are the global router's, not the detailed router's. The drivers are the weakest drives (xp5, xp67,
  SDFHx1, RVT BUFx2).
- ``estimate_parasitics -global_routing`` on the stage's saved guides (``read_guides``) read 33.6 ps where the
  extraction reads 184.7 ps, and ``repair_design`` on it stopped on RSZ-0074: the guides as saved do not rebuild
  the stage's parasitics, so a repair before detailed routing cannot be judged offline on this build.
- LVT twins alone: of the drivers of R27's 35 pins only one is RVT; the gates and flops are already LVT.
- The three M3 violations sit where a signal wire on the track next to a power via stack's M3 landing overlaps it
  by 3 nm (``VIA23_1_3_36_36`` and ``VIA34_1_2_58_52`` under the M5 strap at x = 197.052 um).

Fix
===

``flow/scripts/slew_eco.tcl``, sourced by the ECO stage on the extracted parasitics, makes each driver of a pin over
135 ps (10% under the limit) stronger in place: its LVT twin (same layout, no wire changes), else the next stronger
drive of its function on a free span within 4 um and two rows, else a buffer within 8 um and four rows. On R27's
block, read without routing: 34 drivers, 12 LVT twins, 19 stronger drives, 1 buffer, 2 left; 35 pins over the
limit fell to 4 (``u_encoder._27724_``, an ``OAI221xp5`` with no stronger drive in the library and no free span
for a buffer in the rows beside the central channel, at 154.8 ps; and the driver net of the buffer, whose reading
keeps its old extracted wire until routed). Setup (+45.15 ps) and hold (+6.30 ps) on the extracted parasitics
did not change. The signal nets whose guides touch a 0.3 um window around each router violation (192 nets) lose
their wires as well, and only those nets and the changed cells' nets are routed again, in the router's incremental
mode, followed by three passes around the violations.

ECO stage (R30)
===============

.. code-block:: text

   eco: 35 pins over 150 ps of slew on extracted parasitics; 12 LVT twins, 19 stronger drives, 1 buffers,
        2 drivers left; 4 pins over before routing
   eco: 192 signal nets within 0.3 um of the router's residue
   eco: 0 delay cells, 20 repaired cells, 19 cells that were there before changed, 270 nets routed again
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 2197370 violations.
   eco: router diverging, 2197370 violations over 300000
   eco: routed block kept: the router diverged (over 300000 violations in a batch)

The incremental pass collapsed at the same point and nearly the same count as run R28's first try (2,195,473 with
145 repaired cells). The divergence stop of ``flow/scripts/eco_run.sh`` kept the routed block; fill and final found
their inputs unchanged, so R30's final database, GDS and views are R29's (R27's routed block).

Two probes on copies of the same block separate the cause:

.. code-block:: text

   192 residue nets' wires removed, no cell changed, 8 threads:
     pin access 9 min 52 s; pass 0 ended at 211 violations after 30 min 40 s (26.6 GB);
     pass 1 at 157 at a fifth of the die (stopped there to free memory)
   14 cells resized without legalisation, no buffer, no residue nets, 12 threads:
     Completing 30% with 2206122 violations (divergence stop)

So a change of cell masters alone brings the collapse, with or without legalisation, buffers or the residue. The
cells changed in both collapsing runs included SDFHx1 flops, whose clock nets were among the nets routed again, while
the probe without a collapse left clock nets out. From ``f45ec7c`` the script does not resize flops (a buffer takes
their loads instead), and a changed cell on a clock net stops the stage (run R31, below). Why a changed master
collapses the router has not been found beyond this.

ECO stage without resized flops (R31)
=====================================

Same build, flow of ``f45ec7c`` (``make views``): flops were not resized, a buffer took their loads instead, and no
clock net was among the 257 nets routed again.

.. code-block:: text

   eco: 35 pins over 150 ps of slew on extracted parasitics; 12 LVT twins, 14 stronger drives, 6 buffers,
        2 drivers left; 6 pins over before routing
   eco: 0 delay cells, 20 repaired cells, 14 cells that were there before changed, 257 nets routed again
       Completing 20% with 0 violations.
       Completing 30% with 2197701 violations.
   eco: routed block kept: the router diverged (over 300000 violations in a batch)
   run time 1278.77 s and peak memory 37424124 kB

The clock nets are not the cause: any change of cells collapses the router's session on this routed block at the
same point, and no session without changed cells has collapsed. What the router meets at 30% of its first pass was
not found. From ``0ae6f50`` the ECO stage takes only the LVT twins of the drivers (step 1, no wire changes), and the
residue reroute is off (each pass 25 to 31 minutes, no sign of reaching the 6 it set out to clear).

LVT twins only (R32)
====================

Same build, flow of ``0ae6f50``, ``make views`` at twelve threads, then
``signoff run signoff/rizhao_htx.toml -j 10 --only parasitics,electrical,slack`` on the final database:

.. code-block:: text

   eco: 35 pins over 150 ps of slew on extracted parasitics; 12 LVT twins, 0 stronger drives, 0 buffers,
        22 drivers left; 32 pins over before routing
   eco: LVT twins only (12 cells); 32 pins over 150 ps on extracted parasitics
   run time 428.37 s and peak memory 7683080 kB

   OPEN  electrical   17 of 19 items passed, 1974 s
         fail slew/func/SS: 32 pins over; worst g_lane[3].u_lane._26071_/B2 0.1847 ns (at most 0.15)
         fail slew/shift/SS: 32 pins over; worst g_lane[3].u_lane._26071_/B2 0.1847 ns (at most 0.15)
   PASS  parasitics   3 of 3 items passed, 1987 s
   PASS  slack        42 of 42 items passed, 1988 s
   figures: period_ns=1.111 setup_slack_ns=0.045146 hold_slack_ns=0.006297
   SIGNOFF PARTIAL rizhao_htx (not signed off): 2 passed; open: electrical; not run: (the other checks)

The stage's extraction and sign-off's agree (32 pins, TT and FF pass). Slack is unchanged from R27 (setup
+45.1 ps, hold +6.3 ps). The LVT twins take one miss driver (``place31497``, a BUFx2) and 11 drivers under the
limit further from it. drc, lvs, routing and the other checks were not run on R32's build; its routed wires are
R27's, so its router violations are R27's 6.

What limits electrical now: 22 of the 34 drivers over 135 ps are already LVT and need a stronger drive or a buffer,
which changes cells, and on this routed block every router session with a changed cell has collapsed. The next
step is the cause upstream: the global router's detours around lane 3 (the nets above, 2 to 4 times their bounding
box), with a repair at global routing that reads the final global routes, before detailed routing.
