==============================================
R25: clean clone with the closure fixes
==============================================

Run R25 is a clean clone of the repository with an empty build folder, at twelve threads for every stage
(``FLOW_THREADS=12 FLOW_ROUTE_THREADS=12``, ``SIGNOFF_CORES=12``, ``SIGNOFF_FLAGS=--record``). It was started while
the later stages' scripts were still being changed, so it ran in three steps in the same clone and build folder:

1. ``make stitch`` at ``6d1f8e4``: setup, synthesis, floorplan, placement and scan stitching.
2. ``make signoff`` at ``019d171``: the clock-tree stage, then global routing, which stopped on EST-0104 (the
   resizer found the parasitics inconsistent after the slow clock nets had been cut in an incremental route).
3. ``make signoff`` at ``e413a87``, the clone moved to ``98a530f`` during global routing (only the ECO stage's
   script differs, which no stage before it reads): global routing onward.

Every input of the stages in step 1 (``flow/settings.tcl``, the constraints, ``load.tcl``, ``report.tcl``, their own
scripts, the RTL and the tool versions) is the same at all three commits, so make kept their databases: their stamps
did not change. The run is therefore not one invocation of ``make signoff`` at one commit, but each stage ran once,
from the committed files named above. Other runs shared the machine during steps 1 and 2 (run R24's ECO at six
threads, a test of the clock-tree and global-routing stages at six), so the times of those steps are longer than
the stages alone would take.

Stage times
===========

.. code-block:: text

   synth run time 187.49 s and peak memory 776528 kB
   floorplan run time 206.00 s and peak memory 2683832 kB
   place run time 3297.08 s and peak memory 3577380 kB
   stitch run time 45.95 s and peak memory 1523436 kB
   cts run time 804.23 s and peak memory 3921264 kB

Placement and clock trees
=========================

Placement: utilization 48.13%, 145,203 cells, setup on the core clock +64.6 ps at SS, fabric +363.3 ps (R21:
+76.0 ps). After stitching the core clock has +50.0 ps.

The clock-tree stage with the scripts of ``019d171``:

.. code-block:: text

   clock: clknet_leaf_5_fabric_clk_regs cut into 2 parts (31 sinks)
   clock: clknet_leaf_8_fabric_clk_regs cut into 5 parts (9 sinks)
   clock: 5 leaf buffers added
   clock: g_lane\[1\].u_lane.u_byte_buffer.u_byte_ram.u_macro on clkbuf_leaf_27_core_clk_regs_sram3, a copy of
          the leaf buffer of clknet_leaf_27_core_clk_regs, whose driver is 22.5 um away
   clock: 16 delay buffers removed
   stage            cts
   utilization_pct  52.86
   setup core_clk                 wns      -2.2 ps  tns        -2.2 ps  failing 1
   hold  core_clk                 wns     -16.4 ps  tns       -69.1 ps  failing 11

The leaf cut now leaves upper tree nets alone (R23 also cut ``clknet_1_1_0_fabric_clk``, which drives clock gates
and delay buffers), and each of the nine SRAM clock pins hangs on a copy of its nearest register leaf buffer. The
stage's latency report (placement parasitics, SS and FF loaded together, so not the own check's figure) gives the
core clock 229.0 ps to 522.2 ps rising.

Global routing
==============

.. code-block:: text

   [INFO RSZ-0034] Found 133 slew violations.
   [INFO RSZ-0038] Inserted 150 buffers in 85 nets.
   [INFO RSZ-0094] Found 315 endpoints with setup violations.
       final |  0 | 130 | 2 | 0 | 4 | +0.0% | 30.510 | ...
   hold: 1784 delay cells added; 0 endpoints still under 10 ps, 0 of them left for lack of setup slack
   [INFO RSZ-0094] Found 39 endpoints with setup violations.
       final |  0 |  13 | 1 | 0 | 3 | +0.0% | 30.156 | ...
   clock: clknet_1_1_0_fabric_clk_regs at 220.7 ps of slew cut in two (10 loads)
   clock: 10 clock buffers added for slew over 120 ps
   stage            global_route
   utilization_pct  53.15
   setup core_clk                 wns     -21.1 ps  tns       -33.8 ps  failing 2
   hold  core_clk                 wns     -34.0 ps  tns     -5200.6 ps  failing 739
   hold  fabric_clk               wns     -66.4 ps  tns     -4753.2 ps  failing 114
   run time 2240.38 s and peak memory 6016336 kB

No overflow (29.59% of the M2 to M7 resources at the first route). The repair with margins and the setup margin did
what they were for: setup repaired to +30.5 ps over the margin, and again to +30.2 ps with the delay cells in. The
delay cells (1,784) left no endpoint under 10 ps. Then the cut of the slow clock nets, which comes last because the
resizer stopped on EST-0104 after it, undid the hold: the copies speed the clock to half of each cut net's loads, and
the stage ended at −34.0 ps on 739 core endpoints and −66.4 ps on 114 fabric endpoints. **The cut must come before the
delay cells**; that needs a way past EST-0104: a probe on R21's trees found that an estimate from placement ahead of the
global-routing one lets ``repair_design`` start after the cut, and ``67ffa3e`` moves the cut ahead of the repairs
with it (not yet run through the chain). The repair with margins made the stage slow: 37 minutes against R23's 18.

Detailed routing, ECO and sign-off
==================================

.. code-block:: text

   stage            detail_route
   setup core_clk                 wns      26.8 ps  tns         0.0 ps  failing 0
   hold  core_clk                 wns     -32.8 ps  tns       -92.8 ps  failing 9
   drc_violations   14
   run time 3772.67 s and peak memory 25414024 kB
   stage            eco_routed                     (extracted, SS and FF)
   setup core_clk                 wns      -4.0 ps  tns        -4.0 ps  failing 1
   hold  core_clk                 wns     -48.6 ps  tns     -4891.2 ps  failing 736
   hold  fabric_clk               wns     -58.1 ps  tns     -3588.3 ps  failing 114
   hold: 1717 delay cells added; 498 endpoints still under 8 ps, 0 of them left for lack of setup slack
   eco: routed block kept: 1717 delay cells needed, more than 400
   run time 287.64 s

Detailed routing converged in 63 minutes (R23: 79) to 14 violations: eight M3 spacings and one M3 short against the
power via stacks as before, three M2 end-of-line keep-outs, one M2 end-of-line spacing, one M1 spacing. On the
extracted block setup misses by 4.0 ps on one endpoint (R23: −46.2 ps on four), so the setup margin works. Hold is
far worse than R23's (−15.1 ps on 47) for the reason above, and the ECO stage, needing 1,717 cells, kept the routed
block as its guard says.

The sign-off run (``make signoff``) ended ``SIGNOFF OPEN rizhao_htx (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical`` after 78 minutes (4,650 s to its last check, at twelve cores). Its lines:

.. code-block:: text

   PASS  lock, size, structure, bench, design, equiv, placement, coverage, rtl, gatesim, grid, mutants, crossings
   OPEN  drc          3 of 4 items passed, 1013 s
           fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances ... : 23nm' at (92.45, 172.43)
   OPEN  lvs          6 of 7 items passed, 1243 s
           fail shorts: 1 shorts: VDD to g_lane[3].u_lane._11553_

   PASS  macros, power, parasitics, corners
   OPEN  electrical   13 of 19 items passed, 2443 s
           fail slew/func/SS: 19 pins over; worst g_lane[3].u_lane._27160_/B1 0.1841 ns (at most 0.15), place25301/A 0.183 ns
           fail slew/func/TT: 2 pins over; worst clkbuf_1_0_0_fabric_clk_slew/A 0.175 ns, u_input_fifo.g_entry[3].u_gate.u_icg/CLK 0.1639 ns
   OPEN  slack        35 of 42 items passed, 2449 s
           fail setup/func/SS: -0.004033 ns, g_lane[1].u_lane.result_header[27] to ...above_sig[14]; 1 of 52569 endpoints miss
           fail hold/func/FF: -0.058082 ns, u_input_fifo.g_entry[0].entry_word[14] to ...g_entry[3].entry_word[15]/SI; 851 of 52543 endpoints miss

   PASS  ir, exceptions, constrained, sdc
   OPEN  clocks       15 of 16 items passed, 3623 s
           fail port_skew/func/SS/core_clk: 0.060375 ns (at most 0.05555), u_ingest.g_entry[60].valid_bit$_DFF_P_/CLK at 0.4103, mean 0.4707; 3 of 30 port registers over

Clocks: the clock-pin slew limit (60 ps at TT) passes, which R15 failed with 20 pins; the port registers of the core
clock spread 60.4 ps from their mean against 55.6 ps.

Electrical: 19 pins over 0.15 ns at SS against R23's 64, and 2 at TT and FF against 38; the leaf-cut copy and the
row-gate nets of R23 are gone. What is left: signal pins in lane 3 up to 184 ps at SS, and the input of a cut copy
on the fabric tree (``clkbuf_1_0_0_fabric_clk_slew``, 175 ps at TT): the cut adds a load to the parent net, whose
slew the one-pass cut does not read again. The M6 width rule no longer fails: the clock rule's kit width removed it. V1.S.2 stands with one marker in the deck's
sample, and LVS finds the one M3 short that the router left (R15: 1,147 shorts).

Stage times
-----------

Synthesis to stitching 62.3 minutes, clock trees 13.4, global routing 37.3, detailed routing 62.9, ECO 4.8, fill 2.7,
final 3.4, views about 8, sign-off 78 (4,650 s to its last check). That is 3 hours 15 minutes to the sign-off run and about
4 hours 33 minutes to the verdict, summed over the stages of the three steps (the own checks after the verdict not
counted).

Own checks
==========

.. code-block:: text

   CHECK scan_shift PASS 16 chains, 25820 of 25820 scan flops, lengths 821 to 1667, 24 flops without scan, 1731 shift cycles, 0 chains wrong
   CHECK four_state PASS 0 of 3212 sampled edges with an unknown control output, 4 of 4 packet beats accepted, 0 records out
   CHECK vt_mix PASS 0 SLVT, 0 other flavour, RVT 417486 (14002.3 um2), LVT 591350 (31867.8 um2), 9 macros apart
   CHECK slvt_gds PASS 0 SLVT or SRAM-flavour placements, 0 shapes on 97/0, 2951231 placements in rizhao_htx
   CHECK clock_tree_SS FAIL core_clk 25019 sinks insertion 587.6 ps skew 211.3 ps, fabric_clk 834 sinks insertion 305.7 ps skew 144.2 ps
   CHECK clock_tree_TT FAIL core_clk 25019 sinks insertion 446.0 ps skew 156.2 ps, fabric_clk 834 sinks insertion 254.9 ps skew 128.0 ps
   CHECK clock_tree_FF FAIL core_clk 25019 sinks insertion 372.2 ps skew 132.5 ps, fabric_clk 834 sinks insertion 227.9 ps skew 120.4 ps
   CHECK utilization PASS utilization 53.2%, outline 1.245 to 1, 161698 placed cells, 9 macros

The core clock's insertion at SS rose from R23's 550.5 ps to 587.6 ps, in line with the kit-width trunk wires (the
budget rose by 18.6 ps for the same reason); the fabric clock fell from 363.6 ps to 305.7 ps with the cut of its slow
nets. Both caps stay missed after the three attempts. Make's exit status is 2, since the sign-off and the clock-tree
checks did not pass.
