ECO hold trial
==============

Revision B's ECO repairs hold only where an endpoint misses its target. On
release 1.0 none did, because revision A's lane already held 12.4 ps at FF
under B's 10 ps of hold uncertainty in the ECO's reading, and the top
14.3 ps, so the hold class had never changed a cell. To try it, the lane's ECO was run on revision A's
routed lane of release 1.0 under B's constraints with 20 ps of hold
uncertainty in place of 10. Nothing of this trial ships.

The runs
--------

The trial used a clone of the repository at commit 8930a4c, whose ECO,
constraints and layout scripts are those of release 1.0 (3a5eb6a). Its
``build/`` held copies of the lane,
synthesis and ECO folders of a clean rebuild of release 1.0 at 3a5eb6a.
The constraints were copies of revision B's lane constraints (``make
revb-constraints``) in both modes with ``set_clock_uncertainty -hold 20``.
The ECO was called as the lane's rule calls it, with 4 threads, one folder
a run::

    make --eval 'hold-trial: ; PLATFORM_DIR=$(PLATFORM_DIR) python3 flow/eco/revb.py $(LANE_B_ARGS) --script flow/pte_lane/revb.tcl' \
      hold-trial PNR_THREADS=4 LANE_B_DIR=build/lane_hold20 LANE_B_SDC=build/lane_hold20/constraints/pte_lane_func.sdc

Sign-off's slack check ran on copies of revision B's lane configuration
that point at the run's folder and the 20 ps constraints of both modes, each
with its own ``--out``, for example::

    signoff run signoff/pte_lane_hold20.toml --only slack --out build/signoff/hold20_before -j 2

=========== ====================================================== ============================= =========
Run         Scripts                                                Folder under ``build/``       Wall time
=========== ====================================================== ============================= =========
start       none, revision A's routed lane                         ``lane``
trial       the ECO of release 1.0, 9 ps target                    ``lane_hold20``               609 s
missed only missing endpoints padded alone, A's cells locked, 9 ps ``lane_hold20_missed``        330 s
fixed       as missed only, 10 ps target                           ``lane_hold20_fixed``         268 s
=========== ====================================================== ============================= =========

What the trial showed
---------------------

Under 20 ps, 329 endpoints of A's lane were under the ECO's 9 ps target at
FF (325 scan inputs and 4 data inputs, worst 2.4 ps) and none at SS. The
hold class cured every one of them, but it took 1,534 delay cells and
resized 31 of revision A's drivers, most of them down to ``BUFx2``. With
the three slew drivers, 1,570 of A's 33,267 instances changed, 4.72%,
where the limit is 3%. Nothing in the ECO counted the share, so the run
ended with exit 0::

    revision A at FF: setup 324.8 ps, hold 2.4 ps, 329 endpoints under 9.0 ps of hold slack
    [INFO RSZ-0046] Found 329 endpoints with hold violations.
    [INFO RSZ-0132] Resized 32 instances.
    [INFO RSZ-0032] Inserted 1534 hold buffers.
    eco changes: 1534 added, 35 resized, 1 moved, 0 removed, of 33267 instances

The repair's defaults caused this. It also keeps slack in hand at
endpoints that meet its margin, so the worst hold slack after it was
11.3 ps at FF where 9 ps was asked, and it resizes and moves cells to make
room. One of A's cells whose
master was unchanged, ``_49039_`` (``AO21x1``), was moved up a row by the
hold repair itself, before the ECO's own legalization locks A's cells::

    moved _49039_ 76.518 104.220 76.518 104.490 unclassified

The hold repair also left a slew miss. After the first round sign-off's
timer read 118.3 ps at ``hold10556/A``, on the net of A's delay cell
``rebuffer7039``, which was within the limit in A, so a second round
started again from A and made that driver stronger. Setup did not suffer
(+21.1 ps at SS in the ECO's reading, +25.3 ps at sign-off), the router
finished with no violation in both rounds, and nothing crashed.

Sign-off read less hold slack than the ECO on endpoints that the ECO had
not padded. With the first fix in place (missed only), the ECO read 9.0 ps
at FF and sign-off +8.1 ps, at ``u_residual.pw_mid[0]$_DFF_P_/D``, which the
ECO read at 9.4 ps. The budgets chapter (Hold targets) carries an allowance
for this difference in revision A's targets (1 ps in the lane, 2 ps at the
top), but the ECO's target was the flat-to-block gap alone.

Fix
---

The hold repair now runs with ``-hold_missed_only``, which pads only the
endpoints under the target, and with every cell of revision A that the ECO
has not resized locked (``lock_unchanged`` in ``flow/lib/eco.tcl``, also
used by the legalization). The target is the flat-to-block gap plus the
extraction allowance of the level's setup (10 ps in the lane, 11 ps at the
top). ``flow/eco/revb.py`` now fails when the last round leaves a hold
endpoint under the target, because another round would repeat the same
repair, or when more than 3% of A's instances changed (``--cap``). The top's
script has the same changes.

The fixed ECO padded the 510 endpoints under 10 ps with 517 delay cells
(``HB1xp67_ASAP7_75t_R``) in one round. It resized no cell of A beyond the
three slew drivers, and only the resized ``rebuffer362`` moved, as in
revision B of release 1.0::

    revision A at FF: setup 324.8 ps, hold 2.4 ps, 510 endpoints under 10.0 ps of hold slack
    [INFO RSZ-0032] Inserted 517 hold buffers.
    eco changes: 517 added, 3 resized, 1 moved, 0 removed, of 33267 instances
    revision B at FF: setup 324.7 ps, hold 10.1 ps, 0 endpoints under 10.0 ps of hold slack
    revb: 0 hold endpoints left, 520 of 33267 instances changed (1.563%)

The same run with ``--cap 1.0`` ended with exit 1 on ``revb: 1.563% of
revision A's instances changed, over 1.0%``.

Results
-------

The changed share counts each instance once over A's 33,267 instances, as
the ECO report does. ECO figures are the ECO's last ``revision A at`` or
``revision B at`` lines (the layout tool on the flow's extraction), and
sign-off figures are those of ``--only slack`` on each folder, the worse of
the two modes, which agree at FF.

=================================== ========= ========= =========== =========
Figure                              start     trial     missed only fixed
=================================== ========= ========= =========== =========
delay cells added                   0         1,534     337         517
A's cells resized (slew, hold)      0         4, 31     3, 0        3, 0
A's cells moved                     0         1         1           1
changed share of A's instances (%)  0         4.72      1.02        1.56
rounds                                        2         1           1
hold misses at FF, ECO              329, 510  0         0           0
hold WNS at FF, ECO (ps)            2.4       11.2      9.0         10.1
hold WNS at SS, ECO (ps)            20.7      35.4      27.4        27.4
setup WNS at SS, ECO (ps)           19.8      21.1      21.7        21.6
hold WNS at FF, sign-off (ps)       +1.9      +10.0     +8.1        +8.8
hold WNS at SS, sign-off (ps)       +20.4     +35.8     +27.3       +27.3
setup WNS at SS, sign-off (ps)      +24.8     +25.3     +27.0       +26.9
router violations after the ECO               0         0           0
=================================== ========= ========= =========== =========

Hold misses are the endpoints under the run's target, which is 9 ps in the
trial and missed only and 10 ps in the fixed run. A's lane has 329 under
9 ps and 510 under 10 ps. In every run the ECO's own slew check found no pin
over 116.4 ps at SS or FF at the end, the project's frozen geometry check
passed against A, and the 268 clock nets kept their pins.

The fixed run's worst hold at sign-off, +8.8 ps at FF, is at an SRAM data
input (``u_sampler.g_bank[1].u_sram.u_ram/wd_in[50]``) that the ECO reads
at 12.1 ps. Its path runs through ``hold10335``, the delay cell that the
slew class replaces by a ``BUFx2``. Every register endpoint has at least
+9.0 ps at sign-off.

Release 1.0 unchanged
---------------------

With the fixed scripts, ``make revb-lane`` (``PNR_THREADS=6``) and ``make
revb-top`` (``PNR_THREADS=6 TOP_THREADS=8``) in the clone, on copies of
release 1.0's lane and top, found no hold endpoint under the new targets
(worst 12.4 ps in the lane and 14.3 ps at the top, at FF), so the hold
repair did not run, and gave the release's layouts::

    cfcbf00c6c0856593658938eddd10e1917dd4682384086139d25b6649c6658b3  build/lane_b/6_final.def
    0b7e8c908cfd7023dc9d705281bd43a0fd0f6e37e446076124e602c45395934e  build/top_b/6_final.def

Both are the sha256 sums of the clean rebuild's DEFs. The databases,
netlists, extractions and change lists are byte for byte the same, and so
are the lane's abstract and timing views. The GDS files are not byte for
byte the same, as those of two builds of the release never are, but compare
equal in KLayout (``LayoutDiff``).

The same two targets ran again in a second clone at commit 379f5ff with the
fix, on copies of the same folders. Its changed setup scripts made ``make``
rebuild revision A's lane and top from the floorplan on, and both came out
byte for byte as in release 1.0 (DEF, database, netlist and extraction), and
so did both
levels' revision B (DEF, database, netlist, extraction and change list)
and the lane's abstract and views.

Not checked
-----------

- Only sign-off's slack check ran on the trial's layouts. Its electrical,
  DRC, LVS, frozen and goal checks did not, so the data transition was
  judged only by the ECO's slew check (OpenSTA, sign-off's timer, on the
  flow's extraction) and the changed share only by the change list.
- The SRAM input at +8.8 ps is 0.2 ps under the 9 ps flat-to-block gap at
  sign-off. Why the two timers differ by 3.3 ps there was not traced, and
  flat timing was not run on the trial's lane.
- The hold class of the top was not tried. Its script has the same change,
  which was checked only for the unchanged result of release 1.0.
- The trial ran with 4 threads, the project's rules with 6, and its
  layouts were not compared with those of 6 threads.
- The check on hold endpoints left over was tried only on log lines given
  to it by hand. No run of the fixed ECO left one.
