Lane size and POINT_INTERVAL
============================

The first synthesis of the complete lane at the default interval of 8 gave
32,448 cells (5,528 flops, 12.3% SLVT), 25% over the lane's estimate of
26,000 cells. A quarter of the cells are the inverters that ASAP7's
``DFFHQN`` flops need on their output, and the accumulator's 29 sums of 48
bits with their product registers are the largest unit (about 11,000 cells
alone).

The lane's schedules were then made to follow the interval (the Hessian and
cross-product multipliers are ``ceil(N / POINT_INTERVAL)`` and every hold
window and start offset is computed from it) and the lane was synthesized at
each interval with the synthesis script of ``tools/`` and a copy of the
package. The lane bench passed, bit-exact against the reference model, on
all five cases and all eight lanes at every interval from 7 to 12.

======== ================== ======== ======= ====== ================ ==========
Interval Hessian / cross    Cells    Flops   SLVT   Store read to    Iteration
         multipliers                                last sum         overhead
======== ================== ======== ======= ====== ================ ==========
7        3 / 2              32,038   5,530   11.5%  52               ~95
8        3 / 2              31,887   5,530   11.7%  52               94
9        3 / 2              32,849   5,531   13.5%  52               ~93
10       3 / 1              31,058   5,420   11.9%  52               ~92
11       2 / 1              28,621   5,271   12.3%  55               94
12       2 / 1              29,286   5,271   13.5%  55               ~93
======== ================== ======== ======= ====== ================ ==========

Differences under about 1,000 cells are within the noise of synthesis (8 and
9 have the same multipliers and differ by 962). The overheads marked ``~``
are estimates from the lane's own ``done`` time; those at 8 and 11 were
measured by the testbench's workload run.

Decision
--------

POINT_INTERVAL is set to 11, the interval that brings the lane nearest
26,000 cells. A full tile then takes 5,726 cycles per iteration
(``FIGURE iteration_cycles 5726``, ``FIGURE point_interval 11``), an overhead
of 94 cycles against the limit of 104.

Not done
--------

* An interval of 6 is not supported. The projection and perspective units
  overwrite their held point fields before the next point has taken them at
  that interval. A fix was tried on a copy and passed every case at 6 and 8,
  but is not in the RTL.
* Even at 11 the lane is 10% over its estimate. Two savings were estimated
  and not built: one 16 x 16 multiplier shared by the squares and the
  gradient gains (about 800 cells), and the tilt product moved onto the
  cross-product multiplier at 11 and 12 (about 1,000 cells).
