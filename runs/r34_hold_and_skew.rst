====================================================================
R34: layout of the changed RTL with the hold and port-skew mends
====================================================================

Run R34 lays out the RTL of ``3477a6a`` again, from an empty build folder on a new machine of the same kind, with
the flow of ``3a3c689``: the mends of ``33a1543`` (clock branches raised toward the latest sink after the tree and
on the global routes, scan chain ends at the mean clock arrival, hold cells ahead of endpoints short of setup
slack, stream port paths repaired to 35 ps), the ECO stage of ``92f092b`` (a kept routed block carries the LVT
twins) and two comments of ``3a3c689``. It is ``make views FLOW_THREADS=12 FLOW_ROUTE_THREADS=12`` started on the
working tree at ``3a3c689`` at 12:49; the commits made while it ran change only the README, which the flow does not
read. A first start of R34 on R33's placed database, on the machine before, ended with that machine in global
routing and decided nothing.

Synthesis gives 139,806 cells, as in R33, but the netlist's text differs from R33's (another SHA-256), so the
placement and everything after it are this run's own; the sign-off run's equivalence check ties the routed netlist
to the RTL.

Stages
======

.. code-block:: text

   synth        run time  206.73 s                                139,806 cells
   floorplan    run time  236.86 s   utilization 47.15%            core +126.8 ps
   place        run time 3939.29 s   utilization 48.10%, 144,912   core  +78.8 ps, hold +14.1 ps
   stitch       run time   54.26 s                                core  +74.7 ps
   cts          run time 1042.07 s   159,241 cells                 core  -38.6 ps on 4, hold +6.5 ps
   global_route run time 7970.21 s   utilization 53.80%, 166,401   core  +31.1 ps, hold +4.4 ps

Clock-tree stage
================

The raise of early branches reads each sink at the mean of its late arrival at SS and its early arrival at FF, on
placement parasitics, and raises an input whose subtree has a sink more than 60 ps below the latest:

.. code-block:: text

   clock: core_clk round 0, sinks 318.2 to 378.8 ps (mean of SS late and FF early), 1 inputs under 318.8 ps take buffers of 30.0 ps
   clock: core_clk, 1 delay buffers added to raise early branches
   clock: fabric_clk round 0, sinks 165.1 to 199.5 ps (mean of SS late and FF early), 0 inputs under 139.5 ps take buffers of 30.0 ps
   restitch: chain  0 ends at 447.3 and 447.4 ps, mean arrival of core_clk 446.3 ps (SS); 245.2, 245.2 and 246.0 ps (FF)
   restitch: chain 15 ends at 234.1 and 234.1 ps, mean arrival of fabric_clk 234.2 ps (SS); 132.6, 132.6 and 133.5 ps (FF)

Every chain's two end flops are clocked within 1.6 ps of its clock's mean register arrival at SS and at FF. The
stage's report gives hold +6.5 ps (R33: −41.7 ps on 267 endpoints; the first start of R34, on R33's placement,
−41.7 ps on 266); the cause of the difference was not looked into, since global routing repairs hold again.

Global routing
==============

Global routing took 133 minutes (R33: 83). Its first slew repair (156 slew violations, 214 buffers on 115 nets) ran
for more than 78 of them: a stack sample 80 minutes in showed it in the global router's incremental update of each
repaired net (``updateDirtyRoutes`` under ``repairNet``), single-threaded. The cut rounds added five clock buffers
(``delaynet_57_core_clk``, ``clknet_3_7_0_core_clk_regs``, ``clknet_1_0_0_fabric_clk``, ``clknet_1_1_0_fabric_clk``,
and ``clknet_0_fabric_clk`` beside its port). The raise on the global routes then read:

.. code-block:: text

   clock: core_clk round 0, sinks 335.1 to 396.3 ps (mean of SS late and FF early), 0 inputs under 316.3 ps take buffers of 30.0 ps
   clock: fabric_clk round 0, sinks 131.4 to 229.4 ps (mean of SS late and FF early), 1 inputs under 149.4 ps take buffers of 30.0 ps
   clock: fabric_clk round 1, sinks 150.1 to 225.9 ps (mean of SS late and FF early), 0 inputs under 145.9 ps take buffers of 25.7 ps
   hold: round 0, 6774 endpoints under 15 ps of hold slack
   hold: round 3, 0 endpoints under 15 ps of hold slack
   hold: 6938 delay cells added; 0 endpoints still under 15 ps, 0 of them left for lack of setup slack

The hold repair (15 ps, and 35 ps on paths from the stream inputs) left no endpoint, and none of its cells stands
ahead of an endpoint short of setup slack (R33: 9 endpoints left, 7 of them ``u_ingest.bb_in_data``). The last
global route has no overflow in any layer (30.58% of the M2 to M7 resources). The stage's clock report, which reads
the earliest sink at FF and the latest at SS, gives ``core_clk`` 234.8 to 505.1 ps (R33: 221.8 to 583.2 ps) and
``fabric_clk`` 102.7 to 282.0 ps (R33: 87.8 to 300.7 ps).

Detailed routing
================

Detailed routing took 98 minutes (R33: 63) and left four violations, all metal spacings of signal wires against the
supply nets, none a short:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 63546.     first pass, 31.0 minutes (R33: 62,978 in 18.7)
   [INFO DRT-0199]   Number of violations = 6025.      second pass, 32.6 minutes (R33: 5,793)
   [INFO DRT-0199]   Number of violations = 1394.
   [INFO DRT-0199]   Number of violations = 487.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.       end of the eight-pass schedule
   [INFO DRT-0199]   Number of violations = 6.       closing passes
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   Metal Spacing  g_lane[3].u_lane._10524_ against VSS, M3, (175.305, 40.483)
   Metal Spacing  g_lane[1].u_lane._8982_ against VSS, M3, (169.905, 189.523)
   Metal Spacing  net33322 against VSS, M4, (229.208, 14.052)
   Metal Spacing  net29963 against VDD, M3, (51.297, 189.253)

The first pass took 1.7 times as long as R33's at the same twelve threads, with about 11.3 cores busy (the router's
CPU time over elapsed time).

ECO stage
=========

.. code-block:: text

   stage            eco_routed
   setup core_clk                 wns      34.5 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns       0.7 ps  tns         0.0 ps  failing 0
   hold  fabric_clk               wns      12.4 ps  tns         0.0 ps  failing 0
   eco: 34 pins over 150 ps of slew on extracted parasitics; 5 LVT twins, 0 stronger drives, 0 buffers, 26 drivers left; 30 pins over before routing
   hold: 3 delay cells added; 0 endpoints still under 2 ps, 0 of them left for lack of setup slack
   eco: 3 delay cells, 0 repaired cells, 0 cells that were there before changed, 6 nets routed again
       Completing 20% with 0 violations.
       Completing 30% with 2205292 violations.
   eco: routed block kept: the router diverged (over 300000 violations in a batch); kept with its LVT twins

The extracted routed block, with SS and FF loaded, meets hold on both clocks (core +0.7 ps, fabric +12.4 ps; R33:
−16.6 ps and −38.6 ps) and setup by 34.5 ps. Three endpoints were under the stage's 2 ps margin, so it put three
delay cells in; with only six nets to route, the router's incremental pass collapsed at 30% as it did with 179 cells
in R33 (about 2.2 million violations, none at 20%), so the collapse does not follow the number of changed nets. The
stage kept the routed block with its five LVT twins, which leaves 30 pins over 150 ps of slew on the stage's read at
SS (R27's sign-off: 35). The stage took 19 minutes.

Views
=====

Fill, the final database, GDS, LEF, Liberty at SS, TT and FF and the two mode SDCs followed in 14 minutes, so
``make views`` took 6 hours 0 minutes from the empty build folder (R33: 4 hours 13 minutes). The route picture
(``runs/r34_route.png``, ``make route-image`` on the final database) shows the four router markers in red.

.. image:: r34_route.png
   :width: 420

Sign-off
========

Two sign-off runs read the final database: ``signoff run signoff/rizhao_htx.toml -j 3 --only
parasitics,slack,clocks --out build/signoff/r34_timing`` and, beside it, the whole run ``signoff run
signoff/rizhao_htx.toml -j 10 --record --out build/signoff/full``, both started at 18:46 with the pending list of
``4732c9e`` (no slack and no clocks row).

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1927 s
   FAIL  slack        40 of 42 items passed, 1928 s
           fail hold/func/FF: -0.004527 ns (at least 0), m_axis_tready to u_axis_tx.record_open$_SDFFE_PP0P_/D; 1 of 52549 endpoints miss, by 0.004527 ns in all
           fail hold/shift/FF: -0.004527 ns (at least 0), m_axis_tready to u_axis_tx.record_open$_SDFFE_PP0P_/D; 1 of 52549 endpoints miss, by 0.004527 ns in all
   PASS  clocks       16 of 16 items passed, 2849 s
   SIGNOFF FAIL rizhao_htx (not signed off): 2 passed; failed: slack; not run: the 31 other checks

   figures: setup_slack_ns 0.034473, hold_slack_ns -0.004527 (hold at TT +15.1 ps, at SS +24.2 ps),
            port_skew_ns 0.041184, clock_skew_ns 0.072128, clock_latency_ns 0.407744

The clocks check passes: the port registers' skew is 41.2 ps against 55.6 ps (R33: 67.1 ps on the core clock at
SS), with the scan chain ends at the mean arrival. Hold misses on one endpoint at FF in both modes, by 4.5 ps (R33: 153 endpoints, worst −33.9 ps; TT now meets, R33:
66 endpoints). Setup and every other corner meet. The path is a stream input: ``m_axis_tready`` through a hold cell
(``HB4xp67_ASAP7_75t_R``), the port buffer and one gate to ``u_axis_tx.record_open``, 71 ps, against the port
register clocked at 178.3 ps and the budget's reference register
(``u_reset_ctrl.u_request_sync.stage1``) at 118.8 ps at FF.

Why the flow did not see it: the ECO stage read this endpoint at +12.4 ps or better, since it reads the constraints
before the extracted parasitics, and the port budgets' reference register is picked from the clock arrivals at the
time the constraints are read. A probe on the final database (one corner, FF, not part of the flow) read
+24.9 ps with the constraints read before the SPEF and −4.5 ps, sign-off's figure, with the SPEF read before them.
In the same probe, the LVT port buffer ``port_buf_m_axis_tready`` and the gate ``u_axis_tx._478_`` swapped to their
RVT twins (no wire changes) took the endpoint to +2.6 ps, with setup from ``m_axis_tready`` at +509.9 ps. So the
next mends are the order of reading in the ECO stage (parasitics, then constraints) and a hold step there that
takes RVT twins on paths that have the setup slack, which needs no routing; neither is in the flow yet.

The whole run was stopped at 20:13, after 87 minutes, with its routing check still reading tiles and levels, goals,
faults and record not yet ended, so it gave no verdict and wrote no ``runs/signoff.csv``; ir had passed (2 of 2
items). Its ended checks:

.. code-block:: text

   PASS  lock, size, design, bench, structure, coverage, equiv, rtl, gatesim, crossings, mutants, parasitics,
         corners, grid, placement, macros, power, exceptions, constrained, clocks, sdc, ir
   FAIL  drc          2 of 10 items passed
           fail gds/wires: 31 wires, vias or pins of the database are missing from the GDS: on M2 at 183.534 4.815 um, ...
           fail rule/V1.M2.EN.2: 39779 of 'enclosure of V1 by M2 on one side : 5nm' at (210.90, 159.52) ...
           (and M2.S.2 19, M2.S.6 1384, M3.S.6 3719, M4.S.1 2, M4.S.2 2, V1.S.3 338, in 114 of 567 windows)
   FAIL  lvs          6 of 7 items passed
           fail gds/wires: the same 31
   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 30 pins over; worst g_lane[1].u_lane._41626_/A 0.2321 ns (at most 0.15)
           fail slew/func/TT: 2 pins over; worst clkbuf_1_1_0_fabric_clk_slew/A 0.1639 ns (at most 0.15)
           fail slew/func/FF: 1 pins over; worst clkbuf_1_1_0_fabric_clk_slew/A 0.1649 ns (at most 0.15)
           (the same in shift mode)
   FAIL  slack        40 of 42 items passed (as above)

Slew at SS is within R27's count (30 pins against 35), but TT and FF, which R27 passed, now have the input of the
fabric clock's slew-cut buffer ``clkbuf_1_1_0_fabric_clk_slew`` at 164 ps, and one lane pin at 150.5 ps at TT. drc and
lvs fail on the GDS: 31 wires, vias or pins of the database are missing from it (the GDS writer warned 47 times that
it joined M2 path segments with short ends), and the sampled windows show M2, M3 and V1 spacing and enclosure
markers, most of those listed near (203 to 212, 150 to 160) um; the cause was not looked into. R33's run judged 3
drc items and 8 lvs items, this one 10 and 7, so sign-off's checks have changed since R33, and R33's GDS was not
judged on the new items.

Against R27 and R33
===================

=============================== ================== ================== ==================
Figure                          R27 (2c9a6fa RTL)  R33 (3477a6a RTL)  R34 (3477a6a RTL)
=============================== ================== ================== ==================
Cells placed (final)            167,284            167,153            166,401
Router violations               6                  1                  4
Setup at SS (sign-off)          +45.1 ps           met                +34.5 ps
Hold at TT (sign-off)           +14.3 ps           −19.8 ps, 66       +15.1 ps
Hold at FF (sign-off)           +6.3 ps            −33.9 ps, 153      −4.5 ps, 1
Clocks check                    pass               port skew 67.1 ps  pass, port skew 41.2 ps
Core clock tree at SS (own)     484.6 ps, 158.2 ps 530.5 ps, 208.8 ps 484.9 ps, 134.4 ps
Slew pins over 0.15 ns at SS    35                 46                 30 (and 2 at TT, 1 at FF)
make views                      not recorded       4 h 13 min         6 h 0 min
=============================== ================== ================== ==================

The R34 figures at sign-off are those of ``--only parasitics,slack,clocks`` and of the whole run's checks that had
ended. Not run in R34: the release run, and a second build of the same commit.

Next
====

The build and a sign-off run do not fit one working session on this machine at this pace: the global-routing stage
alone took 133 minutes, most of it in its first slew repair. Each repaired net there sends the global router
through an incremental update with a search for congested nets, so the stage's time follows the number of repairs.
A probe on this run's tree database (two threads, not part of the flow) repaired slew on placement parasitics
before the first global route in 99 s, where it found 16 violations against the 156 on the global routes; the
repair on the global routes after it had not ended when the probe's one-hour limit stopped it, over 50 minutes in,
so a repair before the first route does not spare the slow one.

The one hold miss needs the ECO stage to read the extracted parasitics before the constraints, and a hold step that
takes RVT twins where delay cells would need routing (the probe above); the GDS's missing wires and the new drc
markers need a look at the GDS writer's joined M2 segments first; the TT and FF slew misses are on one clock buffer's
input net.
