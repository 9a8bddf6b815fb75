Early arrivals at the lanes' pins
=================================

Every lane input is launched by a register in the top's spine and every lane
output is captured by one. The lane's constraints give each input and output
a minimum external delay of 0 from the mean clock arrival at the lane's
registers (``at_mean_arrival clk``), so the lane repairs hold at its inputs
as if data could arrive at that mean. This record measures, on release 1.0,
what the top gives at the lane's pins on the hold side, as a basis for the
minimum delays of a faster grade.

The run
-------

The run used the clone and the rebuilt layouts of release 1.0 described in
Clock net transitions of release 1.0 (The run), with sign-off's netlists and
extractions of both levels::

    signoff run signoff/pte_lane.toml --only slack --out build/signoff/pte_lane -j 4
    signoff run signoff/pte_top.toml --only slack,electrical --out build/signoff/pte_top -j 4
    make flat-timing

``make flat-timing`` passed at both corners with the release's figures
(hold from a top register into a lane +72.29 ps at FF and +148.30 ps at SS,
from a lane out to a top register +37.46 and +71.04 ps). The measurement then
ran at each corner in a session of the layout tool (four threads) that loads
the design exactly as the flat timing script does, up to its annotation
check, and so times the top with its eight lanes flat under the top's
constraints. The same was done for the lane alone under the lane's
constraints. The session read the timer's figures at each lane pin, which
the timer reports on hierarchical pins, for example::

    get_property [get_pins u_lane6/pt_data[62]] arrival_min_fall
    get_property [get_pins u_lane7/dr_data[18]] required_min_fall

A hierarchical pin reads at the lane's boundary. On ``u_lane2/bc_data[51]``
at FF it reads 370.40 ps, between the top's driver output (370.33 ps) and the
lane's first input (370.47 ps).

The reference of each lane is the mean clock arrival at that lane's own
4,999 registers in the flat session, taken by the rule of
``at_mean_arrival``: the midpoint of the early and late arrival at each
rising-edge register, with clock gates and memories left out. An input's
figure is its earliest data arrival (rise or fall) less the reference. An
output's figure is the latest time at which the top's capture register needs
the data not to change, as the timer's hold requirement at the pin, less the
reference. That requirement holds the capture clock's late arrival, the
library hold time and 5 ps of uncertainty, less the reconvergence credit and
the top's minimum delay from the pin to the register. The ``lane_id`` pins
are tied at the top and carry no arrival.

Clock reference
---------------

========= ============ ============ ============ ============ ============ ============
Lane      FF, clk pin  FF, mean     FF,          SS, clk pin  SS, mean     SS,
                                    insertion                              insertion
========= ============ ============ ============ ============ ============ ============
u_lane0   234.30       343.56       109.26       379.26       582.88       203.62
u_lane1   227.44       350.47       123.03       397.99       621.28       223.29
u_lane2   232.69       345.49       112.80       393.62       601.28       207.67
u_lane3   232.52       341.37       108.85       372.85       575.49       202.65
u_lane4   234.30       343.56       109.26       379.26       582.88       203.62
u_lane5   224.95       338.35       113.39       389.54       598.00       208.46
u_lane6   232.21       344.23       112.02       392.62       598.95       206.33
u_lane7   232.53       341.38       108.85       372.86       575.51       202.65
========= ============ ============ ============ ============ ============ ============

Times are in ps from the ``clk`` edge at the top's port, the clock pin's as
the midpoint of its early and late arrival. The insertion is the mean less
the clock pin's arrival. The lane alone reads a mean of 114.03 ps at FF and
215.05 ps at SS from the edge at its own clock port, which includes the
port's driving cell. For comparison, the mean over the top's own registers is
348.8 ps at FF and 615.2 ps at SS (sign-off's timing of the top).

Inputs
------

Earliest arrival after the lane's reference, in ps, over all eight lanes:

=================== ====== ========== ========================= ========== =========================
Ports               Pins   FF         at                        SS         at
=================== ====== ========== ========================= ========== =========================
``rst_n``           8      +34.11     ``u_lane3/rst_n``         +87.29     ``u_lane6/rst_n``
``lane_id``         24     tied                                 tied
``bc_*``            1,152  +23.68     ``u_lane2/bc_data[50]``   +46.76     ``u_lane1/bc_data[39]``
``pt_*``            520    +14.27     ``u_lane6/pt_data[62]``   +44.36     ``u_lane1/pt_data[45]``
``dr_*`` inputs      48     +26.19     ``u_lane7/dr_index[4]``   +59.14     ``u_lane6/dr_index[3]``
every input         1,728  **+14.27** ``u_lane6/pt_data[62]``   **+44.36** ``u_lane1/pt_data[45]``
=================== ====== ========== ========================= ========== =========================

The earliest input of all is launched by ``gen_lane[6].lane_pt_data[62]``,
a register behind the spine's clock gate ``gen_lane[6].u_pt_gate``. At FF
its clock arrives at 312.44 ps (early), and its output reaches the lane's pin
at 358.50 ps, 14.27 ps after lane 6's mean of 344.23 ps.

Outputs
-------

Latest hold requirement after the lane's reference, in ps, over all eight
lanes, and the same figure as a minimum output delay (its negative):

=========== ====== ========== ========== ========================= ========== ========== =========================
Port        Pins   FF         FF, as     at                        SS         SS, as     at
                              delay                                           delay
=========== ====== ========== ========== ========================= ========== ========== =========================
``done``    8      -25.57     +25.57     ``u_lane5/done``          -65.86     +65.86     ``u_lane5/done``
``dr_data`` 384    **+17.91** **-17.91** ``u_lane7/dr_data[15]``   **+52.68** **-52.68** ``u_lane7/dr_data[18]``
=========== ====== ========== ========== ========================= ========== ========== =========================

The latest requirement at SS comes from ``gen_lane[7].lane_dr_data[18]``,
which sits behind the spine's clock gate ``gen_lane[7].u_dr_gate``::

    643.97 ^ gen_lane[7].lane_dr_data[18]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      5.00  648.97   clock uncertainty
    -34.30  614.67   clock reconvergence pessimism
     14.39  629.05   library hold time

Less the 0.86 ps of wire from the lane's pin to the register's D input, the
data must hold at the pin until 628.19 ps, 52.68 ps after lane 7's mean of
575.51 ps.

By lane
-------

========= ========== ========== ========== ==========
Lane      earliest   latest     earliest   latest
          input, FF  output     input, SS  output
                     need, FF              need, SS
========= ========== ========== ========== ==========
u_lane0   +35.66     +15.53     +94.58     +51.33
u_lane1   +18.75     +5.90      +44.36     +29.55
u_lane2   +15.86     +8.14      +49.01     +31.81
u_lane3   +26.95     +16.21     +76.58     +48.30
u_lane4   +34.62     +1.28      +91.19     +14.88
u_lane5   +36.93     +13.64     +73.69     +31.04
u_lane6   +14.27     +8.24      +47.18     +11.71
u_lane7   +26.19     +17.91     +76.26     +52.68
========= ========== ========== ========== ==========

Against the constraints
-----------------------

In the lane alone, a minimum input delay of 0 puts the input at the early
clock arrival of the reference register, and a minimum output delay of 0
asks the output to hold until the reference's late arrival plus the 5 ps of
uncertainty, less the lane's reconvergence credit. Measured from the mean as
above:

=============================================== ======== ========
Figure (ps, from the lane's mean)               FF       SS
=============================================== ======== ========
input arrival that ``-min 0`` stands for        -8.61    -18.06
earliest input arrival at the top               +14.27   +44.36
output hold need that ``-min 0`` checks         +9.44    +13.41
latest output hold need at the top              +17.91   +52.68
=============================================== ======== ========

Every input reaches the lanes at least 22.9 ps (FF) and 62.4 ps (SS) later
than the constraints assume, so minimum input delays taken from these figures
less a margin would cut the hold repair at the lanes' inputs.

The outputs go the other way. The top's ``dr_data`` capture registers need
the data held up to 8.5 ps (FF) and 39.3 ps (SS) longer than the lane's
constraints check, because the lanes' registers are clocked ahead of the
top's registers (lane 7's mean is 575.5 ps against the top's 615.2 ps at SS)
and the capture register's hold time adds to that lead. Flat
timing passes because the lane's own clock-to-output path is long enough
(hold from a lane out to a top register +37.46 ps at FF and +71.04 ps at SS),
not because the lane's constraints ask for it. A grade that derives its
output minimum delays from the top must therefore give ``dr_data`` a negative
minimum delay, about -18 ps at FF and -53 ps at SS before its margin.

Not checked
-----------

The figures belong to release 1.0's clock tree and placement at 1.0 GHz. A
faster grade's top will build its own tree, and its figures must be measured
again on its layout. The scan ports and revision B's layouts were not
measured.
