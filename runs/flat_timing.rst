Flat timing
===========

Sign-off times the top with the lane's views, so it leaves out the paths
inside the lanes, and it times the lane with port budgets in place of the
top. ``make flat-timing`` joins the two: at each corner, in a session of its
own, it links the top's final netlist with the lane's in all eight lane
instances, reads the top's extracted wires and the lane's under each lane
instance (``read_spef -path``), and times the whole with the top's
constraints. Both netlists and all wires are those that sign-off timed. The
port budgets count from the mean clock arrival at the top's own registers,
as in the top's sign-off. The check fails on negative setup slack at SS,
negative hold slack at either corner, a missing file, a failed link or a
loaded net left without parasitics, and ``make test-flat-timing`` shows each
of these on damaged inputs.

The same session also times the lane alone with its own constraints and
wires, and compares the worst hold slack of the paths inside one lane, flat
and alone. That gap is the margin that the hold targets of both revisions
add (see the budgets chapter, Hold targets).

The figures below come from ``make flat-timing`` on the netlists and wires of
sign-off runs 12 (lane) and 14 (top), at commit a8c04a5, and of runs 12 and
15, at commit 97545cc, four threads, about 70 s for both corners. Every
corner passes.

========================================= ========== ========== ========== ==========
Figure (ps)                               14, SS     14, FF     15, SS     15, FF
========================================= ========== ========== ========== ==========
setup WNS                                 +12.96     +228.20    +15.83     +256.04
setup TNS                                 0          0          0          0
hold WNS                                  +41.16     +17.11     +41.78     +17.11
setup, top register into a lane           +53.68     +499.11    +97.05     +523.21
setup, lane out to a top register         +344.96    +654.71    +369.73    +670.60
hold, top register into a lane            +154.67    +64.56     +140.58    +68.14
hold, lane out to a top register          +83.26     +42.64     +72.43     +34.58
hold inside one lane, flat                +48.95     +17.11     +48.92     +17.11
hold inside the lane, lane alone          +48.96     +25.52     +48.96     +25.52
gap, lane alone less flat                 0.01       8.41       0.04       8.41
setup WNS of the lane alone               +15.86     +338.51    +15.86     +338.51
========================================= ========== ========== ========== ==========

The worst setup path is inside a lane, and the worst hold path at FF is inside
lane 1. All three extraction files of a level are one extraction, so the
corners differ in their libraries alone. The worst paths of each group are in
the run's ``build/flat/SS`` and ``build/flat/FF`` folders.

The 8.4 ps hold gap
-------------------

The gap of runs 12 and 15 was traced in sessions that load the same netlists,
wires and constraints as ``make flat-timing`` (FF, commit 3e32acd), with the
worst hold paths between each lane's own registers listed lane by lane:

================================ ============ ============ ============ =========
Endpoint (lanes 0, 2 to 7 alike)  lane alone   lane 0       lane 1       lane 2
================================ ============ ============ ============ =========
``...tilt_mult...result[43]/D``   +34.43       +34.43       **+17.11**   +34.43
``u_residual.pr[3]/SI``           +25.52       +25.52       +25.52       +25.52
``u_jacobian.iz_hold[11]/SI``     +25.61       +25.61       +25.61       +25.61
================================ ============ ============ ============ =========

Every path inside a lane has the same slack flat and alone, to 0.01 ps, with
one exception. The tree that the top builds in front of a lane's clock pin is
common to launch and capture, and clock reconvergence pessimism removal takes
it out (37.8 ps flat against 9.8 ps alone on the path below), while the
branches inside the lane keep the same delays and transitions. The exception
is one endpoint in lane 1, ``result[43]`` of the tilt multiplier, fed by the
full adder ``_39770_`` from ``low_reg[36]``. There the timer's stored delay of
the adder's A to SN arc is -7.40 ps, against +8.75 ps on the same arc in the
lane alone and in the seven other lanes. Its own delay calculation of that arc
(``report_dcalc -min``) gives 9.22 ps in lane 1 as in lane 0, and the timing
graph's arc delays for lane 1 read -7.04:12.06 ps (min:max) where lane 0 reads
9.21:9.62 ps. The figure does not move with the thread count, the order in
which the lanes' wires are read, leaving out the top's wires, or the lane
identifiers' constants. It is therefore a fault of the timer's flat session on
one arc, not a property of the clock at the lane's pin, and no constraint of
the lane can describe it. The worst real gap is 0.00 ps.

The hold targets still carry it (see the budgets chapter, Hold targets),
because the flat check that judges revision B reports it and its cause lies
outside the design. The sessions that traced it are not part of the
repository; they added ``report_edges`` and ``report_dcalc`` to the flat
session.

Runs 16 and 17
--------------

The sign-off of record (:doc:`record`) ran ``make flat-timing`` as one of its
steps, on the netlists and wires of runs 16 and 17, four threads, 54 s. The
lane was then repaired to 15 ps of hold and the top's clock tree routed on M6
and M7.

========================================= ========== ========== ========== ==========
Figure (ps)                               15, SS     15, FF     17, SS     17, FF
========================================= ========== ========== ========== ==========
setup WNS                                 +15.83     +256.04    +20.24     +242.30
hold WNS                                  +41.78     +17.11     +35.42     +15.39
setup, top register into a lane           +97.05     +523.21    +88.20     +515.91
setup, lane out to a top register         +369.73    +670.60    +378.12    +668.90
hold, top register into a lane            +140.58    +68.14     +148.30    +72.29
hold, lane out to a top register          +72.43     +34.58     +71.04     +37.46
hold inside one lane, flat                +48.92     +17.11     +35.42     +16.92
hold inside the lane, lane alone          +48.96     +25.52     +35.42     +16.92
gap, lane alone less flat                 0.04       8.41       0.00       0.00
========================================= ========== ========== ========== ==========

The gap is nil in the new layout at both corners: the worst path inside a
lane is the same path flat and alone, and no arc reads short as in runs 12
and 15. The hold targets keep the 9 ps term, because the fault of the flat
session that made it can come back on another arc, and its cause was not
found.
