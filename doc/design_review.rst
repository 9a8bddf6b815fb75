Design review
=============

The plan was read by reviewers who had no part in it and were given only the
requirements and the plan. Each finding below has a failing case, and the
plan was fixed as stated. The last column names the test or run that covers
the finding. A finding stays open until that test or run exists and passes. The
status is that of the runs recorded in the runs table.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - START written on ``axi_clk`` is a level for two ``clk`` cycles, so an idle
       sequencer takes it, sees it again while busy and runs a second iteration
       with the same pose. A one-cycle done pulse from ``clk`` can fall between
       two ``axi_clk`` edges and be missed.
     - high
     - Commands from the slave are toggles, acted on once per change. Events
       from the core are levels or toggles.
     - bench run ``starts``
     - passes
   * - R2
     - A pending start followed by ``axi_rst_n`` alone runs with a reset pose.
       ``rst_n`` alone while the slave runs loses a START that was answered OKAY.
     - high
     - Each domain sees the other's reset as a level. Core commands are refused
       with SLVERR while the core is in reset. START snapshots the pose when it
       is accepted.
     - bench run ``resets``
     - passes
   * - R3
     - The kit's SRAM model ORs a write into the old word and starts unknown, so
       a second tile is ORed into the first.
     - high
     - The project's own SRAM models overwrite and return unknown data after a
       cycle without an enabled read. They are named as the macros' models for
       sign-off.
     - bench run ``complement``
     - passes
   * - R4
     - South port nets routed over a south lane to the spine reach 125 to 142 ps
       of transition, over the 120 ps of revision B, and no buffer can be added
       over a lane.
     - high
     - A port column about 30 um wide between lanes 1 and 2 holds the south
       pins' buffers and first registers. No top net runs over a lane.
     - routed top with the transition of every south port net, and the
       floorplan check
     - passes (worst 87.5 ps at SS, run 15)
   * - R5
     - Revision A closed only to its own limits leaves every SRAM input's hold
       and every net between 120 and 160 ps to the ECO, about 2.4% of a lane
       for hold alone against the 3% cap.
     - high
     - Revision A repairs toward the revision B targets as margins and every
       routed run records the count of revision B violations.
     - runs table column of revision B violations
     - recorded for every routed run
   * - R6
     - A point behind the camera projects into the band through a negative
       reciprocal, and a depth near zero wraps back into the tile.
     - medium
     - The depth test against a minimum comes before the reciprocal, and pixel
       coordinates saturate, with saturation making the point an outlier.
     - model cases and bench run ``edges``
     - passes
   * - R7
     - Eight lane sums near ``2^44`` overflow a 48-bit total.
     - medium
     - The reduction tree is 51 bits wide and the word is sign-extended.
     - bench run ``maxsum``
     - passes
   * - R8
     - Result-buffer pointers behind a closed clock gate miss the reset and show
       a stale word after it.
     - medium
     - Every clock gate in front of registers with a reset is opened by the
       reset, which is held at least two cycles.
     - bench runs ``resets`` and ``backpressure``
     - passes
   * - R9
     - Three facing macro pairs do not fit the lane and push utilization to 58%.
     - medium
     - The point macros are stacked in one column, and the outline comes from
       the macro row and the 53% rule.
     - lane placement (macro row 115.6 um, utilization 53.1%) and the floorplan
       check
     - passes
   * - R10
     - No clock tree plan. Hold across the two clock trees needs about 200 ps of
       delay on every crossing bit.
     - medium
     - A clock tree plan in :doc:`clocking` and :doc:`floorplan`, balanced at the
       crossing registers.
     - post-CTS run with latency at the crossing registers, and flat timing
     - passes (crossing registers at 685 and 676 ps in run 15, flat timing met at SS and
       FF)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - After an odd number of starts, a reset of one domain alone leaves the
       command toggle and the core's copy different, and the core runs an
       iteration that was never requested.
     - high
     - During either reset the core loads its copy from the toggle, and commands
       are refused until both domains are out of reset.
     - bench run ``resets``
     - passes
   * - S2
     - A start queued behind a running iteration could use the pose written
       after it, or a mixture of two poses.
     - high
     - START takes a snapshot of the pose shadow when it is accepted.
     - bench run ``posequeue``
     - passes
   * - S3
     - Skew between the ``clk`` and ``axi_clk`` ports was assumed to be zero, so
       a crossing path that passes at the block can fail in the chip.
     - medium
     - A maximum port skew of 25 ps in :doc:`integration`, added to the setup
       and hold uncertainty of every path between the clocks.
     - constraints, early sign-off of each level
     - passes
   * - S4
     - The plan said both that an AXI reset cannot change a pending start and
       that any reset cancels it.
     - medium
     - An accepted start survives a reset of the register domain alone. Only
       ``rst_n`` cancels it, and STATUS records that.
     - bench run ``resets``
     - passes
   * - S5
     - A point sent to a lane that holds 512 either hangs the point port or
       overwrites point 0.
     - medium
     - The point is accepted and discarded, the store is unchanged, and a
       sticky overflow bit is set.
     - bench run ``overflow``
     - passes

1.1 GHz grade
-------------

The plan of the 1.1 GHz grade was read against the requirements, the
grade's limits, the testbench and release 1.0's records.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - A pipeline register added where the implementation cannot close a
       path gives 5,210 cycles an iteration, and the testbench requires
       exactly 5,209 at ``POINT_INTERVAL`` 10. A hardened lane cannot take
       a parameter from the top either.
     - high
     - The grade is an implementation of release 1.0's RTL with its cycle
       behaviour. A path that the implementation cannot close stays open
       with its figure.
     - the grade's sign-off bench at 0.909 ns (``bench_iteration_cycles``),
       and sign-off's equivalence and RTL checks of the grade's netlists
     - passes
   * - G2
     - A path between ``clk`` and ``axi_clk`` shares no tree cell, so the
       5% derates take about 62 ps of its 620 ps of insertion on both
       sides, and release 1.0's worst top path, such a crossing at
       +20.3 ps, reads about -70 ps at 909 ps.
     - high
     - The budgets chapter counts the derates on the unshared insertion of
       each side. The plan was to place the crossing registers together near
       the junction of the two trees. The grade's routed top met every
       crossing with release 1.0's placement regions and its chain of
       buffers behind ``axi_clk``, so the registers were not moved.
     - flat timing of the grade (``make flat-timing-1100``), which gives the
       worst crossing of each direction with its launch and capture
       latency, recorded for release 1.1 (+45.9 ps at SS)
     - passes
   * - G3
     - Sign-off runs the power workload at the design description's first
       clock, 1.0 ns in release 1.0's descriptions, and fails it more than
       1% away from the constraints' 0.909 ns. Changing those descriptions
       would break release 1.0's own check.
     - high
     - The grade has design descriptions of its own with ``clk`` at
       0.909 ns and ``axi_clk`` at 1.818 ns.
     - sign-off's power check of both configurations of the grade, with the
       workload at 0.909 ns in the release 1.1 record
     - passes

Release 1.3 spare cells
-----------------------

The plan of the spare cells was read against the requirements, the limits
and release 1.2's records. The ids are those of this reading.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 28 20 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - Spare flops with their clock tied are registers without a clock,
       which sign-off's constrained check and the flow's own constraint
       check report as unclocked, in both modes and revisions.
     - high
     - Each spare flop is a sink of the nearest ungated register's clock,
       ``axi_clk`` in its region and ``clk`` elsewhere, with D, SE and SI
       tied. The tree balances it and the clock margins count its pin.
     - sign-off's constrained and clocks checks of ``pte_lane``,
       ``pte_top``, ``pte_lane_b`` and ``pte_top_b`` in the release 1.3
       run, in func and shift
     - passes
   * - S2
     - A fix that hangs a tied spare flop on a leaf adds an unbalanced sink,
       and leaves the used flop off the scan chains while a scan check that
       exempts spares by name stays quiet.
     - high
     - Spare flops are clocked when the tree is built. The scan check
       exempts only spare flops whose output drives nothing, and a fix
       stitches a used spare flop into the nearest chain.
     - ``make test-scan-spares`` (in CI), whose case with a spare flop
       driving logic must fail the scan check
     - passes
   * - S3
     - Revision B is made by its ECO on revision A. After a metal fix on A,
       that ECO would pad the fix's new paths with new base cells, so B's
       base layers would differ from the B that ships.
     - high
     - A metal fix is a script on each revision's own routed database of
       release 1.3, with hold and slew cells taken from the spares. B is
       not derived again from a fixed A.
     - the release 1.3 record, which names each revision's routed database
       as the start of a later fix
     - recorded
   * - S4
     - Clusters only below the lane's macro row leave the slot beside the
       point macros about 85 um from a cluster, and top buffers in the
       channels over 20 um from the spine. 1% of the lane's cell area moves
       its utilization by about 0.55 points.
     - medium
     - The grid covers every rectangle of rows that holds logic, the lane's
       slot included. The 20 um rule is checked on the routed database,
       and the cost is stated.
     - the spare check of each routed level (``make spares-lane``,
       ``spares-top``, ``spares-lane-b``, ``spares-top-b``) in the release
       1.3 run, with the worst distance and the spare area share
     - passes
   * - S5
     - The grade runs the same placement scripts, so spares inserted there
       would change its placement and its DEFs would no longer equal
       release 1.1's.
     - medium
     - Spares, and the split of clock nets that came with them, are
       inserted only under settings that the grade's settings turn off.
     - the grade's layouts rebuilt once after the flow change, with DEF
       hashes equal to release 1.1's (release 1.3 record)
     - passes
