=====================================================
R18 clean rebuild of the frozen RTL to global routing
=====================================================

R18 is a clean clone of ``dc89983`` (the frozen RTL with the flow of ``f0f2052`` and the routing reserve of
``093393f``) built with ``make global-route FLOW_ROUTE_THREADS=8`` on a new machine with an empty build folder. It is
the first run of the 60% M2 and 45% M3 reserve with the repair of the global-routing stage, and the first run of the
slew and capacitance margins, port buffers, leaf cuts and chain order from synthesis on. It stopped at global routing:
the detailed router was not started in this session.

Stage times
===========

============ ========= ============
Stage        run time  peak memory
============ ========= ============
synthesis    417 s     0.8 GB
floorplan    426 s     2.4 GB
placement    3,050 s   3.2 GB
stitching    115 s     1.6 GB
clock trees  1,841 s   4.0 GB
global route 2,033 s   5.8 GB
============ ========= ============

Figures
=======

Each stage's report (``build/flow/reports/STAGE.rpt``), at SS for setup and at FF for hold, on estimated parasitics.

============ ========== ========= =========== ======= ======= ======
Stage        core setup fabric    core hold   cells   buffers util.
============ ========== ========= =========== ======= ======= ======
placement    +57.2 ps   +317.8 ps +14.4 ps    144,451 16,175  58.67%
clock trees  +4.9 ps    +184.7 ps −7.2 (33)   159,749 31,752  63.23%
global route −25.0 (9)  +145.8 ps −59.3 (259) 159,774 31,777  63.24%
============ ========== ========= =========== ======= ======= ======

Global routing ended without overflow. M2 carries 253,018 of its 447,310 tracks (56.6%), against 430,731 with the
old 25% reserve on R16's trees (R17); the wire is 1.304 m (1.27 m in R16). No SLVT cell is placed (RVT 28,827, LVT
130,947).

Diagnosis
=========

- The reserve costs setup at global routing: core −25.0 ps on 9 endpoints after the stage's repair, against −1.2 ps on
  2 in R16 with the old reserve, from longer detours on M4 to M6 (R17 read 35 ps more before repair).
- Hold at FF on global-routing parasitics reads −59.3 ps on 259 core endpoints; R16 read −70.8 ps on 341. The stage
  does not repair hold (run R12), so this is what the detailed router would start from.
- Placement and the trees took longer than in R16 (51 and 31 minutes), on another machine of the same kind.

Next
====

The detailed router runs its first three passes over the whole die with every net ripped up in each worker, and only
from the fourth pass on does it rip up only the nets of its violations. R11 and R15 stopped after two passes, each
over an hour, so they never reached that cheaper mode. The router's single-step interface (``detailed_route -single_step_dr`` with ``step_dr``)
follows the first pass with passes limited to the violations' nets; the detailed-routing stage now uses it
(flow/README.rst, section on routing). It has been run on the flow's small ``gcd`` example only, not yet on this
database.
