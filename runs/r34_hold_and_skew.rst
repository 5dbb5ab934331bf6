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

Detailed routing started at 16:42. Its first pass took 1.7 times as long as R33's, at the same twelve threads and
with about 11.3 cores busy (the router's CPU time over elapsed time):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 63546.     first pass, 31.0 minutes (R33: 62,978 in 18.7)
   [INFO DRT-0199]   Number of violations = 6025.      second pass, 32.6 minutes (R33: 5,793)

Still to come
=============

The rest of the detailed router's schedule, the ECO stage, the views, the sign-off run and the own checks were still
running or to come when this record was last changed. At the pace above the views would come about seven hours
after the start (an estimate), so the build and the sign-off run do not fit one working session on this machine: the global-routing stage
alone took 133 minutes, most of it in its first slew repair. Each repaired net there sends the global router through
an incremental update with a search for congested nets, so the stage's time follows the number of repairs, not the
number of nets checked; a slew repair on placement parasitics before the first global route, leaving few repairs for
the one on the global routes, is the next thing to try (not run).

Pending rows for the sign-off run: each ``rizhao_htx:*`` row must match what fails, since a row under which nothing
fails fails the run. Before the run, the ECO stage's read of hold at FF decides the slack row, the clock-latency
report's scan chain ends on the final database (``make clock-latency``) the clocks row, the detailed router's count
the routing row, and the ECO stage's count of pins over 150 ps the electrical row.
