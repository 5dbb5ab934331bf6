=======================================================
R10 setup repair after the trees, hold at SS alone
=======================================================

R09's stitched database (commit ``524df4c`` RTL) was taken through the clock-tree stage again with the stage scripts
of commit ``c58a033`` and three settings changed in the working tree only: setup repair after the trees on (ten
passes over all failing endpoints), and repair on the global-routing parasitics on. Six threads. This was a trial;
its settings were not committed as run.

What the tools said
===================

.. code-block:: text

   clock: 36 delay buffers removed
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 10171 endpoints with hold violations.
       final |       0 |   10000 |            0 |    +4.0% | -24.246 | -68.194 | u_pass_table.read_issued[3]$_SDFF_PP0P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 10000 hold buffers.
   run time 802.93 s and peak memory 2496980 kB

Global routing then started, and was stopped during its hold repair (927 endpoints), since the diagnosis below
was already clear.

Diagnosis
=========

- Setup repair ran ahead of hold repair and found nothing to repair; the setup misses that R09 shows after the
  trees (8 endpoints, −41 ps) come from the 10,000 hold buffers placed afterwards.
- Hold is repaired at SS alone with a margin of 25 ps that stands in for FF. At SS that margin is met by 10,171
  endpoints only with a buffer each; the repair stopped at its cap of 10,000 buffers (4% of area), worst endpoint a
  scan input. Most of these endpoints are not short at SS at all: they are short against the margin.

Outcome
=======

From commit ``a3b07cb`` on (run R12), the clock-tree and global-routing stages load SS and FF together and repair
hold at both with a margin of 10 ps, then repair setup in bounded passes after it, and repair again on the
global-routing parasitics.
