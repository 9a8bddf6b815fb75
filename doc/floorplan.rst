Floorplan
=========

The top places its eight lanes in two rows of four with a horizontal spine
between them. The north row (lanes 4 to 7) is placed R0 and the south row
(lanes 0 to 3) is mirrored (MX), so that every lane's pin edge faces the
spine. The spine holds the top's own logic, with each lane's register bank
beside that lane's pins. A port column between lanes 1 and 2, continued by
the same gap between lanes 5 and 6, carries the fill, point and result
buses from the south edge to the spine. Every other pair of neighbouring
lanes is separated by a plain channel.

.. image:: ../runs/images/top_placed.png
   :width: 600

The picture shows each lane with the cells and macros of the placed lane and
the top's placement regions as grey boxes. The top has no rows over a lane.
The lane's abstract blocks M1 to M6 but for its M6 supply straps, and an
obstruction that lets only the supply through blocks M7 over each lane, so
no top net runs over a lane.

Outline
-------

The outline follows from the lane's size, which the script reads from the
lane's abstract, and from three settings of the top:

======================= ========= ========== ===========================================
Dimension               Asked     Placed     Reason
======================= ========= ========== ===========================================
channel                 9 um      9.612 um   a tapped row of buffers between 1 um halos
port column             30 um     30.348 um  265 south pins and their first registers
spine                   40 um     40.230 um  horizontal wiring of the top, see below
======================= ========= ========== ===========================================

Each lane's x origin is rounded up to a multiple of 1.728 um, the common
multiple of the 0.054 um site and of the M1, M3, M5 and M7 pitches, so the
lanes sit on the placement grid and their M5 pins on the top's tracks. The
north row starts on a row boundary. With the lane of 138.996 x 139.320 um
this gives:

=================== =================================================== ============
Side                Sum                                                 Length
=================== =================================================== ============
width               4 lanes + 2 channels + port column                  605.556 um
height              2 lanes + spine                                     318.870 um
=================== =================================================== ============

The aspect ratio is 1.90.

RTL freeze
----------

The RTL is frozen as of commit 5376638. The lane's die of 138.996 x
139.320 um, the top's die of 605.556 x 318.870 um and the south pin order
below are fixed with it, and any later change to them or to the RTL names
the report, review finding or failing test that calls for it.

Port column
-----------

The south edge holds 265 pins: 130 of the fill port, 69 of the point port and
66 of the result port. They alternate between M3 and M5 tracks, 0.109 um
apart, which puts any two pins of one layer at least four tracks apart. With
1 um left free at each side the pins need the 30.8 um of the column. The
column's lower half is a placement region for the port registers, so the
fill, point and result logic stands beside its pins. The upper half stays
free for the buffers that carry the buses to the spine.

South pin order
---------------

The pins run west to east across the port column, which spans x = 287.6 um
to 318.0 um. Odd positions are on M3 and even positions on M5.

========== ===========================================
Position   Pins
========== ===========================================
1, 2       ``fill_valid``, ``fill_ready``
3 .. 130   ``fill_data[0]`` .. ``fill_data[127]``
131, 132   ``point_valid``, ``point_ready``
133 .. 135 ``point_lane[0]`` .. ``point_lane[2]``
136 .. 199 ``point_data[0]`` .. ``point_data[63]``
200, 201   ``result_valid``, ``result_ready``
202 .. 265 ``result_data[0]`` .. ``result_data[63]``
========== ===========================================

West pins
---------

The register, clock, reset and scan pins (248) stand on the west edge on M4
and M6 within the spine's height, 142.48 to 180.71 um, where the pin placer
orders them for wire length.

Spine
-----

At the busiest cut, just east of the west end, the spine carries about 400
horizontal wires: the lanes' scan chains to the west pins, the broadcast and
point buses on their way to the lane banks, the sequencer's beat to the fill
bus register, the drain reads to the column stages, and the point counts and
status back to the register slave. M4 and M6 give about 36 tracks per um, so
half of them take these wires in about 22 um. The rest of the 40 um covers
the halos, the lane pins' turn into the spine and the router's margin.
A trial global routing of the placed top at commit cf9203c used 17.1% of M4
and 15.2% of M6 and ended without overflow. The fullest spot, at the east edge of the column stage of
lane column 0, asks for 119% of what detailed routing can fill, and 0.6% of
the die is above 100%.

Placement regions
-----------------

The regions are found by instance name. Each takes the registers and clock
gates that its patterns name and the logic whose every load lies in it, so
an adder stands with the registers that it feeds. A region keeps every
other cell out, so the regions are kept to what their cells need and leave
free room along the spine and the west edge for the buffers of nets that
pass them.

=============== ======================================== ==============================================
Region          Box                                      Contents
=============== ======================================== ==============================================
``bank_<i>``    5 um deep along lane i's pin span, on    ``gen_lane[i]``, the lane's input and drain
                the spine's edge facing lane i           registers
``column_<c>``  30 um wide at the middle of lane         ``gen_column[c]`` and
                column c, between its two banks          ``u_reduce.gen_column[c]``, the drain read
                                                         stage and the column sum
``junction``    the port column within the spine         fill bus register, reduction centre and sum
``sequencer``   40 um wide just west of the junction,    sequencer
                between the banks
``port_column`` lower half of the port column            fill, point and result port registers
``west_end``    4 to 54 um, between the banks            register slave
=============== ======================================== ==============================================

The sequencer stands beside the port column and not with the register slave,
because its next-state logic closes the fill and point ports. From the west
end, that path carried 250 um of wire and missed setup by 97 ps after
routing; beside the junction it is short, and only the AXI crossing paths,
which have a whole clk cycle, cross the spine.

The channels carry soft blockages, so they take buffers only.

The clock tree builder and the repair steps place their buffers outside
every region, which left the buffers behind the result port's clock gates up
to 40 um from their registers, with clock transitions of 160 ps. After the
tree is built, each leaf buffer that stands over 10 um from the centre of its
registers is moved there, and each buffer right behind a clock gate is moved
beside the gate. Before every legalization, each new cell that stands inside
a region joins it.

Power grid
----------

========= ======== ========= ========== =================================================
Layer     Kind     Width     Pitch      Extent
========= ======== ========= ========== =================================================
M1, M2    rails    0.018 um  row        top rows (spine, port column, channels)
M5        straps   0.12 um   2.16 um    top rows
M6        straps   0.288 um  4.32 um    top rows
M7        straps   0.544 um  10.8 um    outside the lanes
M7        straps   0.544 um  2.7 um     over each lane, joined to its M6 supply pins
M8        straps   2.0 um    10.8 um    whole die
M9        straps   2.0 um    21.6 um    whole die, the block's supply pins
========= ======== ========= ========== =================================================

The block is fed from supply bumps over its M9 mesh. Each rail has its bumps
on a 43.2 um square grid, twice the M9 strap pitch, and the VSS grid is offset
from the VDD grid by half a pitch in both directions, so neighbouring bumps
are 30.5 um apart. The first VDD bump stands at (28.8, 21.6) um over a VDD
strap, and every bump whose 16 um pad lies within the die is used. On the
605.6 x 318.9 um die this gives 98 VDD and 91 VSS bumps. The drop analysis
feeds each rail at points 3.2 um apart along the straps under each pad,
which ``flow/pte_top/bumps.py`` writes from the grid into
``signoff/pte_top.bumps.toml``. Within a lane, the supply enters at the M6
straps, which the top reaches with vias from M7 at every crossing.

The V6 and V8 arrays use cut pitches of 0.078 and 0.114 um to keep within the
deck's spacing. M8 and M9 carry no signal. The grid stage fails unless every
lane supply pin takes vias from M7 and none of them reaches into the
abstract's obstructions. Each of the 16 lane supply pins takes 1,326 vias.

Scan
----

The top's flops, apart from the two reset synchronizers, are swapped for scan
flops after the floorplan and stitched by location after a first placement.
Chains 0 to 2 take the ``clk`` flops in three strips from west to east, and
chain 3 takes the ``axi_clk`` flops, so no chain changes clock and none needs
a lockup latch. Each chain runs east along the south half of its flops and
back west along the north half, so both of its ends face the west pins.

===== ========= =======
Chain Clock     Flops
===== ========= =======
0     clk       1,463
1     clk       1,463
2     clk       1,462
3     axi_clk   340
===== ========= =======

Spare cells
-----------

Both levels hold spare cells in their base layers, so that a late logic fix
can be made in the metal layers alone. The spares stand in clusters, and a
full cluster holds the following cells, all RVT, which most of the logic of
both levels uses:

========================= ===== ==============================================
Cell                      Count Used for
========================= ===== ==============================================
``INVx1``                 2     inverted condition, inverter pair as a delay
``NAND2x1``               2     qualified enable, AND with an inverter
``NOR2x1``                2     OR of two conditions, sticky bit clear
``AOI21x1``               1     set or hold term of a sticky bit
``OAI21x1``               1     gated enable with an override
``XOR2x2``                1     one-bit compare, swapped polarity
``BUFx2``                 1     longer connection, hold delay
``SDFHx1``                2     register stage, status bit
``TIEHIx1``, ``TIELOx1``  1 + 1 tie-offs of the cluster
========================= ===== ==============================================

With these cells a cluster can qualify or gate an enable, invert or swap a
condition, compare one bit, add a status bit that is set by one condition
and cleared by another, and add a buffer to a longer connection or a hold
delay. Two inverters, NAND2 and NOR2 are held, because most of these fixes
need one gate and one inverter, and the sticky bit needs a flop, an AOI21 or
OAI21 and an inverter for each polarity. Strengths are x1 and x2, so a spare
loads the net it joins no more than the gates that synthesis chose. The flop
is the design's own scan flop (``SDFHx1_ASAP7_75t_R``). The cells of a
cluster take 1.72 um2 in two rows.

The gates' inputs are tied to the cluster's ``TIEHIx1`` and the flops' D, SE
and SI to its ``TIELOx1``. Every output is left open. The gates, tie cells and
tie nets are ``dont_touch``, so no repair resizes or removes them. The flops
are not, because a ``dont_touch`` flop stops the clock tree builder. Each
spare flop is a sink of the clock of the nearest register that a clock port
drives directly, ``axi_clk`` beside the AXI registers and ``clk`` elsewhere.
The tree balances it like any other register, and the clock margins count
its pin. The spare flops stand outside the scan chains, and the scan check
exempts only spare flops whose output drives nothing. A fix that uses one
must stitch it into the nearest chain.

Placement
~~~~~~~~~

The clusters are inserted after global placement and before legalization,
repair and the clock tree. The rows of each level are merged into rectangles
of equal span and taken largest first. A rectangle gets a regular grid of
clusters when it holds a logic cell beyond the reach of the grids so far,
with the fewest points that bring every point of the rectangle within the
reach. The reach is 2.5 um (lane) and 2 um (top) inside the 20 um rule,
measured centre to centre, which leaves room for legalization.

======= =============================================== ======== ======== =======
Level   Rectangle                                       Grid     Clusters Reach
======= =============================================== ======== ======== =======
lane    logic half, 136.8 x 50.0 um                     8 x 3    24       17.5 um
lane    slot beside the point macros, 21.2 x 86.1 um    1 x 7    7        17.5 um
top     spine, 605.6 x 38.1 um                          36 x 2   72       18 um
top     port column, 28.3 x 140.1 um                    2 x 7    14       18 um
======= =============================================== ======== ======== =======

In the lane, the spare area sets the pitch. 1% of its standard-cell area
needs 28 clusters, and the grid's 31 clusters take 53.3 um2, 1.15% of the
placed lane, which raises its placed utilization from 52.4% to 53.0%. At the
top the distance sets the pitch, and its 86 clusters take 148 um2, about 4%
of its cells. The top's channels and the gap between lanes 5 and 6 hold no
logic cell after placement, so they get no cluster. The spare check on each
routed database judges every logic cell against the 20 um rule, so a cell
that later lands there fails it.

The spares are inserted under the setting ``spare_cells`` of each level's
``setup.tcl``. The flow counts them after every stage and stops if one is
lost or changed. The 1.1 GHz grade turns the setting off.

Lane views
----------

The top reads the lane as an abstract and one timing view per corner, which
``views-lane`` writes from the routed lane and its extracted wires. Each
corner is written in a session of its own, from the lane's constraints
without their ``set_driving_cell`` lines, because a driving cell would enter
every arc of the view. The views carry the lane's clock insertion delay as
``max_clock_tree_path`` and ``min_clock_tree_path`` arcs, which the top's
clock tree balances against its own registers. The lane's macros have a
typical view only.

Layout results
--------------

The routed lane and top, their sign-off runs and the project's own checks
are kept with the run records, in Lane sign-off, Top routing and Top
sign-off.
