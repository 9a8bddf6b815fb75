Clock net transitions of release 1.0
====================================

The top's constraints hold every pin of the clock network to 100 ps of
transition (``set_max_transition -clock_path 100`` on ``clk`` and
``axi_clk``) and every other pin to 160 ps. The trunk of the top's ``clk``
tree runs along the spine on M6 and M7, and one of its nets carries up to
about 190 um of wire between branch buffers. On release 1.0 the layout
metrics (revision B counts) read two of the top's clock nets over 100 ps at
SS on sign-off's extraction, while sign-off's electrical check passes. This
record finds which reading holds.

The run
-------

The run used a clone of the repository at commit 3a5eb6a, whose
``build/`` holds copies of the lane, top,
synthesis and ECO folders of a clean rebuild of release 1.0's layouts at the
same commit. Sign-off and the project's checks ran there with four threads::

    signoff run signoff/pte_top.toml --only slack,electrical --out build/signoff/pte_top -j 4
    signoff run signoff/pte_lane.toml --only slack --out build/signoff/pte_lane -j 4
    make metrics-top HOLD_GAP=9
    make flat-timing
    make test-metrics

The rebuild gives the release's sign-off figures (top setup +20.3 ps at SS,
hold +14.9 ps at FF, worst data transition 134.1 ps at ``rebuffer5/A``, lane
setup +24.8 ps and hold +16.9 ps) and its flat timing figures to 0.01 ps.
``HOLD_GAP`` was given by hand as 9 ps, the rounded gap of the budgets
chapter (Hold targets), because the metrics ran before the clone had a flat
timing log. It moves only the hold count, which reads 0 at both corners.
The metrics reproduce the figure::

    transition: 25380 nets, 627 of them clock nets, worst 112.2 ps on data and 102.5 ps on clock nets
    metric revb_clock_slew_nets_SS top 2 record pass
    transition: 25380 nets, 627 of them clock nets, worst 85.1 ps on data and 89.2 ps on clock nets
    metric revb_clock_slew_nets_FF top 0 record pass

The pin slews were then read in three timers on the same netlist
(``build/signoff/pte_top/layout/final.v``), extraction
(``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``), the corner's libraries
with the lane's view, and ``constraints/pte_top_func.sdc`` with propagated
clocks. The timers were the layout tool, OpenROAD 26Q2 (sign-off's timer)
and OpenSTA 3.1.0 (``sta``), each with ``get_property PIN slew_max`` and
``report_check_types -max_slew``, and the wire's reduction was read with
OpenROAD's ``report_dcalc``.

The two nets
------------

Both are trunk nets of the ``clk`` tree between branch buffers, and every
pin on them is in the clock network.

===================== ========================= ================================ ============================ ================
Net                   Driver                    Loads                            Wire                         SS extraction
===================== ========================= ================================ ============================ ================
``clknet_1_0_0_clk``  ``clkbuf_1_0_0_clk``      ``clkbuf_2_0_0_clk`` (BUFx12),   170.8 um, 127.3 on M6, 38.7  2,311 ohm, 26.3 fF
                      (BUFx12)                  128 um east                      on M7, 4.8 on M1 to M5       (8.6 coupling)
``clknet_3_0__f_clk`` ``clkbuf_3_0__f_clk``     ``clkbuf_leaf_0_clk`` (BUFx8),   193.5 um, 168.7 on M6, 23.9  2,742 ohm, 28.9 fF
                      (BUFx12)                  164 um west, and three nearer    on M7, 0.9 on M1 to M5       (7.9 coupling)
                                                loads (BUFx12, 2 BUFx8)
===================== ========================= ================================ ============================ ================

The far load of ``clknet_3_0__f_clk`` sees 2,122 ohm of the wire. The
timers reduce each net to a pi model of 3.7 fF, 1.28 kohm and 23.7 fF
(``clknet_1_0_0_clk``), so the BUFx12 drives an effective 11.9 fF and
switches its own pin in 49 ps, and the far end follows through the
resistance of the wire.

Transitions by pin, in ps, the worse of rise and fall:

========================== ============ ============ ============ ============ ============ ==========
Pin                        layout tool  sign-off's   OpenSTA      sign-off's   sign-off's   flow's
                           SS           timer, SS    3.1.0, SS    timer, TT    timer, FF    extraction, SS
========================== ============ ============ ============ ============ ============ ==========
``clkbuf_1_0_0_clk/Y``     49.18        49.09        49.09        28.22        14.75        47.25
``clkbuf_2_0_0_clk/A``     **102.50**   **102.42**   **102.42**   93.14        89.15        91.43
``clkbuf_3_0__f_clk/Y``    54.92        54.84        54.84        33.05        19.75        53.84
``clkbuf_leaf_0_clk/A``    **102.41**   **102.35**   **102.35**   91.49        87.03        91.64
``clkbuf_4_0_0_clk/A``     77.74        77.67        77.67        64.35        58.54        73.80
``clkbuf_leaf_1_clk/A``    59.08        58.98        58.98        41.02        32.82        57.43
``clkbuf_4_1_0_clk/A``     55.43        55.35        55.35        34.14        22.94        54.27
========================== ============ ============ ============ ============ ============ ==========

The last column is the layout tool on the flow's own extraction
(``build/top/6_final.spef``), which gives ``clknet_1_0_0_clk`` 24.6 fF
against sign-off's 26.3 fF, most of the difference in coupling. On that
extraction no clock pin reads over 93 ps, so the two nets cross the limit
only on sign-off's extraction.

Why the readings differ
-----------------------

All three timers read the same slews, within 0.1 ps. The metric reads the pins
of the net itself (driver output and loads, not the driver's input), and none
of the 627 clock nets mixes clock pins with data pins, so neither a clock
gate's enable nor a clock used as data enters the count. The readings differ
only in the limit that each timer applies to the tree's pins.

The layout tool applies the clock-path limit to the propagated tree and
flags both pins::

    clkbuf_2_0_0_clk/A                    100.00  102.50   -2.50 (VIOLATED)
    clkbuf_leaf_0_clk/A                   100.00  102.41   -2.41 (VIOLATED)

Sign-off's timer does not apply a clock's ``-clock_path`` limit to a
propagated tree. The tree's pins count as data of the clock there, and
with no data-path limit on the clocks they fall back to the design's
160 ps. Sign-off's electrical check at SS reads::

    slew/func/SS: 0 pins over; worst rebuffer5/A 0.1341 ns (at most 0.16)

In OpenROAD 26Q2, the same session with ``set_max_transition -clock_path
10`` added still reports ``rebuffer5/A 160.00 134.08 25.92 (MET)`` as the
worst pin. With ``set_max_transition -data_path 100`` on the clocks instead,
OpenROAD 26Q2 and OpenSTA 3.1.0 both flag the two tree pins among the data
pins over 100 ps::

    clkbuf_2_0_0_clk/A                    100.00  102.42   -2.42 (VIOLATED)
    clkbuf_leaf_0_clk/A                   100.00  102.35   -2.35 (VIOLATED)

Sign-off's clock figures come from the register clock pins. In this run they
read at most 56.9 ps at TT (sign-off's clock transition figure), 46.4 ps at
FF and 79.8 ps at SS (``gen_lane[1].lane_dr_index[1]``, 343 pins over 70 ps),
all within 100 ps. No sign-off check reads the tree buffers' inputs against
the clock-path limit.

Outcome
-------

The SDC's clock-path limit covers every pin of the clock network, the inputs
of the tree's buffers included, so 102.4 to 102.5 ps is the reading that the
limit judges. **Release 1.0 misses the 100 ps clock transition limit at SS on
two trunk nets of the top's clk tree**, ``clknet_1_0_0_clk`` (102.42 ps at
``clkbuf_2_0_0_clk/A``) and ``clknet_3_0__f_clk`` (102.35 ps at
``clkbuf_leaf_0_clk/A``), by sign-off's timer's own slews. Both are within
the limit at TT (93.1 ps) and FF (89.2 ps). The layout was not changed.

The metric reads what the limit means, so its script and its tests are
unchanged (``make test-metrics``: 24 passed, 0 failed on the clone's build).
Its clock count is recorded only and never fails a run, so it did not stop the
release. Revision B keeps the tree of revision A, and the Runs table records
two clock nets over 100 ps at SS for its top as well (run 23). The description
of the ECO report (Revision B ECO, ECO report) says that the electrical check
holds the clock pins to 100 ps at SS and FF, which this run contradicts.

Not checked
-----------

No circuit simulation of the two nets was run, so the margin rests on the
timers' reduced-order model of the wire. Revision B's top was not extracted
or measured again here.

Again with sign-off 1.6d
------------------------

The 'tool:' row of ``signoff/pending`` (key ``clock_net_slew_ps``) was tried
again on 2026-12-22 with sign-off version 1.6d. Release 1.0 was rebuilt in a
clean clone at commit 3a5eb6a (``make -j 2 final-lane views-lane
final-top``, empty ``build/`` and ``HOME``); its routed top DEF equals
release 1.0's (``f6740bb3...``, see the record of release 1.1, Layouts) and
its lane DEF release 1.2's (``51eaa1c9...``). Then, in that clone::

    signoff run signoff/pte_top.toml --only slack,electrical --out build/signoff/pte_top.retry -j 2
    make metrics-top HOLD_GAP=9          # with build/signoff/pte_top linked to that run's folder

Sign-off's electrical check passes again, and its report holds every pin to
the data limit::

    PASS  electrical   13 of 13 items passed, 266 s
    slew/func/SS: 0 pins over; worst rebuffer5/A 0.1341 ns (at most 0.16)
    figures: period_ns=1 setup_slack_ns=0.020307 hold_slack_ns=0.01491

while the layout metrics, on that run's own netlist and SS extraction, read
the same clock net as before::

    transition: 25380 nets, 627 of them clock nets, worst 112.2 ps on data and 102.5 ps on clock nets

So sign-off 1.6d still passes a propagated tree's pins over the constraints'
100 ps clock-path limit, and the row stays open with its 'tool:' reason.
