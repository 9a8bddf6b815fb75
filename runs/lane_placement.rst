Lane placement
==============

The lane's floorplan stands its six macros in one row along the north
edge: the two bank pairs at the sides, each pair facing an 8 um pin channel,
and the two point macros stacked in one column with a channel of their own.
The row is 115.6 um wide and 86.0 um deep. The outline is derived from the
row and the 53% utilization rule at the placed netlist, and the pins are on
the south edge, on M5, ordered by bus with ``clk`` in the middle.

The first placement, at POINT_INTERVAL 8 (``make place-lane``, six threads),
met timing at the slow corner with OCV and uncertainty:

====================== ================= ================= =================
Figure                 Interval 8        Interval 11       Interval 10
====================== ================= ================= =================
commit                 54fded9           cd63e6b           d782817
core                   142.9 x 143.1 um  141.6 x 141.5 um  136.4 x 136.6 um
placed cells + taps    39,801 + 1,752    35,446 + 1,529    31,391 + 1,484
utilization            52.9%             53.1%             53.3%
WNS / TNS (SS, func)   +30.4 / 0 ps      +28.6 / 0 ps      +27.8 / 0 ps
scan chains            8 x 691           8 chains          8 x 624 or 625
====================== ================= ================= =================

The interval-10 lane is the one after the area cuts recorded in
:doc:`point_interval`.

The worst paths are the multiplier stages of the Jacobian and the
accumulator (25 to 27 cells). Cell area grew by about 10% from synthesis to
placement (scan flops and repair buffers). The floorplan check passed on both
(utilization, keep-outs, pin side, macro orientation, chains and layers).

A trial clock tree at interval 11 reached WNS +16.6 ps and hold +12.0 ps,
but with 151 ps of skew, and bank 0's clock pin at 109 ps of transition
against the 100 ps limit: its leaf buffer stands 54 um away because the pin
channel holds no cells. The clock tree is not part of these results.
