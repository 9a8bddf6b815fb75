Clocks, resets and modes
========================

Clocks
------

========= ========= ========= ========= ===================================================
Clock     Port      func      shift     Contents
========= ========= ========= ========= ===================================================
clk       clk       1.000 ns  4.000 ns  lanes, sequencer, fill, points, reduction, results
axi_clk   axi_clk   2.000 ns  4.000 ns  register slave, register file, pose shadow
========= ========= ========= ========= ===================================================

``axi_clk`` is divided from ``clk`` outside the block and arrives with its
rising edges aligned to every second rising edge of ``clk``. Both clocks are
created on their ports and timed together, so every path between them is an
ordinary synchronous path of 1 ns or 2 ns, and there is no synchronizer on
data. The skew between the two ports is at most 25 ps (see
:doc:`integration`). The constraints add it to the setup and hold uncertainty
of every path between the clocks.

Commands from the register slave to the core are toggles, and the core acts
once for each change that it sees. Events from the core to the slave are
levels, or toggles that the slave compares with its own copy. A toggle is
safe against the two-to-one clock ratio: a level launched by ``axi_clk`` is
seen on two consecutive ``clk`` edges, which a toggle turns into one change.

Clock trees
-----------

Each level has its own tree. The lane's tree is built by the tree builder on
the lane's registers and clock gates. Its six memories are taken off the
clock first, because the builder would give them a short branch of their own
about 150 ps ahead of the registers, and are then fed from one driver amid
their pins, tapped from the tree net whose arrival best matches the
registers' mean. The lane's views state its insertion delay (about 245 ps at
SS, 180 ps at TT and 145 ps at FF) as clock tree path arcs on ``clk``.

The top's ``clk`` tree starts at the west pin and runs along the spine to the
eight lane pins, the spine's registers and the port column. The builder
balances each lane pin against the spine's registers by the lane's insertion
delay, so lane pins are clocked about 270 ps ahead of the registers, but it
leaves some leaves of this 600 um tree up to 100 ps ahead of the rest. After
the tree is built, each leaf whose registers are clocked more than 15 ps
ahead of the mean of all registers gets a buffer in front of its driver, round
by round, and each lane pin is treated as one leaf, at its arrival plus the
insertion delay of the slow view. Leaf buffers that the builder left outside
the placement regions are moved to their registers first (see
:doc:`floorplan`).

``axi_clk`` reaches only the register slave at the west end, so its own tree
is about 450 ps shorter than ``clk``'s. A chain of buffers behind the
``axi_clk`` pin then brings the mean arrival at its registers that exchange
data with ``clk`` registers to the mean arrival at those ``clk`` registers,
so the crossing paths need no hold repair beyond their uncertainty.

The port budgets count from the mean arrival at the registers (see
:doc:`budgets`), so the tree's insertion delay does not enter them.

The top's ``clk`` tree is routed on M6 and M7. Its trunk nets between
branch buffers run up to 180 um along the spine, and on M4 and M5 one of them
reached 101 ps of transition against the 100 ps limit.

Latency and skew
~~~~~~~~~~~~~~~~

At SS the top's registers are clocked about 640 ps after the ``clk`` pin (the
flow's extracted routes of the run of record read 601 to 683 ps, and
sign-off's clock latency figure is given in the runs record). Three parts
set it:

================================== ============ ==============================================
Part                               At SS        Set by
================================== ============ ==============================================
root buffer and trunk to the       about 230 ps the west clock pin and the 300 um from it to the
middle of the spine                             middle of the spine, three BUFx12 stages
branches to the lane pins          110 to 210   the lanes' spread along the spine, 605 um
                                                in all
lane's own tree                    about 250 ps the lane's view (``max_clock_tree_path``)
================================== ============ ==============================================

The builder balances each lane pin against the spine's registers by the
lane's insertion delay, so the lane pins are reached at 340 to 440 ps, and
the spine's registers, the lanes' registers and the port column's
registers all sit near the same mean. ``axi_clk`` reaches only the register
slave, so the chain of buffers behind its pin (13 BUFx4, about 400 ps) is
what brings its crossing registers to ``clk``'s latency.

Skew, 81.6 ps among the top's own registers in the flow's report, comes from
the spread that the leaf balancing leaves (a 15 ps window round by round),
from the port column's gated leaves, and from the routes, which the
placement-based estimate of the tree cannot foresee.

A shorter trunk buys setup only where the launch and capture clocks share
little of it. Inside one lane, and between registers of one spine branch,
clock reconvergence pessimism removal takes the shared trunk out, so its
length costs nothing there. Between ``clk`` and ``axi_clk`` the two trees
share no path, so each picosecond of latency on both sides costs 0.1 ps of
setup through the 5% derates (about 64 ps at 640 ps), and the worst top-level
path of the run of record is such a crossing (``axi_reset_n`` to
``u_fill_bcast.fill_ready``). The clock pins stand on the west edge, as
the interface requires, so the trunk cannot start nearer the middle. A trunk
100 ps shorter on both clocks would gain about 10 ps on the crossing paths. The top meets setup at sign-off
with the tree as it is, so it was not changed for this.

The 1.1 GHz grade's trees
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's trees are built by the same steps, with three more at the top,
each set in the top's grade settings:

* Right after the builder, every net of the tree longer than 120 um gets a
  buffer, before the leaves are balanced. Two trunk nets of release 1.0's
  tree run 171 and 194 um of M6 and M7 between BUFx12 stages and read
  102.5 ps at SS on sign-off's extraction, over the 100 ps clock limit
  (see the record Clock net transitions of release 1.0 in the runs folder).
* A clock gate whose registers are clocked early as a group gets its delay
  in front of the gate, before the leaves are balanced. Behind the gate the
  same delay had left the result port's entry gates clocked 200 ps ahead
  of their registers, and their enables from ``result_ready``, which
  arrives 500 ps after the mean clock, missed setup by up to 40 ps after
  the tree and 7.8 ps on extracted routes.
* At the end of the tree and global route stages, each clock buffer whose
  net is over 70 ps is swapped for the next stronger one, and a clock gate
  over it gets a buffer beside its output. The leaf delays of the port
  column had hung twelve BUFx4 on one BUFx4, at 106 ps. The flow's
  estimates read these nets about a fifth lower than sign-off's
  extraction: sized for 85 ps, the first release run of the grade left one
  net at 107.9 ps, and sized for 70 ps, release 1.1's worst clock net reads
  90.4 ps at SS. The sizing looks at nets at SS, not at register pins at
  TT, whose limit is 60 ps: release 1.1's top reads 59.989 ps there.

The lane's tree is built as in release 1.0.

Release 1.2 tree of the 1.0 GHz top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps release 1.0's lane, floorplan and placement and builds the
top's ``clk`` and ``axi_clk`` trees again with five more steps, each set in
the top's settings (``flow/pte_top/setup.tcl``) and left out for the grade:

* Every net of the tree longer than 120 um gets a buffer right after the
  builder, and those wire buffers, which the repair takes from the
  libraries (``BUFx4f``, ``BUFx6f``), become ``BUFx12`` like the trunk they
  stand on. Release 1.0's two trunk nets of 171 and 194 um of M6 and M7
  read 102.5 ps at SS on sign-off's extraction.
* A net that clocks more than 32 registers is split by location onto
  copies of its buffer, each fed from the buffer's own input, so the branch
  keeps its depth. The builder fills a leaf with up to 64 registers, and the
  grade's leaf of 64 point data registers on one ``BUFx12`` reads 59.989 ps
  at TT, which no stronger buffer can relieve. Leaves of 32 on a ``BUFx8``
  read at most 47.9 ps at TT on release 1.0's top.
* Each clock driver over 70 ps at SS is swapped for the next stronger
  buffer of the tree's list, and a clock gate over it gets a buffer beside
  its output, at the end of the tree stage and again on the global routes.
* From release 1.3 on, a net that the strongest buffer, ``BUFx12``, still
  drives over 70 ps has its loads split in two by location, the second half
  on a copy of the buffer fed from the same net. With the spare flops among
  the sinks, the builder hung seven clock gates 126 um apart on one
  ``BUFx12``, which read 77 ps on the global routes and 113.5 ps on the
  flow's extraction of the routed top. The copy is one more load on the net
  above, which can then go over 70 ps in turn, so the sizing repeats for up
  to ten rounds, one for each level of the tree.
* The held nets (``scan_en``, ``test_mode``) are repaired once more after
  the last timing repair of each stage and on the global routes. Timing
  repair resizes cells on nets that the constraints hold constant without
  seeing their transition, and on the first layout of this tree it left
  ``scan_en``'s chain on one ``HB1xp67`` that sign-off read at 184 ps.

Sizing targets
~~~~~~~~~~~~~~

The margins of release 1.2 are 95 ps on every clock net at SS and FF on
sign-off's extraction, 5 ps under the 100 ps limit, and 57 ps at every
register and clock gate clock pin at TT, 3 ps under sign-off's 60 ps.

The flow's extraction and sign-off's read the same rules file, but with two
different extractors, and sign-off gives the cut layers the kit's
resistances. On the clock nets of release 1.0's and 1.1's tops, sign-off
reads the wires' resistance within 0.2% of the flow on every layer, the
vias 3 to 5% higher, and the capacitance per micron 26 to 28% lower on M2,
8 to 15% lower on M3 to M5, 3 to 4% higher on M6 and within 1% on M7. The
flow's extraction with the kit's cut resistances and sign-off's process
corner gave the same capacitance as before, so no setting of the flow
correlates the two, and the sizing target carries the difference instead.

The transition that sign-off reads on a clock net, over the flow's reading
on its own extraction, has a median of 0.99 on both tops and reaches 1.12
on the long M6 and M7 nets of the trunk (release 1.0, 627 nets; release
1.1, 495 nets, up to 1.09). The drivers are sized on the global routes,
whose estimate reads the nets of 60 ps and more up to 1.04 times lower than
sign-off. The worst case seen is release 1.1's first run, whose net sized
for 85 ps read 107.9 ps at sign-off, 1.27 times the target. For 95 ps that
gives 74.8 ps, and the target is 70 ps, the grade's. Leaf nets lie on M2 to
M5, where sign-off reads less capacitance than the flow, and at TT a leaf
reads about 0.71 of its SS transition (release 1.0's worst leaf, 79.6 ps at
SS and 56.8 ps at TT), so a leaf sized for 70 ps keeps its register and gate
pins near 50 ps at TT. The figures are in the record of release 1.2 in the
runs folder.

The trunk buffers and the larger drivers lengthen the tree by about 30 ps
at SS. The paths between ``clk`` and ``axi_clk`` see it on both sides
(0.1 ps of setup a picosecond through the derates), about 3 ps, which the
crossing budget of :doc:`budgets` covers.

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and
``axi_rst_n`` for ``axi_clk``. Each is sampled by a two-flop synchronizer in
its own domain (``pte_reset_sync``) and then drives synchronous resets
through a registered distribution that holds reset for at least two cycles.
The ports' handshake registers (the AXI ready and valid outputs,
``fill_ready``, ``point_ready`` and ``result_valid``) are also reset from the
distribution register's next value, so each port is closed from the first
cycle of its domain's reset. That value is formed from the synchronizer's
second stage, before the test bypass, so the reset pins never reach the port
registers in one cycle.
No flop outside the synchronizers has an asynchronous reset, because ASAP7
has no scan flop with one. In test mode the raw reset pin replaces each
synchronizer output. A clock gate in front of registers that have a reset is
opened by the reset, so a gated group is reset even while its enable is low.

Each domain sees the other's distributed reset as a synchronous level.
During a reset of either domain the core copies each command toggle of the
slave into its own comparison register, and the slave does the same with the
core's toggles, so a reset never creates or repeats a command. The outcome
of each reset alone is given in :doc:`interface`.

The lanes receive the top's distributed core reset on their ``rst_n`` port
through two registers, one in the column stage and one in the lane bank, so
they enter and leave reset two cycles after the sequencer. They are out of
reset before the first fill or point beat can reach them.

Modes
-----

====== ======== ========== ===============================================
Mode   scan_en  test_mode  Timed
====== ======== ========== ===============================================
func   0        0          clk 1 ns, axi_clk 2 ns
shift  1        1          both clocks 4 ns, scan paths
====== ======== ========== ===============================================

Every flop except the reset synchronizers is a scan flop. ASAP7's scan flop
has only an inverting output, so each chain inverts. The lane has eight
chains and the top four of its own, with the ``axi_clk`` flops on chain 3.
Chain ``4 + 8i + k`` at the top ports is chain ``k`` of lane ``i``. A chain
never ends on a synchronizer's first stage, and a lockup latch stands where
a chain changes clock. Clock gates are ``ICGx1`` cells behind a wrapper with
their test enable on ``scan_en``.
