==============================================
R26: one make signoff on a clean clone
==============================================

Run R26 is one invocation of ``make signoff FLOW_THREADS=12 FLOW_ROUTE_THREADS=12 SIGNOFF_CORES=12
SIGNOFF_FLAGS=--record`` on a clean clone of commit ``93360c1`` with an empty build folder. It is the first run in
which every stage, the views, the sign-off run and the own checks come from one commit in one invocation. A first
start at ``d06965a`` was stopped after four minutes of placement, when a routing test showed the trunks on M2 and M3
(below); nothing of it was kept.

Changes since run R25
=====================

- ``67ffa3e``: the cut of slow clock nets comes before any repair of the global-routing stage, with an estimate
  from placement ahead of the global-routing estimate (R25 cut them after the delay cells and lost the hold repair).
- ``d06965a``: the nets are read again after each route, for up to three rounds, since each cut hangs a copy of the
  driving buffer on the driver's input net (R25: 175 ps at the input of ``clkbuf_1_0_0_fabric_clk_slew``).
- ``93360c1``: clock nets that drive no register clock pin are routed on M4 to M7; leaf nets keep M2 to M7. On R25's
  global routes the trunks ran mostly on M2 and M3 (``clknet_0_fabric_clk`` 61 um on M2 and 41 um on M3,
  ``clknet_2_2_0_core_clk_regs`` 65 um and 84 um, ``core_clk`` 76 um on M3), at 46 and 36 ohm/um against 12 to 20
  on M4 to M7.

A routing test of ``93360c1``'s global-routing stage on R25's clock-tree database, at three threads beside the run,
cut five, three and one net in its three rounds (R25's one round: ten), and its ``repair_design`` passed the point
where R25's resizer stopped on EST-0104. It was stopped once the run reached the same stage.

Placement and clock trees
=========================

.. code-block:: text

   synth run time 217.54 s and peak memory 784892 kB
   floorplan run time 214.83 s and peak memory 2684244 kB
   place run time 3583.94 s and peak memory 3585356 kB       utilization 48.13%, 145,168 cells, core +51.7 ps
   stitch run time 64.48 s and peak memory 1522268 kB        core +47.9 ps
   cts run time 963.54 s and peak memory 3928752 kB          core +2.7 ps, hold core +3.8 ps, fabric +7.7 ps

Synthesis to the clock trees took 84 minutes (R25: 76, with other runs on the machine). Placement meets the core
clock by 51.7 ps (R25, at ``6d1f8e4``: 64.6 ps; the settings file differs between the two commits).

Global routing
==============

.. code-block:: text

   clock: clknet_1_1_0_fabric_clk_regs at 194.0 ps of slew cut in two (10 loads)
   clock: clknet_1_1_0_fabric_clk at 140.5 ps of slew cut in two (5 loads)
   clock: delaynet_59_core_clk at 147.0 ps of slew cut in two (5 loads)
   clock: delaynet_60_core_clk at 126.8 ps of slew cut in two (3 loads)
   clock: clknet_3_7_0_core_clk_regs at 172.9 ps of slew cut in two (11 loads)
   clock: clknet_0_fabric_clk at 156.6 ps of slew cut in two (3 loads)
   clock: clknet_1_1_0_core_clk at 121.7 ps of slew cut in two (5 loads)
   clock: clknet_1_1_0_fabric_clk_slew at 146.2 ps of slew cut in two (3 loads)
   clock: fabric_clk at 143.5 ps of slew, not cut (driven by a port or a gate, or one load)
   clock: clknet_0_core_clk at 262.4 ps of slew cut in two (3 loads)
   clock: slow clock nets cut in 3 rounds
   [INFO RSZ-0034] Found 167 slew violations.
   [INFO RSZ-0038] Inserted 187 buffers in 104 nets.
   [INFO RSZ-0094] Found 570 endpoints with setup violations.
   hold: 1786 delay cells added; 1 endpoints still under 10 ps, 1 of them left for lack of setup slack
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   stage            global_route
   utilization_pct  53.12
   cells            161598
   setup core_clk                 wns      30.3 ps  tns         0.0 ps  failing 0
   setup fabric_clk               wns     228.4 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns       2.8 ps  tns         0.0 ps  failing 0
   hold  fabric_clk               wns      10.1 ps  tns         0.0 ps  failing 0
   run time 6423.74 s and peak memory 5830420 kB

No overflow in any of the four routes (29.76% of the M2 to M7 resources at the first, 30.33% at the last). With the
cut ahead of the repairs, the stage ends with setup and hold met on its own parasitics (R25: setup −21.1 ps, hold
−34.0 ps on 739 core endpoints and −66.4 ps on 114 fabric endpoints), and the one endpoint under the 10 ps margin
has 9.4 ps.

Two weaknesses show here:

- The rounds move the slow net up the tree. Each cut hangs the copy on the driver's input net, so the parent
  becomes the slow net of the next round, and the third round ends at the root: ``clknet_0_core_clk`` at 262.4 ps
  (three loads), whose cut hangs a copy of the root buffer on the ``core_clk`` port net, which is not read again,
  and ``fabric_clk`` itself at 143.5 ps, which the cut leaves since a port drives it. A copy of a driver serves a
  leaf net with many loads; a trunk net with two to five loads is slow because of its wire, and needs a repeater
  or a planned trunk instead. That is for the clock-tree stage.
- The stage took 107 minutes against R25's 37. Stack samples of the running process showed the time in
  ``repair_design``, single-threaded, inside the global router's incremental update
  (``updateDirtyRoutes``, its maze route and ``getCongestionNets``) for each repaired net; ``repair_design`` alone
  took about 80 minutes. R25's stage ran ``repair_design`` right after the first route and was fast; here it runs
  after three rounds of cut, detailed placement and full routes. Four probes at three threads on R25's tree
  database (the R25 order and layers, the R25 order with M4 to M7 for the trunks, and the new order with and
  without the placement estimate) were stopped after 20 minutes, before ``repair_design`` ended in any of them,
  when detailed routing needed the cores, so the cause is not isolated.

Detailed routing
================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 62515.     first pass
   [INFO DRT-0199]   Number of violations = 6429.
   [INFO DRT-0199]   Number of violations = 1521.
   [INFO DRT-0199]   Number of violations = 561.
   [INFO DRT-0199]   Number of violations = 96.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 13.
   stage            detail_route
   setup core_clk                 wns      61.4 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns      14.4 ps  tns         0.0 ps  failing 0
   hold  fabric_clk               wns      34.4 ps  tns         0.0 ps  failing 0
   drc_violations   13
   run time 4503.52 s and peak memory 25327312 kB

The schedule converged as in R25 (63,872 to 14 there), in 75 minutes against 63 (the second pass took 24.9 minutes
against 21.3). The 13 left: four M3 spacings and two M3 shorts of signal wires against power via stacks, as in every
run since R21, one M2 end-of-line spacing with three keep-outs between two lane 1 nets, and three M2 keep-outs at a
lane 3 flop's pin.

Extracted routed block
======================

The ECO stage's read of the routed block with extracted parasitics, SS and FF:

.. code-block:: text

   stage            eco_routed
   setup core_clk                 wns      44.9 ps  tns         0.0 ps  failing 0
   setup fabric_clk               wns     223.7 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns      -0.8 ps  tns        -0.8 ps  failing 1
   hold  fabric_clk               wns       8.8 ps  tns         0.0 ps  failing 0
   hold: 108 delay cells added; 30 endpoints still under 8 ps, 0 of them left for lack of setup slack
   eco: 108 delay cells, 0 cells that were there before changed, 178 nets routed again

Against R25 (setup −4.0 ps on one endpoint, hold −48.6 ps on 736 core and −58.1 ps on 114 fabric endpoints) both
setup and hold now stand within a picosecond of met on the flow's extraction. The ECO stage puts 108 delay cells in
front of the endpoints under its 8 ps margin, within its guard of 400, and routes only the 178 changed nets.

The ECO's detailed routing collapsed as R24's had with 774 cells:

.. code-block:: text

       Completing 10% with 0 violations.
       Completing 20% with 0 violations.
       Completing 30% with 919752 violations.
       Completing 40% with 919752 violations.

R24 took 90 minutes for that first pass and then stopped on DRT-0255, after which the stage would keep the routed
block anyway. So the collapse does not follow the number of cells (108 here, 774 in R24, while 280 in R24 routed
with 624 violations), and its cause is still not found. To reach the verdict in the session, the run was stopped
by hand 31 minutes into the ECO stage (about 6 h 5 min after its start), and ``make signoff`` was started again in
the same clone and build folder, at the same commit, with ``FLOW_FILL_SOURCE=detail_route``, so that fill takes the
routed block without the ECO. Make kept every earlier stage (their inputs unchanged). R26 is therefore two
invocations at one commit, and the sign-off judges the routed block without the 108 delay cells (hold −0.8 ps on
one endpoint on the flow's extraction).

Sign-off
========

The second invocation ran fill (191 s), final, the views and the sign-off run at twelve cores, which ended after 91
minutes (5,438 s to its last check), and the own checks; it took 2 hours 2 minutes in all:

.. code-block:: text

   SIGNOFF FAIL rizhao_htx (not signed off): 22 passed; failed: drc, clocks; open: routing, lvs, slack, electrical
   FAIL  drc          3 of 4 items passed: nothing fails under the pending row rizhao_htx:drc: remove the row
   FAIL  clocks       16 of 17 items passed: nothing fails under the pending row rizhao_htx:clocks: remove the row
   OPEN  lvs          shorts: VDD to g_lane[0].u_lane._13388_ to g_lane[0].u_lane._21730_
   OPEN  electrical   slew/func/SS: 8 pins over; worst clkbuf_0_core_clk/A 0.22 ns, clkbuf_0_core_clk_slew/A 0.2065 ns
                      slew/func/TT and FF: 2 pins over; the same two pins (186.6 and 173.5 ps)
   OPEN  slack        hold/func/FF: -0.000802 ns, u_assembler.out_data[42] to u_output_fifo.g_entry[2].entry_word[42]/D;
                      1 of 52543 endpoints miss
   OPEN  routing      M2 end-of-line keep-outs (6) and spacing (1), M3 spacing (4), M3 shorts (2)

DRC (V1.S.2 gone in this draw) and clocks (the core port skew of R25 gone) now pass, so their pending rows are
removed; the verdict is FAIL only because those rows were still listed. Setup passes at every corner. Hold misses
by 0.8 ps on one endpoint at FF. The electrical misses are the root of the core clock: the third cut round hung a
copy of the root buffer on the ``core_clk`` port net. ``signoff.csv`` is written by ``--record``.

Own checks: scan shift, four-state, Vt mix (RVT 14,062.4 um², LVT 31,807.7 um², no SLVT), SLVT in the GDS and
utilization (53.1%) pass; the clock trees fail: core 541.4 ps and 172.9 ps at SS, 355.6 ps and 122.6 ps at FF;
fabric 315.4 ps and 147.4 ps at SS, 203.8 ps and 107.0 ps at FF (R25: core 587.6 ps at SS).
