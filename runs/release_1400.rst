Release 1.4
===========

Release 1.4 lays out every level again from an RTL that mends three faults
of the interface, in the 1.0 GHz block's revisions A and B and in the
1.1 GHz grade. It keeps the locked limits, the outlines, pins and pin order,
macro places, lane placements, power grid, bump feed points and the spare
cells of release 1.3, and the grade's own constraints and settings.

Faults
------

A partial tile lost its last even fill beat. The lane receiver wrote a
bank pair only on the odd beat, so an even beat at the end of a fill, or
before FILL_RESTART, waited for a partner that never came and the iteration
sampled the old tile's four pixels there. The receiver now writes such a
beat when a beat of another kind reaches the lane: it reads the pair's two
words and writes them back with the odd half kept, because the memories
have no write mask. FILL_RESTART now sends a clear beat with index 1, which
clears no point, and the fill and point ports stay closed a cycle longer
after a clear or a restart (three cycles).

A START answered OKAY while the core reset took effect was lost. The
register slave refused commands on ``core_reset_seen``, an ``axi_clk``
register that lags the distributed core reset by up to one cycle, so a START
taken in that window was answered OKAY, masked in the sequencer, and never
counted as cancelled. Commands with bits 0 to 2 are now refused on the
distributed reset itself as well.

A START taken in the first cycle of the ``axi_clk`` reset was dropped. The
handshake register could raise ``awready`` and ``wready`` at the edge at
which the distributed reset asserts. That register, and the ready and
valid registers of the fill, point and result ports, now also take the
reset's next value, so no port is ready in the first cycle of a reset. The
next value is formed from the synchronizer's second stage, before the test
bypass: formed after it, it let the reset pins reach every port register in
one cycle in shift mode, where sign-off's timing read ``rst_n`` to
``u_result_port.write_pointer[2]`` at -91.2 ps against the pins' 1 ns budget
(3 of 11,338 endpoints) on the first layout.

Tests
~~~~~

Three tests of the top-level testbench, each run on the RTL before and
after the repair (Verilator; the simulator ran the three on both RTLs):

============ ============================================================= =================
Test         Failure before the repair                                     After
============ ============================================================= =================
partial      iteration 0 word 0 is 0x00000001665570c7, expected            pass, 38,946
             0x000000015e2630ce                                            cycles
corestart    START answered OKAY at clk edge 5 from the fall of rst_n      pass, 84 points:
             (7 cycles low) neither ran nor set START_CANCELLED            3 ran, 40
                                                                           cancelled, 41
                                                                           refused
axistart     handshake at axi_clk edge 4 from the fall of axi_rst_n, in    pass, 26 START
             the register reset                                            and 26 read points
============ ============================================================= =================

Sign-off runs the bench at most twelve times, so the three run as one
(``+test=boundaries``, 11.8 s in Verilator). The eleven earlier runs pass
unchanged, and an iteration on a full tile still takes 5,209 cycles.

The partial fills first ended in rows 1, 45, 100 and 67, which lie in the
bands of lanes 0, 2, 3, 4 and 6 only, and the top's mutants in the first
release run left a survivor in lane 5's receiver (``!fill_odd`` inverted
in ``even_waiting``, which drops a waiting even beat after an idle cycle).
Commit 8968162 ends them in rows 15, 45, 75 and 105, each shared by two
lanes' bands. The same mutant put in every lane by hand then fails the
partial test, and the top's mutants, run again, no longer list it.

Layout changes
--------------

The top's tree stage set the clock wires' estimate from M5, while the top
routes its clocks on M6 and M7 (``clock_layers``). It now takes them from
M6 and M7. On the repaired RTL the two settings gave the same tree and the
same routed top, byte for byte (``4_cts.def`` SHA-256 b81f9e02, ``final.def``
58509962, in two builds of commit c1cac8f that differed only in this line),
because the router prices the clock trunks by the layers that they are
routed on::

    [INFO EST-0326] Clock trunks are priced by the layers on which they will be routed, not by set_wire_rc -clock

A split of a clock net puts a copy of its ``BUFx12`` on the net above. On
the first layout of the repaired RTL, the last sizing pass on the global
routes split a leaf net and then the trunk above it one level a round, and
stopped after its four rounds with the net above two copies at 164.6 ps at
SS on the flow's extraction of the routed top::

    clock split: clknet_5_1__f_clk, 7 loads on BUFx12_ASAP7_75t_R, into 4 and 3
    clock split: clknet_4_0_0_clk, 3 loads on BUFx12_ASAP7_75t_R, into 2 and 1
    clock split: clknet_3_0__f_clk, 4 loads on BUFx12_ASAP7_75t_R, into 2 and 2
    clock split: clknet_2_0_0_clk, 3 loads on BUFx12_ASAP7_75t_R, into 2 and 1
    wire10182_split_r3_14/A               100.00  164.60  -64.60 (VIOLATED)

The sizing now runs up to ten rounds at the 1.0 GHz top (four at the
grade, which splits no net), and no longer counts a net of one load, which
it cannot split, as a change. The grade's layouts are not affected by the
rounds.

=============================== =========== =========== ============
Top, flow's reports at 6_final   first       rounds      shift fix
=============================== =========== =========== ============
setup at SS                      +13.6 ps    +34.4 ps    +10.2 ps
hold at FF                       +19.0 ps    +19.1 ps    +19.1 ps
slew violations                  2           0           0
sign-off setup, shift mode                   -91.2 ps    met
=============================== =========== =========== ============

The last column is the release's layout. Its setup on sign-off's timing is
+18.4 ps, against +47.5 ps in release 1.3 on the old RTL.

ECOs and repairs
~~~~~~~~~~~~~~~~

Revision B's ECO resized 13 drivers in the lane and moved 4 of them, and
one at the top, so revision B's lane is no longer equal to A's, and
sign-off's frozen check judges it. Its
two 'tool:' rows of release 1.3 are gone from ``signoff/pending``. The
grade's slew repair on sign-off's timer still changes 4 resized drivers, one of them moved, of its
top. No ECO, patch or metal change of the tree became unneeded: each one
that ``make`` runs changed cells of the new layouts.

Release runs
------------

Each run started from a clean clone with an empty ``build/`` and an empty
``HOME`` (``env -i PATH=... HOME=...``, ``SYNTH_THREADS=8 EQUIV_THREADS=8
PNR_THREADS=6``), with ``SIGNOFF_FLAGS=--record SIGNOFF_PARALLEL=1``, on the
machine's 15 cores with sign-off 1.6d. The first two ran side by side.

========================================= ======= ================================================
Run                                       Commit  Result
========================================= ======= ================================================
``make signoff`` (runs 47, 48)            7f5e445 ``SIGNOFF PASS pte_lane: 27 passed``,
                                                  ``SIGNOFF PASS pte_top: 28 passed``, every own
                                                  check of revision A passed; ``pte_lane_b``
                                                  failed electrical, and the run was stopped
``make signoff-1100`` (runs 51, 52)       7f5e445 ``SIGNOFF PASS pte_lane_1100: 28 passed``,
                                                  ``SIGNOFF PASS pte_top_1100: 29 passed``,
                                                  ``10 passed, 0 failed``
``make signoff-revb`` (runs 49, 50)       0dc9755 ``SIGNOFF PASS pte_lane_b: 28 passed``,
                                                  ``SIGNOFF PASS pte_top_b: 29 passed``,
                                                  ``12 passed, 0 failed``
========================================= ======= ================================================

The first run's ``pte_lane_b`` failed one check::

    FAIL  electrical   11 of 13 items passed, 100 s
            fail slew/func/SS: 2 pins over; worst hold11721/A 0.1231 ns (at most 0.12), load_slew11585/Y 0.123 ns (at most 0.12)

The open timer that picks the ECO's slew targets read that net at 114.0 ps
on the layout tool's extraction, under its 116.4 ps (97% of 120 ps), so the
ECO had resized one driver only. Commit 0dc9755 starts the lane's targets
at 92% (110.4 ps), and the lane's ECO then resized 13 drivers and moved 4 of
them. The top keeps 97%. The third run rebuilt revision A from the RTL and
its DEFs equal the first run's. Commit 8968162 between the two changed only
the partial test's fill counts (see Tests), so the first run's revision A
and grade sign-offs ran the bench before that change. Its mutants on the
top, run again at that commit (``make mutants-top coverage-top``), passed
with two survivors, both of earlier releases, and coverage passed. The B
run's sign-offs ran the changed bench.

Lines of the runs' logs::

    SIGNOFF PASS pte_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS pte_lane_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pte_top_b: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    SIGNOFF PASS pte_lane_1100: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pte_top_1100: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    flat SS setup_wns_ps 17.94
    flat FF hold_wns_ps 16.86
    flat FF hold_wns_ps 11.86
    metric clock_net_slew_ps_SS top 75.2 100.0 pass
    metric clock_pin_slew_ps_TT lane 53.8 60.0 pass
    metric hold_buffer_area_pct top 5.08 8 pass
    metric clock_net_slew_ps_SS top 97.2 100.0 pass
    SPARES PASS lane_b: 33 full clusters, 462 spares, worst distance 17.820 um, spare area 1.16%
    SPARES PASS top_b: 86 full clusters, 1204 spares, worst distance 17.874 um, spare area 3.86%
    changed share, %           n/a                           0.038      at most 3   pass

The flat lines are revision A's SS and FF and revision B's FF; the second
clock net line is the grade's top.

Layouts
-------

=============================== ====================================================================
DEF                             SHA-256
=============================== ====================================================================
lane, revision A                ``7ebd4ac8bb5e593ec9931ab65c06a085a24db97a10b04f4ed0ddc8113ed30d9d``
lane, revision B                ``7695fe613e1828b665591a5bd79e7ef0af429e66ab400212e16e8c8aa57d90f7``
top, floorplan                  ``84d04ae1d08d49cf9d84b287796d4d46e244773a0c87f503cd43f60d1b7cc0e9``
top, power grid                 ``f7a1ab31a504122076349c6e0bed87f7bc0ae1efc98083a7713bb8dcfa4aa411``
top, placed                     ``9c0d84999ad44d5da6f3441a4cb5787483ca2d2ac6d28b325c8e3554058ecb0d``
top, revision A                 ``1fb8f43b9b2be3049a7ce128bc87109b5358923ab9e4afc0191d34121952a83f``
top, revision B                 ``9f240a25c4c1f2f90099fc6cedcbab3d4d941406aa7037df165ce453bd7a5886``
grade lane                      ``74c6a88dddeed31a0264b5488352e5f87a7b0160ba6f85c9a497e8a18e72cc66``
grade top                       ``536da6bf906201ec9b15ccac27df9ff74bd8ceb76928163a1e868a7f676f3a60``
grade top, slew repair          ``7481f47dbc250978d848d6c75c1515d060c10cf02f918916028254cfbdbde2a1``
=============================== ====================================================================

The same DEFs came out of builds in the developers' tree, on which the
pictures in ``runs/images`` were drawn.

Against release 1.3
-------------------

=============================== ================ ================
Figure                          release 1.3      release 1.4
=============================== ================ ================
lane setup, hold (A, at FF)     +31.2, +17.0 ps  +31.1, +16.9 ps
top setup, hold (A, at FF)      +47.5, +16.7 ps  +18.4, +18.5 ps
flat setup, hold (A)            +25.88, +16.74   +17.94, +16.86
lane routed instances           33,778           34,218
top routed instances            24,352           26,399
top hold buffers                2.89%            5.08%
lane spares                     31 clusters      33 clusters, 1.16%
top worst clock net, SS         69.7 ps          75.2 ps
lane placed utilization         53.0%            53.65%
revision B ECO, lane            0 cells          13 resized, 4 of them moved
revision B ECO, top             3 cells          1 resized
=============================== ================ ================

The lane's receiver grew by the read-back path of 256 write-data bits and
four registers. The top's tree on the new netlist put the lane banks' clock
later than the lanes' own registers, and hold repair at global route
inserted 1,641 buffers on the first layout against 846 on release 1.3's
RTL rebuilt with the same flow.

Not checked
-----------

Further DRC draws, ``make handoff`` and ``make frozen-1200`` were not run on
these layouts. The bench's weaknesses and the mutant survivors are listed in
the README (Open in release 1.4).
