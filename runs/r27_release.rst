=====================================================
R27: make signoff on a clean clone, release 1.0 run
=====================================================

Run R27 is one invocation of ``make signoff FLOW_THREADS=12 FLOW_ROUTE_THREADS=12 SIGNOFF_CORES=12
"SIGNOFF_FLAGS=--record --release"`` on a clean clone with an empty build folder, on a machine of the same kind as
run R26's but not the same one. The clone was made at ``af77d28`` and moved on to ``99eba9f`` while synthesis ran;
the only file that differs between the two, ``flow/scripts/detail_route.tcl``, is read first by the
detailed-routing stage, so every stage ran the scripts of ``99eba9f``. A first start at ``39185f0`` was stopped in
synthesis after two minutes, when the changes below were made; nothing of it was kept. The sign-off run applies the
release bars, so it is the release run of 1.0 as well: an open item fails it.

Changes since run R26
=====================

- ``af77d28``: the global-routing stage repairs slew and setup directly after its first route and cuts the slow
  clock nets after that repair, as run R25 ordered them (R25: 37 minutes for the stage; R26, cut first: 107, of
  which about 80 in ``repair_design``). The hold cells go in at 15 ps over the global-routing parasitics (R26:
  10 ps, extracted −0.8 ps on one endpoint). A slow net whose buffer is fed from a port is cut with both buffers
  left beside the pin (R26: the root's copy at the centre of its loads put the ``core_clk`` port net at 220 ps).
  The ECO stage takes the endpoints under 2 ps (R26: under 8 ps, 108 cells) and runs under a limit of 45 minutes,
  at which the routed block is kept (``flow/scripts/eco_run.sh``).
- ``99eba9f``: three closing passes after the detailed-routing schedule, at a high cost on fixed shapes (R26: 14,
  13 and 13 violations in its last three passes, against power via stacks).

Placement and clock trees
=========================

.. code-block:: text

   synth run time 175.62 s and peak memory 777792 kB
   floorplan run time 214.27 s and peak memory 2684364 kB
   place run time 3235.43 s and peak memory 3585564 kB       utilization 48.14%, 145,193 cells, core +71.0 ps
   stitch run time 47.99 s and peak memory 1607292 kB        core +60.4 ps
   cts run time 656.91 s and peak memory 3869884 kB          core -83.8 ps on 5, hold core +5.4 ps, fabric +7.2 ps

Synthesis to the clock trees took 72 minutes (R26: 84). These stages ran R26's scripts, yet placement meets the core
clock by 71.0 ps against R26's 51.7 ps, and the tree stage ends 83.8 ps short on five core endpoints where R26 ended
at +2.7 ps: the threaded stages gave other results on this machine. The worst path at the tree stage starts at
``u_input_fifo.rd_data[10]``, behind the input FIFO's head gate and four of the tree builder's delay buffers
(launch clock 423.9 ps at SS), and runs through three placement buffers at up to 132.9 ps of slew into
``u_ingest``, against a capture clock of 373.8 ps. The stage's own setup repair reported no violation before its
detailed placement; the stage report after it reads the miss. The global-routing stage's setup repair takes it.

Global routing
==============

.. code-block:: text

   [INFO RSZ-0034] Found 182 slew violations.
   [INFO RSZ-0038] Inserted 209 buffers in 111 nets.
   [INFO RSZ-0094] Found 468 endpoints with setup violations.
   clock: clknet_1_0_0_fabric_clk at 120.1 ps of slew cut in two (5 loads)
   clock: clknet_1_1_0_fabric_clk at 141.2 ps of slew cut in two (5 loads)
   clock: delaynet_55_core_clk at 135.4 ps of slew cut in two (3 loads)
   clock: clknet_3_7_0_core_clk_regs at 121.0 ps of slew cut in two (10 loads)
   clock: clknet_1_1_0_fabric_clk_regs at 170.8 ps of slew cut in two (9 loads)
   clock: clknet_1_1_0_core_clk at 121.8 ps of slew cut in two (5 loads)
   clock: clknet_1_1_0_fabric_clk_slew at 148.6 ps of slew cut in two (3 loads)
   clock: clknet_0_core_clk at 243.5 ps of slew cut in two beside its port (3 loads)
   clock: slow clock nets cut in 3 rounds
   hold: round 0, 7088 endpoints under 15 ps of hold slack
   hold: 7747 delay cells added; 1 endpoints still under 15 ps, 0 of them left for lack of setup slack
   [INFO RSZ-0094] Found 43 endpoints with setup violations.
   stage            global_route
   utilization_pct  53.91
   cells            167284
   setup core_clk                 wns      30.4 ps  tns         0.0 ps  failing 0
   setup fabric_clk               wns     272.2 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns      12.3 ps  tns         0.0 ps  failing 0
   hold  fabric_clk               wns      14.7 ps  tns         0.0 ps  failing 0
   run time 4481.56 s and peak memory 5733180 kB

No overflow in any of the six routes (29.76% of the M2 to M7 resources at the first, 30.72% at the last). The stage
took 75 minutes (R26: 107, R25: 37). A stack sample of the running ``repair_design`` showed where the time goes:
each repeater that the resizer adds has its wire parasitics read at once, which calls the global router's update of
dirty routes, a FastRoute run with its congestion history, single-threaded. The stage's time therefore follows the
number of nets that the repairs change; the order of repair and cut is not shown to be the cause.

The hold margin of 15 ps took 7,747 delay cells where R26's 10 ps took 1,786; 7,088 endpoints lay under 15 ps in the
first round. Utilization rose from R26's 53.12% to 53.91% at this stage, inside the 52% ± 2 of
the own check, and the global routes from 30.33% to 30.72% of the resources.

The worst setup path at the end of the stage (+30.4 ps) runs in lane 3's bit-plane decoder from ``block_state[2]``
to ``above_sign[23]``, 23 stages deep with seven placement and wire buffers; it carries a 113 ps ``HB4xp67`` delay
cell of the tree stage's hold repair right behind its launching flop, which this path pays for in setup.

The third cut round found the root net ``clknet_0_core_clk`` at 243.5 ps (R26: 262.4 ps) and now cut it with both
buffers beside the ``core_clk`` pin.

Detailed routing
================

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 63583.     first pass, 24.1 minutes
   [INFO DRT-0199]   Number of violations = 6425.      29.6 minutes
   [INFO DRT-0199]   Number of violations = 1397.      11.9 minutes
   [INFO DRT-0199]   Number of violations = 544.
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 13.       end of the eight-pass schedule
   [INFO DRT-0199]   Number of violations = 12.       closing passes, 12 s for the three
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 6.
   setup core_clk                 wns      60.7 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns      32.2 ps  tns         0.0 ps  failing 0
   drc_violations   6
   run time 5261.30 s and peak memory 25865604 kB

The schedule ended at 13 as in R26, and the closing passes at high fixed-shape cost took it to 6 in 12 seconds. Left:
three M2 end-of-line keep-outs of ``net39900`` at the pin of lane 3's ``bottom_sign[70]`` flop (R26 had three at a
lane 3 flop pin too), two M3 shorts of ``g_lane[3].u_lane._11606_`` and ``g_lane[0].u_lane._5736_`` against
``VDD``, and one M3 spacing of ``net21488`` against ``VDD``, all three at the M3 landings of power via stacks. The
stage took 88 minutes (R26: 75), with 5,961 more cells.

The router's late passes each took seconds, and each closing pass removed violations, so more closing passes are
the next step for the detailed-routing stage.

ECO stage
=========

.. code-block:: text

   stage            eco_routed
   setup core_clk                 wns      45.1 ps  tns         0.0 ps  failing 0
   setup fabric_clk               wns     278.0 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns       6.3 ps  tns         0.0 ps  failing 0
   hold  fabric_clk               wns       7.8 ps  tns         0.0 ps  failing 0
   hold: 0 delay cells added; 0 endpoints still under 2 ps, 0 of them left for lack of setup slack
   eco_routed       no (no endpoint under 2 ps)
   run time 318.65 s and peak memory 5831672 kB

On the flow's extraction of the routed block, setup meets by 45.1 ps and hold by 6.3 ps (R26: −0.8 ps on one
endpoint), so the stage adds no cell and keeps the routed block, in 5 minutes. The 15 ps margin at global routing
closed hold after routing without the ECO's reroute.

Why the ECO's reroute collapsed
-------------------------------

The ECO's detailed routing runs the router in single steps, and its first step asks for rip-up of every net
(mode 1) over the die. The detailed router's own schedule, on a block that already has routing, turns that mode
into its incremental mode for the first three passes, which routes only the nets without wires and treats the rest
as fixed; the single-step interface takes the mode as given. So the ECO's first pass ripped up and rerouted every
net of each worker of the routed block from the ECO's new guides, which is where R24 and R26 reached about 920,000
violations. This was read in the router's source. The ECO's first step now asks for the incremental mode (3)
(``b7bbd20``).

A probe at two threads on R27's routed block, beside the release run, destroyed the wires of the four nets with
router violations and ran the ECO's schedule with the incremental first pass. At 30% of that pass it had 5
violations (R26's pass in mode 1: 919,752 at 30%). It was stopped there, 32 minutes into the pass, since its 23 GB
left the release run too little memory; it shows that the incremental mode does not collapse on this block that
far, and it did not reach the end of its pass, so whether the reroute removes the six violations is not known.

Fill, final database and views
==============================

.. code-block:: text

   fill run time 193.16 s and peak memory 5391184 kB
   final run time 225.15 s and peak memory 4029528 kB
   abstract run time 23.02 s and peak memory 1849016 kB
   timing_model_ss run time 87.45 s and peak memory 3185628 kB
   timing_model_tt run time 96.15 s and peak memory 3257020 kB
   timing_model_ff run time 99.47 s and peak memory 3339152 kB
   mode_sdc_func run time 88.97 s and peak memory 3247320 kB
   mode_sdc_shift run time 68.62 s and peak memory 2658144 kB

Every view was built in the invocation from the final database: GDS, LEF abstract, Liberty at SS, TT and FF (each
corner in a session of its own, without the constraints' driving cells), routed netlist, SPEF and the SDC of both
modes. ``make`` reached the sign-off step 4 hours 17 minutes after its start.

The sign-off step
=================

.. code-block:: text

   signoff run signoff/rizhao_htx.toml -j 12 --record --release --out build/signoff/full
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``signoff`` refuses ``--record`` with ``--release``: a release run compares its figures with the committed record
(``runs/signoff.csv``, run R26's), so it cannot write that record itself. The invocation therefore went on to the
own checks and ended with their failure and the sign-off error. The release run was started by hand at once in the
same clone and build folder, on the same database and views, as ``signoff run signoff/rizhao_htx.toml -j 12
--release --out build/signoff/release``; ``make release`` now gives that command after the views. R27 is thus one
invocation of ``make signoff`` up to the sign-off step and the release run beside it, and no run of this build
wrote the record.

Release run
===========

.. code-block:: text

   signoff run signoff/rizhao_htx.toml -j 12 --release --out build/signoff/release      (5,568 s to its last check)
   FAIL  lvs          6 of 7 items passed, 2323 s
           fail shorts: VDD to g_lane[0].u_lane._5736_ to g_lane[3].u_lane._11606_
   PASS  power        4 of 4 items passed, 2888 s        77.47 mW on the workload, func, TT
   FAIL  electrical   17 of 19 items passed, 3170 s
           fail slew/func/SS: 35 pins over; worst g_lane[3].u_lane._26071_/B2 0.1847 ns (at most 0.15)
           fail slew/shift/SS: the same 35 pins
   FAIL  slack        42 of 43 items passed, 3177 s
           fail pending/*: nothing fails under the pending row rizhao_htx:slack: remove the row
   PASS  ir           2 of 2 items passed, 4461 s        VDD 1.1189 %, VSS 1.0871 % (at most 3)
   FAIL  routing      3 of 7 items passed, 5568 s        M2 end-of-line keep-outs 3, M3 spacing 1, M3 shorts 2
   PASS  goals        3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL rizhao_htx (not signed off): 25 passed; failed: routing, lvs, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

Timing passes at every corner in both modes: setup +45.1 ps at SS and hold +6.3 ps at FF on the sign-off's own
extraction (func mode; hold at TT +14.3 ps, at SS +29.6 ps), so the slack row is removed from the pending list.
DRC passes its three items on the deck's sample of 114 windows. The routing and LVS misses are the six router
violations. The electrical misses are 35 signal pins at SS (TT and FF pass); the worst, two loads of one net driven
by the QN of lane 3's ``above_sign[28]`` scan flop, whose third load is a scan input. The record check passes
against R26's ``runs/signoff.csv``, so R27's figures lie within its tolerance of R26's. The release run took 93
minutes; with it and the own checks (16 minutes) in the invocation, ``make signoff`` would have reached its
verdict in about 6 hours 10 minutes.

Own checks
==========

The own checks ran in the invocation on the final database, GDS and netlist (excerpts in runs/r27_reports.txt):

.. code-block:: text

   CHECK scan_shift PASS 16 chains, 25820 of 25820 scan flops, lengths 821 to 1667, 24 flops without scan, 1731 shift cycles, 0 chains wrong
   CHECK four_state PASS 0 of 3212 sampled edges with an unknown control output, 4 of 4 packet beats accepted, 0 records out
   CHECK vt_mix PASS 0 SLVT, 0 other flavour, RVT 405721 (13646.6 um2), LVT 595017 (32223.4 um2), 9 macros apart
   CHECK slvt_gds PASS 0 SLVT or SRAM-flavour placements, 0 shapes on 97/0, 2981810 placements in rizhao_htx
   CHECK clock_tree_SS FAIL core_clk 25019 sinks insertion 484.6 ps skew 158.2 ps, fabric_clk 834 sinks insertion 280.2 ps skew 133.1 ps
   CHECK clock_tree_TT FAIL core_clk 25019 sinks insertion 381.8 ps skew 128.1 ps, fabric_clk 834 sinks insertion 226.6 ps skew 113.3 ps
   CHECK clock_tree_FF FAIL core_clk 25019 sinks insertion 324.8 ps skew 112.0 ps, fabric_clk 834 sinks insertion 196.2 ps skew 101.8 ps
   CHECK utilization PASS utilization 53.9%, outline 1.245 to 1, 167284 placed cells, 9 macros

The clock trees are the same form as R26's (attempt 1), and miss both caps at SS and the skew cap at FF; the core
clock's insertion is within 350 ps at FF (324.8 ps) for the first time. Against R26 the core clock is 56.8 ps
earlier at SS (541.4 to 484.6 ps) and its skew 14.7 ps less; the root cut beside the port and the machine's other
placement both act on it, and the run does not separate the two. The latest core sink is in lane 2's stripe maps,
the earliest in lane 0's bit-plane decoder. Utilization rose to 53.9% with the 7,747 delay cells (R26: 53.1%).

``make clock-latency`` on the final database gives the chip's figures (doc/integration.rst): core clock 381.4 to
484.6 ps at SS (mean 426.8 ps), fabric clock 174.3 to 280.2 ps, with the 214 fabric port registers at 257.2 to
280.2 ps (mean 272.5 ps).
