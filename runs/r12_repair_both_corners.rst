=====================================================
R12 repair after the trees at SS and FF together
=====================================================

R09's stitched database (commit ``524df4c`` RTL) was taken through the clock-tree stage and into global routing with
the stage scripts and settings of commit ``a3b07cb``: SS and FF Liberty loaded together, hold repaired first with a
10 ps margin, then setup in ten passes over every failing endpoint, and repair again on the global-routing
parasitics. Four threads.

What the tools said
===================

.. code-block:: text

   clock: 38 delay buffers removed
   [INFO RSZ-0046] Found 14221 endpoints with hold violations.
       final |     188 |   13485 |            0 |    +5.3% | -41.194 | -1354.446 | u_pass_table.read_issued[3]$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0094] Found 24 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 24 out of 24 (100.00%) violating endpoints...
   run time 2929.64 s and peak memory 3802840 kB

Global routing closed without overflow. Its hold repair found 1,444 endpoints and had not finished its first pass
after 45 minutes, since every buffer it adds is routed again before the next is judged; the run was stopped there.

Result
======

The clock-tree stage report against R09's, both at the end of that stage:

=================== ============ ============
Figure              R09 cts      R12 cts
=================== ============ ============
cells               155,302      158,787
utilization         62.1%        62.8%
setup, core_clk     −41 ps       +4.0 ps
failing, core_clk   8            0
setup, fabric_clk   +327 ps      +108 ps
hold, core_clk      −29 ps (SS)  −82 ps (FF), 418 endpoints
hold, fabric_clk    +25 ps (SS)  −18 ps (FF), 2 endpoints
=================== ============ ============

Diagnosis
=========

With hold judged at FF, 14,221 endpoints were short of the 10 ps margin, and 13,485 buffers (5.3% of area) left the
worst, a scan input, at −41 ps. Setup repair after them then met the core clock with nine resizes and four buffers,
but took some hold paths back down to −82 ps. Counted on the clock-tree database, the chains of the 13,484 hold
buffers end on 11,558 scan inputs, 288 data inputs and 2,085 other pins. The hold repair is therefore mostly the
price of scan chains stitched by location before the tree is built: neighbours in a chain sit on different leaves of
a core tree whose skew is 99 ps at SS (run R09). A chain that follows the tree's leaves, each flop clocked no later
than the one before it, should need far fewer of them.

Outcome
=======

The order of repair is kept: setup is met after the trees for the first time. Hold repair on the global-routing
parasitics is too slow at this count, so from commit ``1fe1e5c`` that stage repairs slew and setup only. The hold misses
at FF wait for a better balanced core tree and a chain order that follows the tree's leaves, which are the next flow
tasks, and for a repair after detailed routing, which the flow does not have yet.
