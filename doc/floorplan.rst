Floorplan
=========

The top places its eight lanes in two rows of four with a horizontal spine
between them. The north row (lanes 4 to 7) is placed R0 and the south row
(lanes 0 to 3) is mirrored (MX), so that every lane's pin edge faces the
spine. The spine holds the top's own logic. A port column between lanes 1
and 2, continued by the same gap between lanes 5 and 6, carries the fill,
point and result buses from the south edge to the spine. Every other pair of
neighbouring lanes is separated by a plain channel.

.. image:: ../runs/images/top_placed.png
   :width: 600

The top has no rows over a lane. The lane's abstract blocks M1 to M6, and an
obstruction that lets only the supply through blocks M7 over each lane, so no
top net runs over a lane.

Outline
-------

The outline follows from the lane's size, which the script reads from the
lane's abstract, and from three settings of the top:

======================= ========= ========== ===========================================
Dimension               Asked     Placed     Reason
======================= ========= ========== ===========================================
channel                 9 um      10.152 um  a tapped row of buffers between 1 um halos
port column             30 um     30.888 um  265 south pins and their first registers
spine                   40 um     40.230 um  horizontal wiring of the top, see below
======================= ========= ========== ===========================================

Each lane's x origin is rounded up to a multiple of 1.728 um, the common
multiple of the 0.054 um site and of the M1, M3, M5 and M7 pitches, so the
lanes sit on the placement grid and their M5 pins on the top's tracks. The
north row starts on a row boundary. With the present lane of
155.736 x 156.060 um this gives:

=================== =================================================== ============
Side                Sum                                                 Length
=================== =================================================== ============
width               4 lanes + 2 channels + port column                  674.136 um
height              2 lanes + spine                                     352.350 um
=================== =================================================== ============

The aspect ratio is 1.91. The outline grows with the lane and is fixed at RTL
freeze. A lane of 125 um would give about 550 x 290 um.

Port column
-----------

The south edge holds 265 pins: 130 of the fill port, 69 of the point port and
66 of the result port. They alternate between M3 and M5 tracks, 0.109 um
apart, which puts any two pins of one layer at least four tracks apart. With
1 um left free at each side the pins need the 30.9 um of the column. The
column's lower half is a placement region for the point distributor and the
result port, whose logic then stands beside its pins. The upper half stays
free for the buffers that carry the fill bus to the spine.

South pin order
---------------

The pins run west to east from x = 322.6 um. Odd positions are on M3 and
even positions on M5.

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
and M6 within the spine's height, 157.06 to 195.29 um, where the pin placer
orders them for wire length.

Spine
-----

At the busiest cut, just east of the west end, the spine carries about 360
horizontal wires: the lanes' scan chains to the west pins, the sequencer's
128-bit pose beat to the broadcast copies, and the point counts and status
back to the register slave. M4 and M6 give about 36 tracks per um, so half
of them take these wires in about 20 um. The rest of the 40 um covers the
halos, the lane pins' turn into the spine and the router's margin. Global
routing of the placed top used 20.9% of M4 and 23.3% of M6, and its 801
tracks of overflow lay in 0.1% of the die, at the corner of the west end
region.

Placement regions
-----------------

================ ================================ ==============================================
Region           Box                              Contents
================ ================================ ==============================================
``west_end``     the first 60 um of the spine     register slave and sequencer
``port_column``  lower half of the port column    point distributor and result port
``bus_select``   port column within the spine     fill and beat select of the broadcast copies
================ ================================ ==============================================

Registers that drive a lane pin are left out of ``west_end`` and
``port_column`` so that each follows its lane column. A region also keeps
every other cell out, which is why the port column's region covers only its
lower half. The channels carry soft blockages, so they take buffers only.

Power grid
----------

========= ======== ========= ========== =================================================
Layer     Kind     Width     Pitch      Extent
========= ======== ========= ========== =================================================
M1, M2    rails    0.018 um  row        top rows (spine, port column, channels)
M5        straps   0.12 um   2.16 um    top rows
M6        straps   0.288 um  4.32 um    top rows
M7        straps   0.544 um  10.8 um    whole die, joined to the lanes' M6 supply pins
M8        straps   1.6 um    21.6 um    whole die
M9        straps   1.6 um    21.6 um    whole die, the block's supply pins
========= ======== ========= ========== =================================================

The V6 and V8 arrays use cut pitches of 0.078 and 0.114 um to keep within the
deck's spacing. M8 and M9 carry no signal.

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
0     clk       731
1     clk       731
2     clk       731
3     axi_clk   340
===== ========= =======

Placed results
--------------

These figures come from the synthesized netlist of the top and from views
written out of an early lane layout, so they are estimates. The run read the
functional constraints with an input clock added on the two reset pins,
because the layout's constraint check counts the synchronizers' inputs as
unconstrained without it.

============================================== ==================================
Figure                                         Value
============================================== ==================================
cells after synthesis                          7,125
cells after placement, without taps           15,618, of them 8,454 buffers
taps                                           9,766
cell area, taps included                       2,453 um2
cells in the channels                          0
WNS, TNS after placement, repair_design        -443.0 ps, -24,887 ps
WNS, TNS after a further repair_timing         -315.7 ps, -19,049 ps
run time on 4 threads                          floorplan 4 s, grid 2 s, placement 60 s
============================================== ==================================

The placed top misses the target of -50 ps. The scan ports, which the
functional mode times with 40% of the 1 ns period, cannot reach the eastern
lanes from the west edge in that time, and the lanes ask for their control
inputs about 150 ps after the clock edge.
