Revision B
==========

Runs 18 (lane) and 19 (top) are revision B: ``make signoff-revb
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` at commit B_COMMIT, in a clean clone
that held copies of the routed databases of runs 16 and 17 (``build/lane``,
``build/top`` and ``build/synth``), so that the ECO started from the
databases of the run of record. The lane's and top's final stages were
content-stamped under an absolute path of the route repair hook in that run,
so the clone's make reran them once; both came out byte for byte equal to
runs 16 and 17 (DEF, netlist and extraction compared), and the ECO read
those.

Violations of A against B's limits
----------------------------------

Revision A's flow already repairs toward B's limits (budgets chapter, Hold
targets; data nets to 120 ps), so the counts that every A run records were
nil for runs 16 and 17: no hold endpoint under 5 ps plus the flat-to-block
gap, and no data net over 120 ps, at SS or FF, in the layout tool's reading.
Sign-off's timer reads the transition behind a resistive wire higher than
the layout tool does, and the ECO's own check with it (pins over 97% of
120 ps, A's routed netlists and the flow's extraction) found:

========= ============================================ ======================================
Level     Class                                        Found in A
========= ============================================ ======================================
lane      slew, SS                                     15 pins on 3 nets, worst 119.4 ps
lane      slew, FF                                     none
lane      hold, SS and FF, under 10 ps plus 9 ps       none (worst 12.4 ps at FF)
top       slew, SS                                     22 pins on 10 nets, worst 141.0 ps
top       slew, FF                                     none
top       hold, SS and FF, under 10 ps plus 9 ps       none (worst 14.3 ps at FF)
========= ============================================ ======================================

At the top, 12 of those pins were over 120 ps at sign-off in A's own
reading of run 17 (worst 134.1 ps at ``rebuffer5/A``), where A's limit is
160 ps.

What the ECO changed
--------------------

One round was enough at each level: after it the check found no pin over
116.4 ps at either corner. Every change is a slew repair of the driver:

========= ========================================================== ===========================
Level     Changes                                                    Share of A's instances
========= ========================================================== ===========================
lane      3 resized (a BUFx5 to BUFx10, two delay cells to BUFx2),   4 of 33,267, 0.012%
          1 of them moved by 0.27 um when legalized
top       10 resized (BUFx2 to BUFx4, BUFx3 to BUFx6f, BUFx4 to      17 of 24,372, 0.070%
          BUFx8, two delay cells to BUFx2), 7 of them moved by
          0.3 to 3.3 um when legalized
========= ========================================================== ===========================

No cell was added. Hold kept its margin at both corners, so the hold class
changed nothing. Replacing the two delay cells by buffers took some hold
delay off their paths, which stayed above the target.

Sign-off of revision B
----------------------

========================= ============ ============================================
Step                      Duration     Verdict
========================= ============ ============================================
B_STEPS
========================= ============ ============================================

B_FIGURES

Setup is unchanged by the ECO at both levels: the resized drivers sit on
nets with over B_SETUP_ROOM ps of setup slack, and sign-off's setup WNS of
B equals A's (lane +24.8 ps, top TOP_SETUP_B ps).
