=================================================
R24: hold ECO on the routed block, changed nets only
=================================================

Run R24 tried the ECO stage's reroute of only the changed nets on run R23's routed database (a copy of its
``detail_route.odb``; 10 router violations, hold at FF −15.1 ps on 47 endpoints on extracted parasitics). Two
sessions ran, both in a scratch folder with the flow's scripts, OpenROAD 26Q2, the extracted SPEF of R23's ECO stage:

* a probe at twelve threads with the scripts of ``6d1f8e4`` and an ECO part written for it: one round of delay cells
  in front of the endpoints under 5 ps, every old cell locked during legalisation, the changed nets' wires removed,
  incremental global routing, then the router's default schedule for two passes;
* the ECO stage of ``a9d2ffb`` (``flow/scripts/eco.tcl``) at six threads, beside other runs on the machine: one round
  under 8 ps, then the first pass and three passes that rip up only the violations' nets.

Probe: 280 delay cells
======================

.. code-block:: text

   eco2: start: 163265 nets, 161327 with wires, 161327 with guides
   hold: round 0, 280 endpoints under 5 ps of hold slack
   hold: 280 delay cells added; 14 endpoints still under 5 ps, 0 of them left for lack of setup slack
   eco2: 280 cells, 0 old cells changed, 550 nets without wires
   [INFO GRT-0009] rerouting 542 nets.
   eco2: unchanged nets: 162997 same guides, 0 different ()
   [INFO DRT-0199]   Number of violations = 624.
   [INFO DRT-0267] cpu time = 02:58:15, elapsed time = 00:15:44, memory = 33348.70 (MB), peak = 34596.91 (MB)

Incremental global routing in a new session gives new guides to the changed nets alone and keeps every other net's,
so it is not what took every net up again in run R21. The router's first pass kept the routed nets and routed the
new ones: 0 violations at 10% of the pass, 234 at 30%, 624 at its end, in 15.7 minutes at twelve threads and 34.6 GB.
The probe was stopped in the second pass; it wrote no database.

ECO stage: 774 delay cells
==========================

.. code-block:: text

   hold: round 0, 774 endpoints under 8 ps of hold slack
   hold: 774 delay cells added; 57 endpoints still under 8 ps, 0 of them left for lack of setup slack
   eco: 774 delay cells, 0 cells that were there before changed, 1511 nets routed again
   [INFO GRT-0009] rerouting 1489 nets.
       Completing 20% with 0 violations.
       Completing 30% with 941408 violations.
       Completing 100% with 64173 violations.
   [INFO DRT-0199]   Number of violations = 102866.
   [INFO DRT-0267] cpu time = 08:57:22, elapsed time = 01:30:34, memory = 31464.56 (MB), peak = 33308.76 (MB)
   [ERROR DRT-0255] Maze Route cannot find path of net net26847 in worker of routeBox ( 59850 71250 ) ( 62700 74100 ).
   Error: eco.tcl, 116 DRT-0255

With 774 cells the first pass went from no violation at 20% to 941,408 at 30%, ended at 102,866 after 90 minutes at
six threads, and the second step stopped on DRT-0255. This is the same collapse as R21's separate session with
3,507 cells (2,166,835 violations at 40%). Its cause was not found in this run: the guides of unchanged nets stay as
they were (probe), and the collapse starts in one part of the die between 20% and 30% of the pass, which points at
the first pass's rip-up of every net in a worker that holds new cells, not at the global routing. The placement of
the delay cells in front of SRAM inputs at the macro's centre (corrected in ``hold.tcl`` since) may play a part;
that was not isolated either.

What changed
============

* ``flow/scripts/eco.tcl`` (``98a530f``): the stage inserts the cells in one round on extracted parasitics and
  routes only the changed nets, as in the probe. Above 400 cells it does not route them, and where the router stops
  or leaves more than 50 violations it keeps the routed block; either way the reason goes into the stage's report
  and the sign-off's slack check judges the hold. The 400 is set between the probe's 280 (routed) and R24's 774
  (collapsed); it is a guard read from two runs, not a derived limit.
* The global-routing stage now takes hold to a 10 ps margin on its parasitics (R23: 5 ps), so that fewer endpoints
  are left to this stage.

Not done: a pass schedule for the ECO whose first pass rips up only the new nets' neighbourhood, and a probe of the
same 774 cells with the delay cells beside the SRAM pins.
