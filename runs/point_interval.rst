Lane size and POINT_INTERVAL
============================

The first synthesis of the complete lane at the default interval of 8 gave
32,448 cells (5,528 flops, 12.3% SLVT), and 32,587 cells at commit 105499b,
25% over the lane's estimate of 26,000 cells. A quarter of the cells are the inverters that ASAP7's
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

POINT_INTERVAL was first set to 11, the interval that brought the lane
nearest 26,000 cells, which gave 5,726 cycles per iteration.

Second synthesis
----------------

The lane's area was then cut without changing its function: the multiplier
pools' and the front end's registers are clock-gated instead of held by a
multiplexer, the squares and the gradient gains share one multiplier, the
depth product moves onto the cross-product multiplier from an interval of 11,
the projection accumulates its row sums in place, and the weighted terms load
straight from their multiplier. The front end also takes its point fields
early, so the lane is now bit-exact at every interval from 6 to 12 (lane
bench, five cases, eight lanes). The lane was synthesized again at each
interval (``make synth-lane`` with a copy of the package, commit 5180b33):

======== ======== ======= ======
Interval Cells    Flops   SLVT
======== ======== ======= ======
8        27,803   5,166   16.1%
9        27,603   5,104   13.9%
10       25,973   4,993   13.3%
11       23,154   4,701   12.3%
12       23,059   4,701   12.1%
======== ======== ======= ======

POINT_INTERVAL is now 10, which brings the lane nearest 26,000 cells. A full
tile takes 5,209 cycles per iteration (``FIGURE iteration_cycles 5209``,
``FIGURE point_interval 10``), an overhead of 89 cycles against the limit of
104.

Not done
--------

* Two small savings were estimated and not built: point fields (``iref``,
  ``pw``) copied through about seven registers where four would do, and the
  gradient multiplier's operand registers (together about 180 cells).
* Counts move by up to about 500 cells between synthesis runs of unchanged
  units, so differences of that size are not meaningful.
