==========================================
R03 test command on a clean clone
==========================================

The test command of CI (``bash .ci/run``, which calls ``make test``) ran on a fresh clone of commit ``b325e4a``, with
an empty home folder and its own ``build/`` folder. The RTL is that of ``25b3aaa``, with the re-pipelined lane.

Steps
=====

The verdict of each step is given below, from ``build/test_logs/*.result``.

=================== ======= ========= ========================================================================
Step                Verdict Time (s)  Figures
=================== ======= ========= ========================================================================
model tests         PASS    19        14 passed, 0 failed
OpenJPEG check      PASS    7         108 passed, 0 failed
case check          PASS    25        8 sets regenerated and equal
unit benches        FAIL    2         the control benches' Makefile did not make its build folder
signoff function    PASS    545       design 14/14, bench 16/16, mutants 27 of 30 and 16 of 20
flow to placement   PASS    1,049     synthesis, floorplan, global placement and legalization
signoff early       PASS    237       placement 2/2, exceptions 3/3, constrained 19/19, sdc 21/21
floorplan check     PASS    9         ratio 1.2500, utilization 0.526, 9 macros, 173 pins
=================== ======= ========= ========================================================================

The one failure was a fault of the clean checkout: Verilator makes its output folder but not the folders above it,
and only a clean clone lacks ``build/control``. The Makefile now makes the folder, and ``make unit`` then passed in
the same clone (control, ports, encoder and lane benches, 3 minutes 23 seconds). The lock check was not applicable
there, since the clone had no locked limits beside it. The whole command took about 22 minutes, of which the flow
branch took 21.6.

Figures
=======

The workload run gave the throughput figures below.

.. code-block:: text

   steady-state window: records 9 to 184 in order received, 513023 MQ symbols in 288021 core_clk cycles
   whole run: 591768 MQ symbols in 336921 core_clk cycles, 1756.4 per 1000 cycles, 1.39 % under the window
   FIGURE mq_symbols_per_kcycle 1781.2
   FIGURE lanes 4

That is 445.3 symbols per lane per 1,000 cycles, 1% under the goal of 450. The bench runs took 53 s in all, over the
40 s aimed at, and the mutant survivors were the three over all modules and four in control logic that
``tb/README.rst`` lists.

Synthesis gave 117,099 cells (14,420 um\ :sup:`2`) with 23,886 flops. Each lane is now about 20,500 cells and the
encoder 22,400. Before placement (ideal clocks, no wires) the core clock met with +71.3 ps and the fabric clock with
+137.7 ps, where R01 had −700 ps in the lanes. The quick placement of CI is wirelength-driven and unrepaired, so its
timing (core −1,169 ps, fabric −1,060 ps) shows wire load only and is not the placed figure, which run R04 gives.
