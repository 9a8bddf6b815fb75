Integration notes
=================

The block is integrated as one hard macro, ``pte_top``, which contains the
eight placed copies of ``pte_lane``. The chip places ``pte_top`` whole and
connects its ports, clocks, resets, supplies and scan ports as described
here. The lane's own files are delivered with it for timing the top's
netlist with its lanes.

Clocks
------

``axi_clk`` must be ``clk`` divided by two by the chip's clock controller, with
its rising edges aligned to every second rising edge of ``clk``. The skew
between the ``clk`` and ``axi_clk`` ports, at every corner, must be at most
25 ps. The block's constraints add these 25 ps to the uncertainty of every
path between the two clocks, which gives those paths 55 ps of setup and
30 ps of hold uncertainty (35 ps in revision B). A larger skew needs a new timing run with the
larger figure.

The top's timing views state the insertion delay of each clock as clock
tree path arcs on its port, and the chip's tree is balanced against them.
The external delays of the ports count from the clock arrival at the
block's registers, so the insertion delay does not enter them (see
:doc:`budgets`).

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous inputs. Each is synchronized in
its own domain and then distributed as a synchronous reset, so a reset takes
effect only while its clock runs. A reset takes effect at most four cycles
of its clock after the pin falls and ends three cycles after the pin rises.
The outcome of each reset alone is given in :doc:`interface`.

The two resets may be asserted and released at any time, independently and
in either order. At power-up:

#. ``rst_n`` and ``axi_rst_n`` are held low, with ``scan_en`` and
   ``test_mode`` at 0, while both clocks start.
#. Each reset stays low for at least two cycles of its clock once the clock
   runs.
#. The resets are released in either order.
#. The host reads STATUS until CORE_RESET (bit 2) is 0 before it writes bits
   0 to 2 of CONTROL, which are answered with SLVERR until then.

The constraints bound the route from each reset pin to its synchronizer to
1 ns and give the pins no hold requirement. While ``test_mode`` is 1 the
reset pins bypass the synchronizers, so the tester drives reset directly.

Ports
-----

The fill, point and result ports are on the south edge, in the order of the
South pin order table of :doc:`floorplan`, so that the vision front end abuts
them. The register, clock, reset and scan pins are on the west edge, and
their positions are given by the top's abstract. Every output is driven from
a register. The external delays, drivers and loads assumed for each port are
in :doc:`budgets`.

Supply
------

The block has a single supply domain. Its VDD and VSS pins are the M9 straps
over the whole die, and it must be fed from bumps at the sites given in the
Power grid section of :doc:`floorplan`, where sign-off's drop analysis fed
it. The feed points of those bumps are listed in
``signoff/pte_top.bumps.toml``.

The static drop is shared between the levels because their drops add, and
sign-off judged each level against its share below. The drop of the package
and of the chip's own bump feed comes on top and is budgeted by the chip.

======== ============================================ ====== =========
Level    From and to                                  Limit  At 0.63 V
======== ============================================ ====== =========
top      bump sites to its cells and the lanes' pins  2.0%   12.6 mV
lane     its supply pins to its cells                 1.0%   6.3 mV
block    bump sites to the lanes' cells               3.0%   18.9 mV
======== ============================================ ====== =========

The measured drops are kept with the run records, in Lane sign-off and Top
sign-off.

Test
----

In functional mode ``scan_en`` and ``test_mode`` must be 0. The scan outputs
then show the last flop of each chain and have no function, so they must
not be used. The functional constraints give the scan ports the four-cycle
timing of the shift mode. In shift mode both are 1, both clock ports are
driven at 250 MHz or slower, and the tester's scan data takes 40% of the
shift period at the ports.

The top's ports carry 68 chains: the top's own four, and the eight of each
lane, with chain ``4 + 8i + k`` at the ports being chain ``k`` of lane ``i``.
Each chain inverts, as :doc:`clocking` describes under Modes. The lengths
are those of the routed layouts:

================== ======== ===================== ==========================
Chains at ports    Clock    Origin                Flops a chain
================== ======== ===================== ==========================
0, 1, 2            clk      top                   1,463, 1,463, 1,462
3                  axi_clk  top                   340
4 + 8i             clk      lane i, chain 0       625
4 + 8i + k         clk      lane i, chain k       624 (k = 1 to 7)
================== ======== ===================== ==========================

The block holds 44,672 scan flops, and the longest chain takes 1,463 shift
cycles, 5.9 us at 250 MHz. Shift through all 68 chains is simulated on the
routed netlists by ``make scan-top``. No test patterns have been generated,
and the hand-off holds no scan description.

Hand-off files
--------------

``make handoff`` collects the files of each revision and level in
``build/handoff/<revision>/<level>/``, where the revision is ``A`` or ``B``
and the level is ``lane`` or ``top``, and lists every file with its SHA-256
in ``build/handoff/MANIFEST.sha256``. It takes the signed-off layouts as they
stand and rebuilds no stage. Each level's folder holds the same set of
files, where ``<design>`` is ``pte_lane`` for the lane and ``pte_top`` for the
top:

========================= ==================================================
File                      Content
========================= ==================================================
``<design>.gds``          layout, the top's with the lanes' layout merged in
``<design>.lef``          abstract with the pins and the blocked layers
``<design>_slow.lib``     timing model at SS (0.63 V, 100 C)
``<design>_typical.lib``  timing model at TT (0.70 V, 25 C)
``<design>_fast.lib``     timing model at FF (0.77 V, 0 C)
``<design>.v``            routed netlist without taps and fill
``<design>.spef``         parasitics extracted from the routed layout
``<design>_func.sdc``     constraints of the functional mode
``<design>_shift.sdc``    constraints of the shift mode
========================= ==================================================

The top's abstract blocks M1 to M9 over the whole die. The lane's abstract
leaves its M6 supply straps open for the top's vias and blocks the rest.

The timing models are written one corner at a time from the functional
constraints without their driving cells, because a driver at a port would
enter every arc that starts or ends there. The chip's constraints give the
drivers. The top's models take each lane as the lane's model of the same
corner. The models are written in functional mode and do not describe
shift timing, which is judged with the shift constraints on the netlists.

The constraints are written out after they are read on the routed netlist
with its extracted parasitics, and they need none of the project's helpers.
Each port delay refers to the clock arrival at one register inside the
level (``-reference_pin``), so the files apply to the level's own netlist
and not to a chip netlist that holds the level as a macro. The top's
netlist holds the lanes as instances of ``pte_lane``. It is timed either
with the lane's models in their place or flat, with the lane's netlist and
the lane's parasitics read under each lane instance.

Revisions
---------

Revision B is an engineering change on revision A's routed layouts. It is
the same block with a few cells added or resized, and it keeps A's outline,
pins and supply grid. It is timed with 10 ps of hold uncertainty and a
maximum data transition of 120 ps (see :doc:`budgets`). Its constraints are
A's with those two values changed, and the 25 ps port skew is still added
on paths between the clocks. Its files stand under ``B`` with the
same names as A's and replace them one for one. ``make handoff`` fails while
revision B's layouts are missing, and ``HANDOFF_REVISIONS=A`` limits it to
revision A.

Release 1.2
-----------

Release 1.2 replaces release 1.0 for the 1.0 GHz block. Its ports, pins,
outline, lanes, memories, supply grid and bump sites are release 1.0's, and
the lane's files are release 1.0's, byte for byte in both revisions. Only
the top's clock trees were built again. At SS the top's registers are
clocked about 653 ps after the ``clk`` pin and 654 ps after the ``axi_clk``
pin, against 615 and 623 ps in release 1.0, and the skew among them is
84 ps (64 ps). The top's timing views at SS, TT and FF state the new
insertion delays, and the chip's ``clk`` and ``axi_clk`` trees must be
balanced against release 1.2's views, not release 1.0's. The port budgets
count from the mean arrival at the registers, so the external delays of
:doc:`budgets` are unchanged.

Release 1.3
-----------

Release 1.3 replaces release 1.2 for the 1.0 GHz block. Its ports, pins and
pin order, outline, memories, lane placements, supply grid and bump sites
are release 1.2's, and so are both levels' die area and pins in the DEF,
byte for byte. Both levels carry spare cells in their base layers: 31
clusters in each lane and 86 at the top, each of two inverters, two NAND2,
two NOR2, an AOI21, an OAI21, an XOR2, a buffer, two scan flops and a high
and a low tie cell (see :doc:`floorplan`, Spare cells). The spares are
named ``spare_c<cluster>_<kind>_<index>``. Their gates have tied inputs and
open outputs, and their flops are clocked, outside the scan chains, so the
scan chains, their lengths and their ports are unchanged. A later fix in
the metal layers starts from each revision's own routed database of
release 1.3 and takes its cells from the spares.

The lane was placed and routed again, so its abstract, timing views,
netlist and extraction are new, and the chip must take release 1.3's lane
files together with its top's. At SS the lane's registers are clocked
216.8 ps after its ``clk`` pin with 35.0 ps of skew among them, against
215.0 and 47.7 ps in release 1.2, and the lane's views state the new
insertion delay. The top's registers are clocked about 629 ps after the
``clk`` pin and 642 ps after the ``axi_clk`` pin at SS, with 80 ps of skew,
against 653, 654 and 84 ps in release 1.2. The chip's trees must be
balanced against release 1.3's views. The port budgets count from the mean
arrival at the registers, so the external delays of :doc:`budgets` are
unchanged. The spare flops add 62 clock pins to each lane and 172 to the
top, and about 0.15 mW to each lane's power in sign-off's workload.

1.1 GHz grade
-------------

The 1.1 GHz grade is the same block for the same slot, at a faster clock.
``clk`` runs at 909 ps (1.1 GHz) and ``axi_clk`` at 1,818 ps, still divided
from ``clk`` with its rising edges on every second edge of ``clk``, and the
scan shift clock stays at 4 ns. The 25 ps port skew between the clocks and
every external delay, driver and load of :doc:`budgets` are unchanged. The
grade is timed with 10 ps of hold uncertainty and a maximum data transition
of 120 ps, as revision B is.

The grade is built from release 1.0's RTL, so its ports, registers, reset
behaviour and cycle counts are release 1.0's, and an iteration on a full
tile takes the same 5,209 cycles, 4,735 ns. Its outline, every pin with its
layer, shape, edge and order, the lanes' placements, the power grid and the
bump feed points are release 1.0's too, so the chip takes the grade in the
same place with the same routes to its pins and the same bumps.

What differs is the implementation: synthesis and sizing for the shorter
period, with more low-threshold cells within the 28% cap, the lane's minimum
port delays, the hold repair, and the clock trees, whose insertion delay
and skew the grade's timing models state. The chip's ``clk`` tree must be
balanced against the grade's models, not release 1.0's.

``make handoff-1100`` writes the grade's files in
``build/handoff_1100/1100/<level>/`` under the same names as release 1.0's,
with their own ``build/handoff_1100/MANIFEST.sha256``. The grade's
constraints in the hand-off are its own, written out as for release 1.0.

Estimates
---------

The memories have a typical timing view only. Every corner uses that view,
with the memories' cell delays derated by 10% each way, twice the cells'
derate. The following figures therefore rest on that view and are
estimates until the memories have a view at each corner:

* setup and hold of every path that starts or ends at a memory, in both
  levels' sign-off and in their timing models,
* the lane's timing models at every corner, and the top's through them,
* the memories' power, taken as in the Power section of :doc:`budgets`,
  and the static drop that includes it.

Memories
--------

Each lane holds six memories, four ``fakeram_256x128`` and two
``fakeram_256x64``, 48 in the block. They stand in both levels' GDS as
empty cells of those names, which sign-off's DRC and LVS took as black
boxes. The foundry's layouts must replace them, cell by cell, before the
chip's DRC and LVS. Their outlines and pins are those of the memories'
abstracts in the ASAP7 platform.
