1.1 GHz grade
=============

The grade is release 1.0's RTL built again for ``clk`` at 909 ps and
``axi_clk`` at 1,818 ps, with revision B's hold uncertainty (10 ps) and data
limit (120 ps), into release 1.0's outline, pins, lane placements and power
grid. These runs took it from the first synthesis to a routed layout of
both levels that passed sign-off's timing and electrical checks. Each level
was built by ``make layout-1100`` (lane six threads, top eight), and the
figures below are the flow's own timing on extracted routes (SS and FF
together, 5% derates, 30 ps of setup uncertainty) unless a line says
sign-off.

Lane
----

Run 24, the lane's first placement at 909 ps, was synthesized for the
grade's period (26,847 cells, 16.0% SLVT, against release 1.0's 25,973 and
13.3%) and repaired against the grade's 120 ps data limit from the first
placement on. It met setup with room (+43.1 ps at placement, +21.4 ps on
extracted routes) but filled 57.1% of the lane's rows at placement, against
the 53% that sized the outline and the 56% that the layout metrics allow::

    3_place: 37575 cells and 1498 taps, cell area 5012.3 um2, row area 8779.2 um2, utilization 57.1%

The cell counts of the placed netlists showed where the area went. Against
release 1.0's placement the grade had 1,767 more buffers and 3,635 more
inverters, from the placement's slew repair at 120 ps (289 buffers on 194
nets, against 53) and the timing repair that follows it. The clock tree
stage repairs every data net toward the limit again once the tree is built,
so the first placement is now repaired against release 1.0's 160 ps, as
release 1.0 does, and the later stages hold the nets 15 ps under 120 ps.

A trial from release 1.0's synthesized netlist (1.0 ns) in place of the
grade's placed at 56.3% and routed at +12.6 ps, so the grade keeps its own
synthesis.

Run 25 (commit 8899699) placed at 54.2% and routed at +19.1 ps setup and
+12.5 ps hold in the flow. Its sign-off passed every check but the record,
which had no row yet for the grade::

    PASS  slack        36 of 36 items passed, 393 s
    figures: ... power_mw=42.38 period_ns=0.909 setup_slack_ns=0.025584 hold_slack_ns=0.012281
    SIGNOFF FAIL pte_lane_1100 (not signed off): 29 passed; failed: record

Run 28 (commit 7f21a32) took the lane's minimum port delays from the top's
measured arrivals (+12 ps at the inputs, -50 ps at the outputs, see
:doc:`lane_early_arrivals` and the budgets chapter), which moved the lane's
hold repair from its inputs to its ``dr_data`` outputs. It routed at
+12.9 ps setup and +12.4 ps hold in the flow, and its sign-off is the
grade's release run.

Top
---

Run 26, the top's first clock tree at 909 ps, missed setup by 40.5 ps, and
on extracted routes by 7.8 ps, on 13 endpoints, all of them the result
port's entry clock gates, whose enables come from ``result_ready``::

    -7.81  result_ready -> u_result_port.gen_entry[5].u_entry_gate.u_icg/ENA

``result_ready`` arrives 500 ps after the mean clock arrival at the
registers. The gate's clock pin was reached at 471 ps and its registers at
671 ps, because the leaf balancing had put the delay that brought these
registers to the mean behind the gate, on its leaf buffers. The enable
check is against the gate's own clock, so it lost those 200 ps. Early gated
branches now get their delay in front of the gate (``balance_gated_branches``
in the top's grade settings), which took the clock tree stage from -40.5 to
+10.5 ps and the extracted routes from -7.8 to +11.0 ps (run 27, commit
8899699).

Run 27 left 16 clock pins between 104.9 and 120.6 ps on extracted routes,
against the 100 ps clock limit. Twelve of them were leaf delay buffers of the
port column that the balancing had hung on one BUFx4 (``clkbuf_8_3__f_clk``,
106 ps at its loads). At the same time release 1.0's top was found to read
102.5 ps at SS on two trunk nets of its tree (:doc:`clock_net_check`), which
sign-off's electrical check passes because it holds a tree's pins to the
data limit. Run 29 (commit 7f21a32) therefore buffers every tree net longer
than 120 um right after the builder, before the leaves are balanced, and at
the end of the clock tree and global route stages swaps each clock buffer
whose net reads over 85 ps for the next stronger one, or buffers the output
of a clock gate over it. Run 29 routed at +18.2 ps setup and +11.0 ps hold,
with no clock or data pin over its limit in the flow's reading and the
worst crossing between the clocks at +18.2 ps.

Sign-off of run 29 (the lane of run 28 beside it) then failed two checks of
the top, the frozen check, which is taken up below, and the electrical
check::

    FAIL  frozen       2 of 4 items passed, 342 s
            fail pins: 92 changes: axi_clk (was M6 0.0 152.064 0.069 152.096, is M6 0.0 151.424 ...
    FAIL  electrical   11 of 13 items passed, 803 s
            fail slew/func/SS: 3 pins over; worst load_slew15321/A 0.143 ns (at most 0.12),
            u_axi_regs.gen_field[10].gen_byte[1].byte_value[4]$_DFF_P_/SE 0.1235 ns (at most 0.12)
    PASS  slack        36 of 36 items passed, 808 s
    PASS  clocks       16 of 16 items passed, 1215 s

The pin placer orders the top's west pins by the netlist, and the grade's
netlist is not release 1.0's, so 92 west pins had moved. The grade's top
now copies each west pin's shape from release 1.0's floorplan
(``TOP_PIN_SOURCE``), and the copied PINS section equals release 1.0's line
for line (commit 60f6373).

The three slew misses were pins that the layout tool read far lower than
sign-off's timer, on the same extraction:

=================================================================== ======== ========
Pin                                                                 flow     sign-off
=================================================================== ======== ========
``load_slew15321/A``, behind a BUFx3 and a long wire                75.9 ps  143.0 ps
``u_axi_regs...byte_value[4]$_DFF_P_/SE``, on a scan enable net     27.6 ps  123.5 ps
``load_slew15327/A``, on the same net                               27.3 ps  123.4 ps
=================================================================== ======== ========

The first is the effective-capacitance reading that the tools folder
describes. The scan enable nets are held constant by the functional
constraints, and the timing repair had put delay cells (HB1xp67) on two of
them. OpenSTA on the flow's own extraction read 14 pins over 116.4 ps. The
grade's routed top therefore goes through revision B's ECO script once
more, under the grade's constraints, with its slew targets from sign-off's
timer (``make slew-top-1100``, commit ea13597). On the rebuilt top it
resized two delay cells on scan enable nets to BUFx2 in one round, after
which OpenSTA found no pin over 116.4 ps at SS or FF::

    slew targets: load_slew14681 from HB1xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R
    slew targets: load_slew14689 from HB1xp67_ASAP7_75t_R to BUFx2_ASAP7_75t_R
    eco changes: 0 added, 2 resized, 1 moved, 0 removed, of 25258 instances

Run 30 (commit 0e11b33) was the first ``make signoff-1100`` from a clean
clone (``SIGNOFF_JOBS=8``). Its layouts were byte for byte those above, and
release 1.0's revision A, which it builds beside the grade, came out with
release 1.0's DEFs. The lane passed sign-off (``SIGNOFF PASS pte_lane_1100:
28 passed``, setup +20.0 ps, hold +10.6 ps). The top missed setup on one
endpoint::

    FAIL  slack        35 of 36 items passed, 970 s
            fail setup/func/SS: -0.005667 ns (at least 0), result_ready to u_result_port.read_pointer[1]$_DFFE_PP_/D;
            1 of 11340 endpoints miss, by 0.005667 ns in all

``result_ready`` is timed 500 ps after the mean clock arrival, which
sign-off takes at the register nearest that mean,
``u_result_port.gen_entry[2].entry_word[35]``, at 743.4 ps. The read
pointer is clocked at 625.7 ps, 118 ps ahead of it, behind a leaf that the
balancing had judged at the mean with the placement's wire estimates. The
flow read the same path at +12.6 ps, because the register nearest the mean
on the flow's extraction is clocked 18 ps earlier than sign-off's. Flat
timing of run 30 read the same miss (-6.18 ps at SS) and every other path
met, the paths between the clocks with +32.2 ps (``axi_clk`` to ``clk``)
and +109.8 ps (``clk`` to ``axi_clk``) of setup at SS.

The top now keeps 30 ps of setup in hand in the repair on extracted routes,
in place of 10 ps (commit d8d9123). The flow then read +31.2 ps, and
sign-off's slack and electrical checks of the rebuilt top passed with
+10.6 ps of setup and +11.8 ps of hold::

    PASS  electrical   13 of 13 items passed, 339 s
    PASS  slack        36 of 36 items passed, 340 s
    figures: period_ns=0.909 setup_slack_ns=0.010551 hold_slack_ns=0.011817

Run 30 was stopped in the top's DRC, and the release run started again from
a clean clone at commit d8d9123 (:doc:`release_1100`).

Before and after
----------------

======================================= ======== ======== ======== ======== ========
Figure (flow, extracted routes)         run 24   run 25   run 26   run 27   run 29
======================================= ======== ======== ======== ======== ========
level                                   lane     lane     top      top      top
placed utilization                      57.1%    54.2%
setup WNS at SS, clock tree stage (ps)  +16.9    +21.3    -40.5    +10.5    +5.2
setup WNS at SS, routed (ps)            +21.4    +19.1    -7.8     +11.0    +18.2
hold WNS, routed (ps)                   +12.3    +12.5    +11.1    +11.6    +11.0
pins over their limit, routed           0        0        14       16       0
======================================= ======== ======== ======== ======== ========

Not checked in these runs
-------------------------

The DRC of runs 29 and 30's tops was not judged, because their sign-off
was stopped before it ended. Run 29's power and drop ran without the lane's
report and could not read it. Run 30's top passed every other check of
sign-off, power, drop, LVS and routing among them. The crossings' latencies and slack at sign-off,
the flat timing across both levels and the layout metrics of the grade are
those of the release run.
