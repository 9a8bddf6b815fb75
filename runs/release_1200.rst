Release 1.2
===========

Release 1.2 is the 1.0 GHz block with the top's clock tree corrected, in
revisions A and B. Release 1.0's top misses the 100 ps clock transition limit
at SS on two trunk nets of its ``clk`` tree (see the record Clock net
transitions of release 1.0). Release 1.2 keeps the RTL, the testbench, the
locked limits of ``pte_lane``, ``pte_top``, ``pte_lane_b`` and ``pte_top_b``,
release 1.0's lane, and at the top the outline, pins, lane placements,
macros, power grid, bump feed points and the placement before the tree. The
top's trees are built again from the tree stage on, with the steps of the
clocking chapter (Release 1.2 tree of the 1.0 GHz top).

Runs 39 to 42 are the release run: one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=10 SIGNOFF_PARALLEL=1`` at commit 0f5ea10, from a clean clone
with an empty ``build/`` and an empty ``HOME`` (``env -i PATH=... HOME=...``),
on the machine's 15 cores, with sign-off 1.6d, started at 19:55 UTC on
2026-12-22. Commit 0f5ea10 holds the flow, constraints, RTL and testbench
of commit 43b3de3; the commits between them change only records, the README,
``runs/signoff.csv`` and the pending list. It built both levels of revision
A from the RTL to GDS and revision B by its ECO in 355 s, then signed off the
four configurations and ran the own checks one at a time, and ended
``19 passed, 0 failed`` after 107 minutes::

    SIGNOFF PASS pte_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pte_lane_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pte_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    19 passed, 0 failed

``SIGNOFF_PARALLEL=1`` runs one step at a time. Two tops' sign-offs side by
side ran out of memory twice: in runs 35 to 38 (below) and in an attempt an
hour before this run (see Attempt of 2026-12-22). Every figure that
``--record`` wrote to ``runs/signoff.csv`` equals that of runs 35 to 38, and
every DEF equals theirs by SHA-256 (see Layouts); ``runs/signoff.csv``
after the run is byte for byte the committed one, so the figures below serve
both runs.

Release run
-----------

========================= ============ ===============================================
Step                      Duration     Verdict
========================= ============ ===============================================
layout                    355 s        both revisions to GDS
signoff-lane              570 s        ``SIGNOFF PASS pte_lane: 27 passed``
signoff-top               2,302 s      ``SIGNOFF PASS pte_top: 28 passed``
bumps-top                 2 s          pass
scan-lane, scan-top,      2, 4, 4 s    pass
scan-top-b
fourstate                 2 s          pass
flat-timing, -b           26, 26 s     pass at SS and FF
metrics-lane, -b          8, 6 s       ``0 checks failed``
metrics-top, -b           10, 10 s     ``0 checks failed``
signoff-lane-b            658 s        ``SIGNOFF PASS pte_lane_b: 28 passed``
signoff-top-b             2,392 s      ``SIGNOFF PASS pte_top_b: 29 passed``
frozen-lane, frozen-top   2, 6 s       pass
eco-report-lane           2 s          pass, 0.009% changed
eco-report-top            2 s          pass, 0.036% changed (sign-off 0.040%)
========================= ============ ===============================================

Lines of the run's logs::

    metric clock_net_slew_ps_SS top 76.3 100.0 pass
    metric clock_net_slew_ps_FF top 63.2 100.0 pass
    metric clock_pin_slew_ps_TT top 44.5 60.0 pass
    flat SS setup_wns_ps 24.44
    flat FF hold_wns_ps 16.92
    changed share, %           n/a                           0.036      at most 3   pass
    data transition, ps        125.20     at most 160 pass   114.00     at most 120 pass
    figures: ... setup_slack_ns=0.026162 hold_slack_ns=0.014352 ... eco_changed_pct=0.040463

Attempt of 2026-12-22
~~~~~~~~~~~~~~~~~~~~~

At 19:00 UTC the same ``make signoff`` ran at commit 0f5ea10 in another
clean clone, with ``SIGNOFF_JOBS=6 SIGNOFF_PARALLEL=2``, beside one DRC draw
(seed 101, four threads) and a two-thread sign-off of release 1.0's top (the
record Clock net transitions of release 1.0, Again with sign-off 1.6d). Its
layouts equal the release run's by SHA-256. Both lanes passed; at 19:43 the
kernel's out-of-memory killer stopped the sign-off of ``pte_top_b``, 756 s
in, after its sdc check (``Out of memory: Killed process ... (python3)
... anon-rss:17061844kB``), while the other top's sign-off ran beside it;
used memory had reached 43.8 GB of 47. The run was stopped, and the release
run above was started in a new clone with one step at a time. The
attempt's build served the four DRC draws below.

First release run (runs 35 to 38)
---------------------------------

Runs 35 to 38: one ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=12`` at commit 43b3de3, from a clean clone with an empty
``build/`` and an empty ``HOME``, on the machine's 15 cores, started at
14:18 UTC on 2026-12-22. It built both levels of revision A
from the RTL to GDS in 813 s, revision B by its ECO, signed off the four
configurations and ran the own checks, three side by side, with the
Makefile's thread counts.

========================= ============ ===============================================
Step                      Duration     Verdict
========================= ============ ===============================================
layout                    813 s        both revisions to GDS
signoff-lane              1,790 s      ``SIGNOFF PASS pte_lane: 27 passed``
signoff-lane-b            1,766 s      ``SIGNOFF PASS pte_lane_b: 28 passed``
signoff-top               4,882 s      ``SIGNOFF PASS pte_top: 28 passed``
signoff-top-b             1,731 s      killed (``make[1]: *** ... Killed``), see below
bumps-top                 4 s          pass
scan-lane, scan-top,      2, 6, 6 s    pass (8 and 68 chains)
scan-top-b
fourstate                 2 s          pass
frozen-lane, frozen-top   4, 16 s      pass
flat-timing, -b           62, 156 s    pass at SS and FF
metrics-lane, -b          14, 26 s     ``0 checks failed``
metrics-top, -b           20, 36 s     ``0 checks failed``
eco-report-lane           2 s          pass, 0.009% changed
eco-report-top            2 s          fail: ``B report build/signoff/pte_top_b/report.json: cannot read``
========================= ============ ===============================================

The run ended with ``17 passed, 2 failed`` after 126 minutes. Sign-off of
``pte_top_b`` ran beside ``pte_top``'s, with twelve threads each, and was
killed after 29 minutes, when the two tops' checks together filled the
machine's memory. Every check it had finished had passed (parasitics,
electrical, slack, corners, placement, power, mutants, grid, exceptions,
constrained, clocks, sdc and macros). The ECO report of the top reads its
report and failed with it. Both steps were started again alone in the same
clone, ``make signoff-top-b SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` and
then ``make eco-report-top``. Both passed, in 62 minutes (renewing the
``pte_top_b`` rows of ``runs/signoff.csv``)::

    SIGNOFF PASS pte_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    figures: ... setup_slack_ns=0.026162 hold_slack_ns=0.014352 ... eco_changed_pct=0.040463
    PASS  frozen       6 of 6 items passed, 412 s
    PASS  drc          3 of 3 items passed, 3699 s
    changed share, %           n/a                           0.036      at most 3   pass
    data transition, ps        125.20     at most 160 pass   114.00     at most 120 pass
    eco report top pass

With them, all four configurations have ``SIGNOFF PASS`` and all 19 own
checks have passed on the release's layouts, 17 in the one run and two in
the run after it.

Figures of the run::

    figures: ... power_mw=322.92 period_ns=1 setup_slack_ns=0.026162 hold_slack_ns=0.019352 ...
    SIGNOFF PASS pte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    metric clock_net_slew_ps_SS top 76.3 100.0 pass
    metric clock_net_slew_ps_FF top 63.2 100.0 pass
    clock pins: 4732 register and 88 clock gate pins at TT, 8 block pins left out, worst 44.5 ps at gen_lane[5].lane_dr_data[47]$_DFF_P_/CLK, worst gate 42.8 ps at gen_lane[4].u_dr_gate.u_icg/CLK
    metric clock_pin_slew_ps_TT top 44.5 60.0 pass

The top's trees before and after, from sign-off's figures at SS (mean
arrival at the registers, skew among them, and skew at the port registers)
and from the flow's own extracted routes:

============================ ================= =================
Figure                       release 1.0       release 1.2
============================ ================= =================
``clk`` mean arrival, SS     615.2 ps          653.1 ps
``axi_clk`` mean arrival, SS 622.7 ps          654.4 ps
skew, sign-off               64.3 ps           84.2 ps
port skew, sign-off          21.7 ps           22.6 ps
registers, flow              601.2 to 682.8 ps 655.3 to 749.7 ps
worst clock net, SS          102.5 ps          76.3 ps
worst clock net, FF          89.2 ps           63.2 ps
clock pins at TT             56.8 ps, gates    44.5 ps, gates
                             50.5 ps           42.8 ps
setup, top, SS               +20.3 ps          +26.2 ps
hold, top, FF                +14.9 ps          +19.4 ps
============================ ================= =================

Release 1.0's figures are from its rebuild at 28e9d08 (``--only
slack,clocks,electrical``), which gives its release figures. The trunk
buffers and larger drivers add about 38 ps to the mean arrival of ``clk``
and 32 ps of ``axi_clk``. Flat timing of the paths between the clocks reads
+119.65 ps from ``clk`` to ``axi_clk`` and +62.27 ps back at SS, and flat
setup +24.44 ps, hold +16.92 ps (A) and +11.92 ps (B) at FF.

Revision B
~~~~~~~~~~

The ECO on the new revision A resized 3 cells of the lane (0.009% of
33,267), the same as in release 1.0, and 9 of the top (0.036% of 24,722),
with one moved in each and none added. No hold endpoint of the new A missed
the ECO's target, so its hold class, which pads missed endpoints only,
changed nothing::

    eco changes: 0 added, 9 resized, 1 moved, 0 removed, of 24722 instances
    revb: 0 hold endpoints left, 9 of 24722 instances changed (0.036%)

Hand-off
--------

``make handoff`` ran in the release run's clone on its databases, after the
run (runs 39 to 42). It wrote 36 files, 647 MB, for both revisions and
levels into ``build/handoff/``, and ``sha256sum -c MANIFEST.sha256`` passed
on all 36. After runs 35 to 38 it had been written once already, in their
clone, with the same file count and size.

The lane's timing views are written one corner a session, so that the fast
view keeps the fast corner's delays. In the hand-off of run 39 the rising
clock-to-output of the lane's ``done`` port spans 317 to 666 ps in the slow
view, 218 to 443 ps in the typical and 161 to 316 ps in the fast.

Layouts
-------

=============================== ====================================================================
DEF                             SHA-256
=============================== ====================================================================
lane, revision A                ``51eaa1c9a1866cb9f79987fb339310f9bbf4c52229cbcb0ae3199117c0bd1fba``
lane, revision B                ``cfcbf00c6c0856593658938eddd10e1917dd4682384086139d25b6649c6658b3``
top, floorplan                  ``579b7dfa8f82e2f77f6a1deed4e6850cc5f362768f4ea2642aae682a559a9ffc``
top, power grid                 ``4131b98955ab1fcb99d8188ae984ae36620f2c5fb82589815fcf53b0e2868c53``
top, placed                     ``a20db6b027b415db664fd1e4ce7b0d547e2d4bd9ad1048dab0cb7adcc9fe98f1``
top, revision A                 ``093d17ef7593b87cc2ecfae9712b6f04f9ed22054cd34fe9f0931d80f6a0528c``
top, revision B                 ``b933a5e35ba3448a90d496810bfdc9bed5ee2b99787a0ddcc5a0696338cb9b0e``
=============================== ====================================================================

Runs 35 to 38, the attempt of 2026-12-22 and runs 39 to 42 gave these
seven DEFs, each from its own clean clone. Both lane DEFs equal release 1.0's (see the record of release 1.1,
Layouts), and the top's floorplan, power grid and placed DEFs equal those of
release 1.0's rebuild, whose routed top equals release 1.0's. The routed
top of revision A equals that of development layout 4. Its DIEAREA and its
PINS section, which holds every pin's name, layer, shape, place and order,
are byte for byte release 1.0's in both revisions.

The 1.1 GHz grade was rebuilt once at commit 43b3de3 (``make
layout-1100``) in the development build, after every change to the shared
flow files: its lane, routed top and slew-repaired top DEFs equal release
1.1's (``226d20dd...``, ``65fe00e3...``, ``8ecc984f...``). The grade's
settings switch off the leaf split, the wire buffer swap and the later
held-net repairs. The grade's frozen check starts from ``build/top``, which
is now release 1.2's routed top, whose outline and pins equal release
1.0's as above.

DRC draws
---------

Sign-off's DRC checks a fifth of each die's windows, drawn by a seed. Four
further draws of revision B's top, seeds 101 to 104 as for release 1.0, ran
as the rule ``drc-seed-top-N`` of ``flow/release/rules.mk`` does, called
directly (its prerequisite, revision B's constraints, was already built)::

    signoff run signoff/pte_top_b.toml --only drc --seed N --out build/signoff/drc_seeds/pte_top_b.seedN -j 4

in the build of the attempt of 2026-12-22 (commit 0f5ea10, a clean clone),
whose top DEFs equal the release run's. They took 4,112, 4,217, 4,328 and
4,070 s with four threads each, about 43 s a window a thread, two at a time,
beside that attempt and then beside the release run. The windows were
summed with ``flow/release/drc_windows.py`` over the release run's own draw
(run 42) and the four::

    drc windows of pte_top_b
    run                                              drc    markers    stock  windows
    build/signoff/pte_top_b                          pass         0   625091  391 of 1952
    rel12c/build/signoff/drc_seeds/pte_top_b.seed101 pass         0   623953  391 of 1952
    rel12c/build/signoff/drc_seeds/pte_top_b.seed102 pass         0   625231  391 of 1952
    rel12c/build/signoff/drc_seeds/pte_top_b.seed103 pass         0   620619  391 of 1952
    rel12c/build/signoff/drc_seeds/pte_top_b.seed104 pass         0   620683  391 of 1952
    windows checked in all: 1090 of 1952 (55.8%), by 5 runs; markers in all: 0
    drc windows pte_top_b pass

The stock markers are those of the 14 or 15 rules that stock blocks break
too, which sign-off does not judge. Both lane DEFs equal release 1.0's, so
the lane's draws of release 1.0 (93 of 196 windows with sign-off's own draw,
no marker) carry over; they were not run again.

Not checked
-----------

- DRC is sampled: 862 of the top's 1952 windows and 103 of the lane's 196
  were checked by no draw.
- The first release run (runs 35 to 38) and the attempt of 2026-12-22 each
  lost ``pte_top_b``'s sign-off to the machine's memory; only the release
  run, with one step at a time, passed whole.
- The leaf split changed nothing on release 1.2's top and was tried only in
  memory on the grade's tree.
- On the global route estimate two clock nets behind ``BUFx12`` read 87.9
  and 78.6 ps, over the 70 ps sizing target, which no stronger buffer can
  serve; detailed routing went ahead because they were under the 95 ps
  margin, and sign-off reads them lower.

Development
-----------

Every development layout started from release 1.0's placement: the top's
stages up to placement were rebuilt from the changed settings, and their
DEFs equal release 1.0's by SHA-256 (see Layouts). Each was judged by
``signoff run signoff/pte_top.toml -D layout=FOLDER --only
slack,clocks,electrical`` with its own ``--out`` and by the layout metrics'
scripts on that run's netlist and extraction (clock nets at SS and FF, clock
pins at TT). Release 1.0 was rebuilt first, at commit 28e9d08, whose top DEF
equals release 1.0's.

===================== ================================================= ========== ======== ======== ======== ======== ===========
Layout                Settings                                          Electrical Setup    Hold     Clock    Clock    Clock pins
                                                                                   (ps, SS) (ps, FF) net SS   net FF   TT (reg,
                                                                                                     (ps)     (ps)     gate, ps)
===================== ================================================= ========== ======== ======== ======== ======== ===========
release 1.0           as released                                       pass       +20.3    +14.9    102.5    89.2     56.8, 50.5
1                     trunk buffered every 120 um, drivers sized for    fail       +42.5    +13.7    78.7     55.9     51.5, 43.1
                      75 ps, leaves over 32 registers split
2                     as 1, sized for 70 ps, held nets repaired after   fail       +19.6    +18.6
                      the last timing repair
3                     as 2, held nets and drivers repaired again on     pass       +23.5    +18.4    79.5     56.1     44.3, 42.8
                      the global routes
4                     as 3, wire buffers made ``BUFx12``                pass       +26.2    +19.4    76.3     63.2     44.5, 42.8
===================== ================================================= ========== ======== ======== ======== ======== ===========

Layouts 1 and 2 failed sign-off's electrical check at SS on the net behind
``rebuffer5``, the last of ``scan_en``'s buffer chain::

    fail slew/func/SS: 7 pins over; worst rebuffer267/A 0.1837 ns (at most 0.16), rebuffer348/A 0.1836 ns (at most 0.16)

Timing repair at global route had made ``rebuffer5`` an ``HB1xp67``
(release 1.0 had made it a ``BUFx5``). The functional constraints hold
``scan_en`` at 0, so the repair saw no transition on its nets, and the
held-net repair ran before it. Repaired again after the last timing repair
(layout 2), the net still failed, because the detailed placement before
that repair leaves it with placement estimates, on which the 60 um net into
``rebuffer5`` read short; with the case analysis lifted, the layout tool
itself reads 196 ps there on the global routes. Layout 3 repairs the held
nets once more on the global routes, where ``rebuffer5`` became a
``BUFx2``.

In layout 3 the global route estimate read one clock net at 104.8 ps,
``net10547``, behind a ``BUFx6f`` that the wire repair had inserted. The
driver sizing knows only the tree's list (``BUFx4``, ``BUFx8``, ``BUFx12``)
and passed it over. Layout 4 makes the five wire buffers ``BUFx12``, after
which the worst net on the global route estimate reads 87.9 ps
(``clknet_2_0__f__05199_``, behind a ``BUFx12``), 76.3 ps on sign-off's
extraction. No layout had a leaf of more than 32 registers, so the split
made no change to them (``leaf split: 0 nets of clk over 32 registers``).

The leaf split
--------------

The split was tried on the 1.1 GHz grade's saved tree (``build/top_1100``,
stage ``4_cts``), in memory, with ``runs/probes/leaf_split.tcl`` and a limit
of 32::

    PLATFORM_DIR=... FLOW_GRADE=1100 FLOW_BUILD=build/top_1100 FLOW_SDC=constraints/pte_top_1100_func.sdc \
      LANE_LEF=build/lane_1100/pte_lane.lef LANE_SLOW_LIB=... LANE_FAST_LIB=... PROBE_LIMIT=32 \
      <layout tool> -exit -no_init -threads 4 runs/probes/leaf_split.tcl

It found 48 nets of more than 32 registers and split each into two leaves.
On placement estimates at SS the worst clock pin of those nets went from
78.7 to 45.3 ps, and the grade's leaf of 64 point data registers::

    before: clknet_0__05200_, 64 registers, worst clock pin 70.0 ps
    after: clknet_0__05200__split_6, 32 registers, worst clock pin 37.1 ps
    after: clknet_0__05200_, 32 registers, worst clock pin 38.3 ps

The grade's layouts were not changed by it. The grade's settings turn the
split off, so its release stays as it is.

Clock parasitics and transitions
--------------------------------

``runs/probes/clock_parasitics.py`` compares the flow's extraction with
sign-off's SS extraction on every clock net of a routed DEF (the nets marked
``+ USE CLOCK``), by net and, by a least-squares fit of each net's totals
to its wire length by layer, by layer::

    python3 runs/probes/clock_parasitics.py --def DEF --flow FLOW.spef --signoff SIGNOFF/parasitics/SS.spef

Sign-off's SS, TT and FF extractions are the same file, byte for byte.
Capacitance per micron, sign-off over the flow, with the resistance of the
wires within 0.2% on every layer:

===== ============== ============== ===============
Layer release 1.0    release 1.1    via, resistance
===== ============== ============== ===============
M2    0.733          0.721          VIA12 1.031
M3    0.882          0.897          VIA23 1.048
M4    0.915          0.894          VIA34 1.037
M5    0.904          0.847          VIA45 1.044
M6    1.033          1.042          VIA56 1.046
M7    1.009          0.993          VIA67 1.055
===== ============== ============== ===============

(vias from release 1.0's top). The capacitance fit leaves about 9% of the
totals unexplained, so the per-layer figures are rough. Over all clock nets
sign-off reads less capacitance than the flow (median 0.87 on release 1.0,
0.88 on release 1.1), but the long M6 and M7 nets of the trunk read more, up
to 1.12 in capacitance times resistance on release 1.0.

The flow's own extraction with the kit's cut resistances, as sign-off's
extraction script sets them, and sign-off's process corner
(``define_process_corner -ext_model_index 0``) gave the same capacitance
on release 1.0's top, so the extractors differ and no setting of the flow
brings them together.

``runs/probes/clock_net_slews.tcl`` reads the worst transition on every
clock net at SS on a netlist and an extraction, in the layout tool. Sign-off's
extraction over the flow's:

=========== ===== ====== ===== ============================================
Top         Nets  Median Worst Worst net
=========== ===== ====== ===== ============================================
release 1.0 627   0.989  1.121 ``clknet_1_0_0_clk``, 91.4 against 102.5 ps
release 1.1 495   0.985  1.094 ``clknet_leaf_6_clk``, 71.6 against 78.3 ps
layout 3    840   0.995  1.123 ``net10550``, 70.8 against 79.5 ps
=========== ===== ====== ===== ============================================

On the global route estimate, at which the drivers are sized, sign-off's
reading of the nets of 60 ps and more is at most 1.04 times the estimate on
release 1.0 and 1.06 on layout 3. The derivation of the 70 ps target from
these figures and from release 1.1's first run is in the clocking chapter
(Sizing targets).
