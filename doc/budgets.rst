Budgets
=======

Targets
-------

All timing targets hold at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation, and hold is also checked at the fast corner.

======================== ====================================================
Target                   Value
======================== ====================================================
clk                      1.0 GHz
axi_clk                  500 MHz, divided from clk, synchronous
shift clock              250 MHz on both clock ports
setup uncertainty        30 ps
hold uncertainty         5 ps (revision A), 10 ps (revision B)
max transition, data     160 ps (revision A), 120 ps (revision B)
max transition, clock    100 ps
SLVT share               at most 28% of the cells of each level
hold buffers             under 8% of the cell area of each level
lane utilization         53%
channels between lanes   at most 12 um
layers                   lane M1 to M6, top M1 to M7, M8 and M9 for power
static IR drop           3% per rail: 1.0% in a lane, 2.0% at the top
======================== ====================================================

Stage budget
------------

At SS a ``clk`` stage has 1,000 ps less 30 ps of uncertainty, less the 5%
late derate, less a flop's clock-to-output and setup, which leaves about
800 ps for logic and wire. A 16 x 16 product fits in one stage and a wider
product takes two. An SRAM read leaves about 650 ps after the macro's
218 ps clock-to-output. That figure comes from the macro's typical-only
view, which sign-off derates by 10%, so every path that starts or ends at
an SRAM is an estimate until the macro has a slow-corner view.

Hold targets
------------

Revision A's flow repairs hold toward revision B's needs, so that the ECO has
little to add. Slack is measured under A's constraints, which already hold
5 ps of hold uncertainty, so B's 10 ps asks for 5 ps more. To that the
targets add the gap between hold inside a lane timed flat and alone (8.4 ps at
FF, rounded up to 9 ps), and the amount by which sign-off has read less hold
slack than the flow's last extraction. The top also keeps 3 ps for the cells
that the ECO places beside registers that hold repair has already padded.

=================================== ========= =========
Term (ps)                           lane      top
=================================== ========= =========
revision B's extra uncertainty      5         5
flat-to-block gap                   9         9
flow against sign-off extraction    1         2
kept for the ECO                    0         3
hold target                         15        19
=================================== ========= =========

The extraction terms come from the lane's run 12 (26.4 ps in the flow, 25.5 ps
at sign-off) and the top's run 15 (19.2 ps and 17.3 ps). Both levels repair to
their target at SS and FF, with the platform's delay cells (HB1 to HB4)
allowed in hold repair although the platform bars them elsewhere. The gap
and its cause are traced in the flat timing record of the runs folder.

Port budgets
------------

External delays count from the mean clock arrival at the port registers, so
the clock tree's insertion delay does not enter them. Every port is driven by
``BUFx2_ASAP7_75t_R`` and loaded with 10 fF. The minimum external delay is 0.

============== ========== ============ =============================================
Ports          Clock      Max delay    Reason
============== ========== ============ =============================================
fill_*         clk        350 ps       vision front end, abutting
point_*        clk        350 ps       vision front end, abutting
result_*       clk        500 ps       pose solver, farther away
s_axi_*        axi_clk    900 ps       system interconnect
scan_*         both       1,600 ps     tester, 40% of the shift period
============== ========== ============ =============================================

The lane's ports face the spine. Every lane input is launched by a register
in the spine and every lane output is captured by one, across at most about
60 um of spine and channel. A spine flop's clock-to-output (about 60 ps) and
two or three buffers over that distance (about 150 ps) fit in 300 ps with
margin, so the lane's port budget is 300 ps for inputs and for outputs. That
leaves the lane about 620 ps from a pin to its first register and from its
last register to a pin, which is enough for the one stage of logic allowed
there.

Throughput
----------

A full tile, 512 points in every lane, takes ``512 x POINT_INTERVAL`` cycles
of issue plus an overhead, which must be at most 104 cycles. The overhead is
the start and the pose broadcast (at most 8 cycles), the lane pipeline from
the point-store read to the accumulators (at most 60 cycles at an interval
of 8), the wait for the last lane's ``done``, and the 29-cycle drain with its
latency to ``result_data``. At an interval of 8 an iteration takes about
4,200 cycles. The latency does not depend on the data: at the chosen
interval of 10, an iteration over a full tile takes exactly 5,209 cycles
with ``result_ready`` held high, an overhead of 89 cycles. The workload run of the testbench measures it and prints
``FIGURE iteration_cycles`` and ``FIGURE point_interval``.

Power
-----

The static IR drop limit of 3% of the 0.63 V supply is shared between the
levels because their drops add: 1.0% within a lane and 2.0% at the top. IR
analysis takes 3 mW for each fakeram_256x128 and 2 mW for each
fakeram_256x64, which is 16 mW for the six macros of a lane.

1.1 GHz grade
-------------

The 1.1 GHz grade is the same RTL in the same outline, with ``clk`` at
909 ps and ``axi_clk`` at 1,818 ps, still divided from ``clk`` and
aligned with it. Scan shift stays at 4 ns. It is signed off under its own
limits: 30 ps of setup and 10 ps of hold uncertainty, 120 ps on data nets
and 100 ps on clock nets, and the port budgets of the targets above as
absolute delays. The cycle behaviour is release 1.0's, so an iteration on a
full tile takes 5,209 cycles, or 4,735 ns, against the grade's goal of
4,740 ns.

Stage budget
~~~~~~~~~~~~

Every budget above that follows from the period loses the 91 ps by which
the period shrinks. A ``clk`` stage keeps about 710 ps for logic and wire,
and an SRAM read about 560 ps after the macro. The paths between ``clk`` and
``axi_clk`` carry 55 ps of setup uncertainty, and the two trees share no
cell, so the 5% derates take about 62 ps of the 620 to 700 ps of insertion
on each side. Such a path has about 790 ps for clock-to-output, wire and
setup.

Lane port budget
~~~~~~~~~~~~~~~~

The spine's side of a lane pin is a flop, up to 60 um of wire and two or
three buffers, none of which shrinks with the period, so it keeps its
300 ps. The lane is left 909 - 300 - 30 = 579 ps from a pin to its first
register and from its last register to a pin.

The minimum delays of the lane's ports come from the top. Flat timing of
release 1.0 at 1.0 GHz measured at each lane pin the earliest arrival from
the top and the latest time to which the top's capture register needs the
data held, from the mean clock arrival at that lane's registers (see the
record Early arrivals at the lanes' pins). In the lane alone a minimum input
delay of 0 stands for an arrival 8.6 ps (FF) or 18.1 ps (SS) before that
mean, and a minimum output delay of 0 for a hold need 9.4 ps (FF) or
13.4 ps (SS) after it. Each constraint holds at both corners, so it takes
the worse one and keeps 10 ps of margin for the grade's own clock tree:

=================== ========================= ================= ======== ===========
Ports               Measured, from the mean   -min 0 stands for Margin   Minimum
=================== ========================= ================= ======== ===========
lane inputs         +14.3 ps earliest (FF)    -8.6 ps (FF)      10 ps    +12 ps
lane outputs        +52.7 ps latest (SS)      +13.4 ps (SS)     10 ps    -50 ps
=================== ========================= ================= ======== ===========

The inputs' minimum is 14.3 + 8.6 - 10 = 12.9 ps, rounded down to 12 ps. The
outputs' is -(52.7 - 13.4 + 10) = -49.3 ps, rounded out to -50 ps. The
outputs' minimum is negative because the lanes' registers are clocked ahead
of the spine's capture registers. The scan ports keep 0. Flat timing of
the grade at both corners judges every path between the levels.

Hold targets
~~~~~~~~~~~~

The grade's constraints hold its 10 ps of hold uncertainty, so no term is
kept for a later revision. The lane repairs hold to 10 ps (the 9 ps
flat-to-block gap and 1 ps of extraction difference) and the top to 11 ps
(9 ps and 2 ps).
