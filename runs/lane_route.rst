Lane routing
============

The lane is taken from placement to the files that sign-off reads in three
stages, each with its own database and DEF: ``4_cts`` (clock tree),
``5_1_grt`` (global route and repair on the global routes) and ``6_final``
(detailed route, saved as ``5_2_route``, then fill). ``make final-lane``
writes ``final.def`` and ``final.gds`` beside them. The clock tree and global
route stages time the slow (SS) and fast (FF) corners together, and the last
stage times the extracted routes at both. The run below used six threads.

Clock tree
----------

The tree builder gave the memories a short branch of their own, about 150 ps
ahead of the registers, and the trial tree left bank 0's clock pin at 109 ps
against the 100 ps limit. The memories' clock pins sit at the north end of the
macros, 84 um from the rows below the macro row, while the rows of the slot
beside the point column reach up to the die's north edge. The memories are now
taken off the clock before the tree is built. Afterwards each gets a BUFx12 in
the rows nearest its pin, mostly in the slot, and one driver amid these
buffers is fed from the tree net whose arrival best matches the registers'
mean. The wires from the buffers to the pins carry a rule of double width and
spacing. Because the estimates ignore that rule, the clock tree stage still
reports 109 ps at one memory pin, which falls to 68 ps once routed.

=========================== =========== =========== ===============
Figure (flow, SS and FF)    4_cts       5_1_grt     6_final
=========================== =========== =========== ===============
WNS / TNS setup (ps)        +17.1 / 0   +16.3 / 0   +24.8 / 0
hold WNS (ps)               +25.0       +25.0       +16.8
register latency (ps)       227 to 258  229 to 264  214 to 245
register skew (ps)          30.9        34.8        30.6
memory latency (ps)         286 to 311  288 to 299  268 to 276
max clock transition (ps)   109.4       76.3        68.0
max data transition (ps)    168.8       119.9       134.3
cells                       35,061      35,532      35,532
overflow                                0
router violations                                   1
run time (s)                29          20          24
=========================== =========== =========== ===============

The memories are clocked about 45 ps after the registers' mean, because the
chosen feed arrives 13 ps after its target and the branch itself takes about
30 ps more than the 110 ps allowed for it. Their inputs are therefore the
tightest hold paths, and their outputs have setup slack to spare. Of the 3,700
cells that the clock tree stage adds, 3,305 are hold buffers for the 2,935
endpoints then under the hold target, and 149 are input buffers. The one data
pin over its limit at the clock tree stage (a hold buffer at 168.8 ps) is
repaired on the global routes.

Global route ends with four gcell edges one track over the adjusted
capacity, each with free tracks left, which the router fills. Detailed
routing takes 11 s. Its passes reach zero violations after six iterations,
and its closing check then finds the one described under open faults.

Sign-off
--------

The first routed lane failed three groups of
``signoff run ... --only slack,electrical,routing,clocks``::

    fail slew/func/SS: 354 pins over; worst rebuffer330/A 0.2858 ns (at most 0.16)
    fail port_buffers: 17 ports meet logic with no buffer or pad between
    fail hold/func/FF: -0.005073 ns (at least 0), u_rx.odd_beat[116]$_DFF_P_/QN to u_sampler.g_bank[1].u_sram.u_ram/wd_in[116]

The slew failures were all on the scan enable tree. The constraints hold
``scan_en`` low, so the timer saw no transition there and repair passed it
over. The clock tree and global route stages now repair those nets with the
case analysis lifted. Inputs that reached logic directly now get a BUFx2
beside the pin. In one later run a repair took out the buffer of an input
that had one from placement (``dr_index[2]``), so every input's net and
buffers are now kept from repair. Hold at FF was missed because only the
slow corner was timed, and both corners are now repaired together. Hold slack
at FF still came out up to 16 ps lower at sign-off than in the flow's own
extracted timing, on input ports whose capturing register is clocked after
the reference register, so the hold target is 15 ps past the usual margin.

================================ ============== ==============
Sign-off figure                  first routing  final
================================ ============== ==============
setup slack, SS (ps)             +18.0          +33.4
hold slack, SS (ps)              +13.6          +28.2
hold slack, TT (ps)              +7.0           +16.9
hold slack, FF (ps)              -5.1           +8.2
pins over the slew limit, SS     354            0
ports without a buffer           17             0
clock skew (ps)                  51.8           26.5
port skew (ps)                   41.5           14.1
clock transition, TT (ps)        55.2           50.3
router violations                1              1
================================ ============== ==============

The final run passes the slack, electrical and clocks groups, with the
clock's latency at 206 ps at SS, and fails routing on the one violation below::

    fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: _05570_ and inst:u_store.g_macro[0].u_sram.u_ram at 50.532 95.688 um

The RTL and the outline changed between the two runs (POINT_INTERVAL 10
instead of 11, 31,400 instead of 30,300 placed cells), so the table compares
the flow rather than one netlist.

Open faults
-----------

The router leaves one M4 spacing violation that sign-off also reports, at
50.532, 95.688 um between ``rd_out[0]`` of the upper point macro and the
lower one's obstruction. The floorplan stacks the two point macros with no
gap, which puts that pin 48 nm above the lower macro's M4 obstruction, so the
floorplan must part them before routing can be clean.

The platform has no layout for the memories, so the GDS holds them as empty
cells, which sign-off treats as black boxes. The merge fails on any other
cell without a layout, and was seen to fail when the LVT cells' GDS was left
out. DRC, LVS, IR drop and power were not run on this layout, nor were the
lane's timing views written from it.
