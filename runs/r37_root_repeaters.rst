===========================================================
R37: layout of the changed RTL with repeaters on root nets
===========================================================

Run R37 lays out the RTL of ``3477a6a`` again from an empty layout folder (the synthesized netlist of the bench
commit ``c9e476f`` was kept), with the flow of ``b2a61dc``. It stopped twice in the global-routing stage (once on a flow
fault, once on a change to the working tree while the stage ran), so it has no routed block; what it decided is
below. Its flow: the clock-tree stage and each cut round of the
global-routing stage put the far loads of any root net longer than 130 um behind a repeater
(``buffer_long_root_nets`` in ``flow/scripts/clock.tcl``, ``6ac3c3d``), and the raise of early branches no longer
reuses a delay-buffer name (``b2a61dc``). It is ``make views FLOW_THREADS=12 FLOW_ROUTE_THREADS=12`` on the working
tree: floorplan, placement and scan stitching at ``47c1928`` (their scripts are unchanged since), the clock-tree
stage and the stages after it at ``b2a61dc``.

Its aim: run R36's layout had, at TT and FF, the input of the fabric clock's slew-cut buffer at 164 ps (a 152 um root
net from a ``BUFx24`` at the west edge), and its core clock at SS read 484.9 ps of insertion against release run
R27's 484.6 ps.

Reach of a root net
===================

A probe on this run's quick global placement (``make place-global``, then the clock-tree stage's builder, root
buffer moves, leaf cuts and SRAM clock buffers on it, placement parasitics at SS and FF; a script outside the tree)
read the root nets with a reach of 100 um: the core clock's root net reached 110.4 um and the fabric clock's
root delay net 117.9 um, so each took a repeater, and the latest sinks moved from 513.5 to 537.9 ps (core) and from
263.0 to 275.8 ps (fabric). A repeater on a root net of that length costs more delay than its wire saves, and the
core tree would grow deeper, so the reach is 130 um: by R34's net, whose wire alone set its slew, 130 um of root wire
gives about 120 ps, the slew at which the global-routing stage cuts a clock net.

Stages
======

.. code-block:: text

   floorplan    run time  222.64 s   utilization 47.15%            core +126.8 ps
   place        run time 3721.67 s   utilization 48.13%, 145,059   core  +81.8 ps, hold +14.2 ps
   stitch       run time   52.34 s   utilization 48.04%, 143,983   core  +73.0 ps
   cts          run time 1090.79 s   utilization 52.89%, 159,746   core  -44.0 ps on 4, hold -13.5 ps on 37
   cts again    run time 1133.80 s   the same figures, at b2a61dc (below)

Clock-tree stage
================

.. code-block:: text

   clock: clkbuf_0_core_clk moved 93.1 um to the core_clk pin
   clock: clkbuf_0_fabric_clk moved 127.2 um to the fabric_clk pin
   clock: clknet_0_core_clk from clkbuf_0_core_clk reaches 111.9 um, 0 of 2 loads beyond 130.0 um
   clock: delaynet_0_fabric_clk from delaybuf_0_fabric_clk reaches 120.2 um, 0 of 1 loads beyond 130.0 um
   clock: clknet_0_fabric_clk from clkbuf_0_fabric_clk reaches 89.1 um, 0 of 2 loads beyond 130.0 um
   clock: 0 repeaters added on root nets longer than 130 um
   clock: core_clk round 0, sinks 317.4 to 386.3 ps (mean of SS late and FF early), 2 inputs under 326.3 ps take buffers of 30.0 ps
   clock: fabric_clk round 0, sinks 165.0 to 202.9 ps (mean of SS late and FF early), 0 inputs under 142.9 ps take buffers of 30.0 ps

No root net passes 130 um here, so the trees get no repeater in this stage (R34: core sinks 318.2 to 378.8 ps on
the same measure). The stage's clock report gives ``core_clk`` 205.4 to 509.1 ps and ``fabric_clk`` 118.8 to
254.6 ps (earliest sink at FF, latest at SS, placement parasitics). The latest core sink, an ingest entry flop, sits
behind five of the tree builder's delay buffers (about 150 ps) and the entry's gate.

Global routing
==============

The first start of the stage (at ``6ac3c3d``) stopped after 79 minutes, in the raise of early branches after the
cut rounds: the raise named its first ``core_clk`` buffer ``delaybal_core_clk_0``, a name the clock-tree stage had
used, so ``dbInst_create`` returned NULL (``invalid command name "NULL"``). R34 had not met this, since its
global-routing raise added a buffer on the fabric clock alone. ``b2a61dc`` skips names in use; the clock-tree stage
ran again (its script had changed) and the stage from the start. Before it stopped, the first start read:

.. code-block:: text

   [INFO RSZ-0034] Found 173 slew violations.
   [INFO RSZ-0038] Inserted 196 buffers in 106 nets.
   clock: delaynet_0_fabric_clk at 120.4 ps of slew, not cut (driven by a port or a gate, or one load)
   clock: clknet_1_0_0_fabric_clk_regs at 139.4 ps of slew cut in two (8 loads)
   clock: clknet_1_1_0_fabric_clk at 121.5 ps of slew cut in two (4 loads)
   clock: net48100 at 124.8 ps of slew cut in two (2 loads)
   clock: clknet_0_fabric_clk from clkbuf_0_fabric_clk reaches 152.5 um, 1 of 4 loads beyond 130.0 um
   clock: clkbuf_0_fabric_clk_reach repeats 1 loads of clknet_0_fabric_clk at (79.2, 108.8) um
   clock: clknet_0_fabric_clk from clkbuf_0_fabric_clk reaches 76.2 um, 0 of 4 loads beyond 130.0 um
   clock: slow clock nets cut in 2 rounds
   clock: core_clk round 0, sinks 315.6 to 432.0 ps (mean of SS late and FF early), 3 inputs under 352.0 ps take buffers of 30.0 ps

The cut of ``clknet_1_1_0_fabric_clk`` put its copy at the centre of its half, 152.5 um from the west pin, R34's case
again; the root net took a repeater halfway, and both its parts reach 76.2 um.

The second start (at ``b2a61dc``) repeated the first start's figures line for line and went past the raise:

.. code-block:: text

   clock: core_clk round 0, sinks 315.6 to 432.0 ps (mean of SS late and FF early), 3 inputs under 352.0 ps take buffers of 30.0 ps
   clock: core_clk round 1, sinks 331.0 to 424.2 ps (mean of SS late and FF early), 1 inputs under 344.2 ps take buffers of 30.8 ps
   clock: core_clk, 4 delay buffers added to raise early branches
   clock: fabric_clk round 0, sinks 135.9 to 236.0 ps (mean of SS late and FF early), 3 inputs under 156.0 ps take buffers of 30.0 ps
   clock: fabric_clk, 4 delay buffers added to raise early branches
   core_clk    247.10 to 540.54 ps  (earliest sink at FF, latest at SS, global-routing parasitics; R34: 234.8 to 505.1)
   fabric_clk  109.13 to 294.24 ps  (R34: 102.7 to 282.0)
   Error: global_route.tcl, 150 can't read "gr": no such variable
   run time 5234.04 s

It stopped after the raise, on the next command of its script. The cause was the working tree, not the tool: the
stage's script, ``flow/scripts/global_route.tcl``, was changed in the working tree at 06:04 (the clock nets'
dont-touch of ``d8688e7``, below), and the stage, which was still reading the script as it ran, stopped at 06:05 on
a fragment of the changed file. No variable ``gr`` appears in the flow's scripts or in any of the tool's procedures.
A rerun of the same stage at ``b2a61dc`` in a clone of its own, on a copy of R37's tree database at the same twelve
threads (with the script sourced under a catch that prints the stack), repeated R37's lines through the raise and
went on through the hold cells without error, and was stopped after them:

.. code-block:: text

   clock: core_clk round 1, sinks 331.0 to 424.2 ps (mean of SS late and FF early), 1 inputs under 344.2 ps take buffers of 30.8 ps
   clock: core_clk, 4 delay buffers added to raise early branches
   hold: 7067 delay cells added; 0 endpoints still under 15 ps, 0 of them left for lack of setup slack

Runs since then start from a clone of their commit (R38 below), so that the working tree can change while they run.

Core clock tree
===============

The latest core sink on the global routes, 540.5 ps at SS, is 35.4 ps later than R34's at the same stage. The
clock-tree stage's repairs had put three RVT buffers on the core clock's level-1 net ``clknet_1_1_0_core_clk``, each
in front of one load (a probe of the stage's database):

.. code-block:: text

   rebuffer48099 BUFx2_ASAP7_75t_R  (124.6, 107.3) to clkload0
   rebuffer48100 BUFx6f_ASAP7_75t_R (125.0, 108.7) to delaybuf_58_core_clk, head of the branch to the latest core sink
   rebuffer48101 BUFx3_ASAP7_75t_R  (183.3, 109.2) to clkbuf_leaf_18_core_clk

The tree builder's report before the repairs has ``clkbuf_1_1_0_core_clk`` driving ``delaybuf_58_core_clk``
directly. On the global routes the net behind ``rebuffer48100`` read 124.8 ps of slew and was cut in two. So the
core tree grew a level on its latest branch through the repairs, not through the repeaters, which the core tree
did not take. ``d8688e7`` sets the clock nets dont-touch around every repair of the clock-tree and
global-routing stages (``clock_nets_dont_touch``, ``flow/scripts/clock.tcl``) and releases them after, since ODB
refuses to connect a pin to a dont-touch net, which the cuts and raises do.

Run R38
=======

Run R38 took R37's stitched database (the build folder's floorplan, placement and stitch stages, copied, whose
stamps match) into a clone of ``d8688e7`` and runs ``make views FLOW_THREADS=12 FLOW_ROUTE_THREADS=12`` from the
clock-tree stage. Its clock-tree stage, with the clock nets out of repair:

.. code-block:: text

   clock: 3090 clock nets kept out of repair
   cts          run time 1175.42 s   utilization 52.89%, 159,744   core  -26.0 ps on 4, hold +5.1 ps
   core_clk     230.53 to 491.06 ps  (R37: 205.41 to 509.05)
   fabric_clk   118.75 to 254.61 ps  (R37: the same)

Its global-routing stage ran on without a stop (run time 5242.49 s):

.. code-block:: text

   [INFO RSZ-0034] Found 167 slew violations.
   [INFO RSZ-0038] Inserted 195 buffers in 102 nets.
   clock: delaynet_56_core_clk at 143.8 ps of slew cut in two (5 loads)
   clock: delaynet_58_core_clk at 162.0 ps of slew cut in two (3 loads)
   clock: clknet_3_7_0_core_clk_regs at 147.6 ps of slew cut in two (11 loads)
   clock: clknet_3_2_0_core_clk_regs at 121.9 ps of slew cut in two (8 loads)
   clock: clknet_1_0_0_fabric_clk at 153.2 ps of slew cut in two (6 loads)
   clock: clknet_1_1_0_fabric_clk at 127.2 ps of slew cut in two (4 loads)
   clock: clknet_0_fabric_clk from clkbuf_0_fabric_clk reaches 152.5 um, 1 of 4 loads beyond 130.0 um
   clock: clkbuf_0_fabric_clk_reach repeats 1 loads of clknet_0_fabric_clk at (79.2, 108.8) um
   clock: delaynet_0_fabric_clk at 125.0 ps of slew, not cut (driven by a port or a gate, or one load)
   clock: slow clock nets cut in 1 rounds
   clock: core_clk round 0, sinks 335.9 to 412.6 ps (mean of SS late and FF early), 0 inputs under 332.6 ps take buffers of 30.0 ps
   clock: fabric_clk, 3 delay buffers added to raise early branches
   hold: 7324 delay cells added; 56 endpoints still under 15 ps, 0 of them left for lack of setup slack
   stage global_route: utilization 53.95%, 167,282 cells, no overflow (30.71% of the M2 to M7 resources)
   setup core_clk +30.0 ps, fabric_clk +215.5 ps; hold core_clk -0.2 ps on 1, fabric_clk +15.0 ps
   core_clk    236.92 to 526.95 ps  (earliest sink at FF, latest at SS, global-routing parasitics; R34: 234.8 to 505.1)
   fabric_clk  110.46 to 291.48 ps  (R34: 102.7 to 282.0)

The fabric root net took its repeater as in R37. The latest core sink is 21.9 ps later than R34's at this stage,
so the core clock's insertion at SS is not likely to come under R27's 484.6 ps once extracted (R34: 505.1 ps here,
484.9 ps extracted). Its path, read on R38's global-routing database with placement parasitics at SS (a probe):

.. code-block:: text

   core_clk latest sink u_ingest.entry_mb\[256\]$_DFF_P_/CLK at 515.2 ps
     clkbuf_0_core_clk              BUFx24   ( 129.8,    2.3)  cell 36.4 ps  wire 24.5 ps  at  53.6 ps
     clkbuf_1_1_0_core_clk          BUFx16f  ( 124.4,  107.1)  cell 46.6 ps  wire 24.5 ps  at 124.8 ps
     delaybuf_58_core_clk_slew      BUFx24   ( 164.4,   73.0)  cell 49.0 ps  wire 12.0 ps  at 198.3 ps
     delaybuf_52_core_clk to _55    BUFx24   ( 131.1,  107.6) to (150.2, 109.8), four stages to 327.3 ps
     delaybuf_56_core_clk_slew      BUFx24   ( 144.9,  117.0)  cell 34.8 ps  wire 16.4 ps  at 366.8 ps
     clkbuf_leaf_15_core_clk        BUFx16f  (  72.4,  117.0)  cell 40.0 ps  wire  4.5 ps  at 423.2 ps
     u_ingest.g_entry[51] gate, then two BUFx24 of the entry's tree, to 514.1 ps

The tree builder's delay chain in front of the ingest entry gates' leaf runs east from the level-1 buffer
(x = 124 to 157 um) while its load, ``clkbuf_leaf_15_core_clk``, stands at x = 72 um, so the chain's last net is
long (143.8 ps of slew on the global routes) and the cut rounds cut two of its nets; each copy went to the centre of
its half, ``delaybuf_58_core_clk_slew`` 34 um south and 40 um east of the level-1 buffer, so the path now runs out
and back. In the clock-tree stage's path report of R38 (and of R37), before the cuts, the same sink was at 494.4 ps on placement
parasitics. A delay chain placed beside its load, and a cut that keeps a chain's copy on the chain's line, are the
mends that this path points to; neither is in the flow.

A probe on R38's tree database (before the cuts; a script outside the tree, placement parasitics, SS and FF) placed
each of the builder's delay chains, 27 chains of 59 buffers, evenly on the line from its driver to the mean place
of its loads, and legalized. The ingest entry branch then left the top, and the latest core sink became an SRAM
clock pin (``g_lane[1]`` byte buffer) at 491.6 ps, behind eight of the builder's delay buffers on the ungated
register tree (491.1 ps for the entry branch before). So on placement parasitics the chains' places are not what
sets the core clock's insertion: the builder's balance of the ungated tree against the gated branches is, as in the
clock-tree attempts (runs/r22_clock_tree_attempts.rst). What the places change is the growth at global routing:
in R38 the entry branch went from 491.1 ps on the tree database to 515.2 ps on the global-routing database, both on
placement parasitics, 35.6 ps of it at the chain's head (the output of ``delaybuf_58_core_clk`` at 162.7 ps, of
its cut copy ``delaybuf_58_core_clk_slew`` at 198.3 ps).

A second probe on the same tree database counted, for each core sink, the tree builder's and the raise's delay
buffers on its path (late arrival at SS, placement parasitics):

.. code-block:: text

   delay buffers  0:   1280 sinks, arrival 424.2 to 438.1 ps
   delay buffers  1:   6761 sinks, arrival 421.0 to 468.5 ps
   delay buffers  2:   7405 sinks, arrival 425.4 to 471.3 ps
   delay buffers  3:   4089 sinks, arrival 430.0 to 467.3 ps
   delay buffers  4:   2235 sinks, arrival 443.3 to 460.8 ps
   delay buffers  6:   1097 sinks, arrival 425.3 to 491.1 ps
   delay buffers  7:    440 sinks, arrival 419.3 to 442.1 ps
   delay buffers  8:   1715 sinks, arrival 446.1 to 490.8 ps

The latest sink with no delay buffer on its path arrives at 438.1 ps; the latest sinks of all, near 491 ps, sit
behind six or eight delay buffers shared with sinks that arrive 45 to 66 ps earlier, and the trim
(``trim_delay_buffers``) keeps a delay buffer whenever removing it would bring a sink behind it within 10 ps of
the clock's earliest sink.
Delay taken off those chains and put on their early sub-branches instead would lower the core clock's insertion
without making any sink earlier; the flow has no such step. The plain form of it does not work: a third probe
on R38's stitched database built the trees as the clock-tree stage does, removed all 68 of the builder's delay
buffers left after the trim and let the raise of early branches rebalance (152 ``BUFx4`` delay buffers in five
rounds). The latest core sink went from 494.4 ps to 527.9 ps at SS and the fabric clock's from 255.0 ps to 288.1 ps
(placement parasitics), since the delay buffers also repeat long wires: with them gone, their drivers drive those
wires alone.

Detailed routing of R38 started at 07:53 and had not ended when this was written.
