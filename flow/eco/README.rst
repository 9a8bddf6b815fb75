Revision B ECO
==============

Revision B tightens two limits of revision A: hold uncertainty from 5 to
10 ps (30 to 35 ps between ``clk`` and ``axi_clk``) and data transition from
160 to 120 ps. ``make revb`` makes it from revision A's routed database of each
level, A's files staying as they are. Its constraints are
``eco/revb_constraints.patch`` applied to a copy of ``constraints/`` in
``build/eco/constraints/``, and its sign-off configurations are
``signoff/pte_lane_b.toml`` and ``signoff/pte_top_b.toml`` with limits files of
their own.

ECO flow
--------

``flow/eco/revb.py`` runs the ECO of one level in rounds, each from revision
A's database (``flow/pte_lane/revb.tcl``, ``flow/pte_top/revb.tcl``):

#. The open timer that sign-off uses lists every pin over 97% of 120 ps at SS
   and at FF, with its net's driver (``slew_check.tcl``). The layout tool
   reads the transition behind a resistive wire lower than sign-off does, so
   these targets come from sign-off's timer (see ``tools/README.rst``).
#. The ECO reads revision A's database under B's constraints, extracts the
   routes and reads them back at both corners. The clock network is set
   dont_touch, because the clock tree is frozen.
#. Slew first: each target's driver is replaced by the smallest cell of its
   kind and threshold voltage with at least twice the drive (a delay cell by a
   buffer), once for every round that names it; a driver that is already the
   strongest gets a buffer in front of its far loads. The tool's own
   ``repair_design`` follows.
#. Hold at SS and FF under B's constraints, to the flat-to-block gap (9 ps)
   and the allowance for sign-off's extraction (1 ps in the lane, 2 ps at
   the top) of the budgets chapter (Hold targets), with the platform's delay
   cells. The repair runs only where an endpoint misses the target and pads
   only the endpoints that miss it, with revision A's cells locked. Left to
   its defaults it also pads endpoints that meet the target and moves and
   resizes A's cells to make room (see the runs folder, ECO hold trial).
#. Revision A's cells are locked while the placement is legalized, so only
   added and resized cells move. The touched nets are routed again inside an
   incremental global route and a detailed route that keeps the other wires.
   Fill is placed again, the routes are extracted, and the change list
   ``eco_changes.txt`` records every instance added, resized or moved with its
   class.
#. The timer checks the result again; a round with pins left over starts
   again from revision A with all targets so far, at most four rounds.
#. The ECO fails when the last round leaves a hold endpoint under the target
   at either corner, because a further round would repeat the same repair, or
   when it changed more than 3% of revision A's instances (``--cap``), each
   instance counted once.

In runs 18 and 19 (the runs folder, Revision B) one round was enough at each
level: 3 drivers resized in the lane and 10 at the top, and both levels
signed off under B's limits. The lane's views of revision B are written from
the ECO's result with B's constraints, and the rule stops when its abstract differs from revision A's,
because the top's lane placements rest on it. The top's ECO then reads lane
B's views.

ECO report
----------

The ECO report sets revision B of one level beside revision A, on whose
routed database it was made. It reads the sign-off report of each revision,
the change list of the ECO, B's layout metrics and, at the top, B's flat
timing. It prints one table in which every figure stands beside its limit
with pass or FAIL, writes the same table to an .rst file, and ends with
``eco report LEVEL pass`` or ``eco report LEVEL FAIL``::

   python3 flow/eco/eco_report.py --level top --a-report A/report.json --b-report B/report.json \
     --changes changes.txt --metrics top_slvt.log --metrics top_hold.log \
     --flat SS/flat.log --flat FF/flat.log --out report.rst

``--metrics`` and ``--flat`` can be given more than once. ``--flat`` is
needed at the top and optional for the lane. The limits are those of the
specification's Budgets chapter (Targets), and only the data transition
differs between the revisions.

=========================== ============================================================ ========== ===========
Figure                      Source                                                       Limit, A   Limit, B
=========================== ============================================================ ========== ===========
change counts               change list, by kind (added, resized, moved) and by class    n/a        none
changed share               instances added, resized or moved over ``instances_a``       n/a        at most 3%
hold WNS at SS and at FF    ``figures.hold_slack_MODE_CORNER_ns``, worst over the modes  at least 0 at least 0
                            that the slack check names
setup WNS at SS             ``figures.setup_slack_MODE_SS_ns``, worst over the modes     at least 0 at least 0
data transition             ``slew/MODE/CORNER`` items of the electrical check, worst    160 ps     120 ps
                            over every mode and corner
clock transition            ``figures.clock_slew_ps``, the worst clock pin at TT         100 ps     100 ps
SLVT share                  metric line ``slvt_share_pct``                               n/a        at most 28%
hold buffer area            metric line ``hold_buffer_area_pct``                         n/a        under 8%
flat setup and hold WNS     flat timing lines ``setup_wns_ps`` and ``hold_wns_ps`` at    n/a        at least 0
                            SS and at FF
=========================== ============================================================ ========== ===========

Revision A's column holds only the figures of A's sign-off report, because
the metrics and flat timing are read for B alone. An instance that is both
resized and moved counts once in the changed share.

The change list holds one line per change, with fields separated by single
spaces. Lines that start with ``#`` are comments.

=================================================================== =========================================
Line                                                                Meaning
=================================================================== =========================================
``instances_a N``                                                   A's instances at this level, standard
                                                                    cells and macros, taps and fill left out
``added NAME MASTER CLASS``                                         a new instance
``resized NAME OLD_MASTER NEW_MASTER CLASS``                        a master swapped in place
``moved NAME OLD_X_UM OLD_Y_UM NEW_X_UM NEW_Y_UM CLASS``            an instance placed elsewhere
=================================================================== =========================================

``CLASS`` is ``slew``, ``hold`` or ``setup``. ``instances_a`` must appear
exactly once. A list that holds only ``instances_a`` is valid and means the
ECO changed nothing. An added instance cannot also be resized or moved,
because it is not one of A's.

The report fails on a missing or unreadable input, on a sign-off report
without a needed field or for another design, on a change list, metric or
flat timing line that cannot be parsed, on a missing or repeated
``instances_a``, on a missing SLVT or hold buffer metric line, and on a
sign-off verdict other than PASS. The table is printed in every case, and a
figure that could not be read shows as ``not read``, never as a number.

Each item of the electrical check names the pin of least slack, not the
pin of highest transition. Where that pin is a clock pin, held to 100 ps,
the worst data transition cannot be read from the item and the report
fails. Sign-off measures clock pin transition at TT only, at the registers.
Its electrical check holds the pins of a propagated clock tree to the data
limit, not to the constraints' 100 ps clock path limit (see the record Clock
net transitions of release 1.0), so at SS and FF the clock nets are judged by
the Layout metrics document (Checks), whose revision B counts count the
clock nets over 100 ps and whose ``clock_net_slew_ps`` figures judge the
worst.

The report does not check that B was signed off with revision B's
constraints (10 ps of hold uncertainty and 120 ps of data transition).
That rests on B's sign-off configuration.

Its test, ``tests/eco/eco_report_test.py`` (``make test-eco-report``), runs
the report on copies of a sign-off report and on damaged copies, one fault
each, with B's copy held within 120 ps of data transition.

Frozen geometry
---------------

Revision B must leave the SRAM macros, the lanes' placements at the top and
the power grid as revision A routed them. Sign-off's frozen check judges the
clock tree, the pins and the logic but not these shapes, so a script
compares the routed DEFs of A and B at one level::

   python3 flow/eco/frozen_geometry.py --a A/6_final.def --b B/6_final.def --level lane

=========================== ===================================================================
Figure                      Compared between A and B
=========================== ===================================================================
``units``, ``die_area``     the UNITS and DIEAREA statements
``macros``                  every component whose master matches a pattern of ``--masters``
                            (by default ``fakeram_*`` and ``pte_lane``), by instance name, with
                            its master, placement status, location and orientation
``power_nets``              the names of the special nets and their use
``power_shapes``            every wire segment, via, RECT and POLYGON of the special nets
``power_via_definitions``   the DEF's definition of every via that the special nets place
=========================== ===================================================================

Shapes are compared as multisets, so the order of nets and statements,
spacing, line breaks and the direction in which a wire is written do not
count. A path is split into segments, each keyed by net, wiring status,
layer, width, shape type, style, mask and its two ends. A via is keyed by
net, status, name, orientation, shape type, mask and location, without the
layer and width of the path that carries it. DRCFILL patches belong to the
special nets and are held like the straps. A via that the DEF does not
define comes from the technology LEF and is compared by name. A macro's halo
is not compared. The connection list at the head of a special net is read
but not compared, because an ECO may add cells to it.

The script prints one line per figure (``frozen LEVEL power_shapes 59964
same``), then up to 20 lines ``frozen LEVEL difference: ...`` that name a
macro or shape found in one revision only, and ends with ``frozen LEVEL
pass`` or ``frozen LEVEL FAIL``. It exits with 1 on a difference and with 2
when an input cannot be used. That is the case for a missing or unreadable
file, a DEF without UNITS, DIEAREA, COMPONENTS or SPECIALNETS, a section
that is cut short or holds another count than its header, a line in VIAS,
COMPONENTS or SPECIALNETS that cannot be parsed, and a DEF in which no
component matches the patterns.

The DEF is read line by line and reading stops once COMPONENTS and
SPECIALNETS are done, so the regular nets are never read. A comparison of
a DEF with itself took 2.4 s for the lane (47 MB, 6 macros, 59,964 power
shapes) and 9 to 16 s for the top (142 MB, 8 lanes, 296,335 power shapes),
the longer with layout runs beside it.

The test compares a routed DEF with itself and with damaged copies, and
checks the exit status, the verdict and the line that names the fault::

   python3 tests/eco/frozen_geometry_test.py --def build/lane/6_final.def --work build/eco/tests/frozen

=============================== ============================================================= ========
Case                            Copy                                                          Expected
=============================== ============================================================= ========
``identical``                   the DEF itself                                                pass
``regular_nets_and_cell_moved`` one regular net segment and one standard cell moved by a site pass
``power_reordered``             special nets and their statements in reverse order, with      pass
                                other spacing and line breaks
``macro_moved``                 the first macro moved by 1 nm                                 FAIL
``macro_rotated``               the first macro mirrored                                      FAIL
``macro_removed``               the first macro deleted, the component count lowered          FAIL
``strap_width_changed``         one strap widened by 2 nm                                     FAIL
``via_removed``                 one power via deleted                                         FAIL
``wire_added``                  one strap added two widths beside another                     FAIL
``missing_file``                no file                                                       FAIL
``cut_before_specialnets``      the DEF cut before SPECIALNETS                                FAIL
``cut_inside_specialnets``      the DEF cut inside SPECIALNETS                                FAIL
``unparsed_special_line``       a power via's coordinate garbled                              FAIL
``unparsed_component``          a standard cell with an unknown orientation                   FAIL
``no_matching_master``          ``--masters nothing_*``                                       FAIL
=============================== ============================================================= ========

All 15 cases came out as expected on the routed lane and on two routed tops,
in 19 to 22 s for the lane and 86 to 111 s for the top with four cases at a
time. With the comparison of added shapes disabled in a copy of the script,
the test reported ``strap_width_changed`` and ``wire_added`` as unexpected.
Two routed tops built before and after the M7 straps over the lanes were
narrowed to 0.544 um differ in 49,620 power shapes, and the script fails
that pair. The revision B layouts of the ECO with its slew rounds (3 drivers
resized in the lane, 10 resized and 7 moved at the top) pass against
revision A.
