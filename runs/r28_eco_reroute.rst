=========================================================
R28: ECO on run R27's routed block, full reroute, release
=========================================================

Run R28 resumes run R27's build (``99eba9f``) at the ECO stage, with the flow of ``7b28616``: the stages up to
detailed routing are R27's, since their inputs are unchanged (``make detail-route`` ran nothing). It was run as
``make release`` at twelve threads; ``signoff run --release`` then judged the result. Release 1.0 stays cut from
run R27: R28 is worse on electrical and its GDS was stale (below).

ECO stage
=========

.. code-block:: text

   eco: 35 slew and capacitance misses on extracted parasitics; repair_design changed 145 cells
   eco: 4 signal nets in the router's residue: net39900 g_lane[3].u_lane._11606_ g_lane[0].u_lane._5736_ net21488
   eco: 0 delay cells, 145 repaired cells, 51 cells that were there before changed, 370 nets routed again
   eco: wires of 164748 nets removed; routing again from the guides
   [INFO DRT-0199]   Number of violations = 63417.      (first pass; then 6276, 1608, 572, 72, 19, 15, 15)
   [INFO DRT-0199]   Number of violations = 9.          (closing passes: 9, 7, 6, 6, 6, 6)
   eco: 6 violations left, 0 endpoints miss hold on extracted parasitics
   eco run time 5261.70 s and peak memory 31146892 kB
   setup core_clk wns 13.9 ps, hold core_clk 5.9 ps, fabric_clk 6.8 ps (extracted, after the reroute)

Two earlier tries on the same block failed and led to the stage's present form: with resized cells locked,
legalisation left 23 overlaps (DPL-0033); with the router's incremental mode on the routed wires, its first batch
of workers read 2,195,473 violations at 34 GB and rising, and was stopped by hand. The stage now removes every
signal wire of a changed block and routes it again from the guides, and ``flow/scripts/eco_run.sh`` stops a router
that reads over 300,000 violations in a batch (its test, ``tests/flow/eco_run_test.sh``, fails on R27's guard).

Diagnosis of the slew misses
============================

The 35 misses of R27 are not the cut rounds' doing: on R27's global-routing database with placement parasitics,
the worst pins read 77.8 to 113.1 ps (``g_lane[3].u_lane._26071_/B2``: 94.1 ps, extracted 184.7 ps). On eight of
the worst nets the extracted wire capacitance is 2.4 to 3.7 times the placement estimate (``_22811_``: 12.40 against
5.24 fF), while the block's setup reads better extracted than at global routing (R27: +45.1 against +30.4 ps), so
the estimate is not low in general: these nets are routed much longer than their estimate. Their routed lengths
were not measured.

Release run
===========

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/SS: 40 pins over; worst g_lane[1].u_lane._25413_/B 0.2651 ns (at most 0.15), wire55694/Y 0.2635 ns
         fail slew/func/TT: 2 pins over; worst g_lane[1].u_lane._25413_/B 0.1685 ns
   PASS  slack        42 of 42 items passed
   FAIL  routing      4 of 6 items passed (M2 end-of-line keep-outs 3 at bottom_sign[70]'s pin, as in R27;
                                           M3 spacing 3 against VDD and VSS via stacks)
   FAIL  drc, lvs     gds/wires: 1301236 wires, vias or pins of the database are missing from the GDS;
                      gds/cells: 2659 cells differ between the GDS and the database
   FAIL  record       setup_slack_ns: 0.013853, recorded as 0.044918 (within 0.0222)
   SIGNOFF FAIL rizhao_htx (not signed off): 24 passed; failed: routing, drc, lvs, electrical, record

What it shows:

- The full reroute moved the slew misses instead of removing them: 40 pins at SS (R27: 35), worst 265.1 ps
  (R27: 184.7 ps), now also 2 at TT. A repair on one routing's parasitics does not hold for the next routing of the
  same block, so a repair on extracted parasitics needs a reroute of only the changed nets, which the router has
  not given on this block (the incremental mode collapsed above).
- Routing again ends at 6 violations of the same classes as R27 (the three end-of-line keep-outs at the same pin).
- Setup is met but by 13.9 ps (R27: 45.1 ps), outside the record's tolerance.
- drc and lvs judged R27's GDS: the GDS rule depended on the DEF, which has no recipe of its own, and make did not
  rebuild it after the final stage wrote a new DEF (GDS at 06:27, DEF at 12:15). The rule now depends on the final
  database as well; that change has not yet been run.

Stage times: ECO 88 minutes (its detailed route is the stage's whole time), fill 233 s, final 254 s; the release
run ended at 13:42 after 3 hours from the start of the ECO stage.

Check of the fixes (R29)
========================

``make gds`` on the same build with the flow of ``4cf5c9b`` (slew repair and residue reroute off): the ECO stage kept
the routed block (no hold endpoint under 2 ps; 396 s), fill and final ran again, and the final stage read R27's
figures again (setup +45.1 ps on ``core_clk``, hold +29.6 ps and +31.7 ps on its placement estimate). The GDS was
rebuilt after the final database (GDS at 15:27:07, after the final stage), so the make rule's fault is fixed. The
stage's kept-block reason said that no slew miss and no router violation were there, which was wrong; it now names
them (``flow/scripts/eco.tcl``, not yet run). No sign-off run was made of R29's build.
