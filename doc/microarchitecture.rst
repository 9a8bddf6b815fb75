Microarchitecture
=================

The engine has two levels. ``pte_lane`` is hardened once and placed eight
times. ``pte_top`` holds the register slave, the sequencer, the fill
broadcaster, the point distributor, the reduction tree and the result port,
and connects the lanes over three internal buses.

Modules
-------

===================== ========= ==========================================================
Module                Clock     Function
===================== ========= ==========================================================
pte_pkg               -         parameters, widths and the pose record layout
pte_top               both      top level
pte_axi_regs          axi_clk   AXI4-Lite slave, register file, pose shadow, status
pte_sequencer         clk       start queue, pose snapshot, pose broadcast, lane start,
                                drain and credits
pte_fill_bcast        clk       fill port, row and beat counters, broadcast bus
pte_point_dist        clk       point port, per-lane counts, overflow
pte_reduce            clk       three adder levels over the eight lanes' drain words
pte_result_port       clk       result buffer, credit return, result port
pte_lane              clk       lane top
pte_lane_rx           clk       broadcast receiver: beat pairing, pose and parameters
pte_point_store       clk       two fakeram_256x64 and the point counter
pte_issue             clk       reads one point every POINT_INTERVAL cycles
pte_project           clk       projection
pte_perspective       clk       depth test, reciprocal, pixel coordinates, band test
pte_sampler           clk       four image banks, bilinear intensity and gradients
pte_residual          clk       residual, Huber influence and weight
pte_jacobian          clk       the six Jacobian terms
pte_accumulate        clk       29 sums of 48 bits and the drain register
pte_mult_shared       clk       a pool of multipliers shared over POINT_INTERVAL cycles
pte_sram_256x128      clk       wrapper of fakeram_256x128
pte_sram_256x64       clk       wrapper of fakeram_256x64
pte_clock_gate        any       wrapper of the integrated clock gate (ICGx1)
pte_reset_sync        any       two-flop reset synchronizer with test bypass
===================== ========= ==========================================================

POINT_INTERVAL is a constant of ``pte_pkg``, so no instance overrides a
parameter.

Lane ports
----------

================== ===== =====================================================
Port               Dir   Function
================== ===== =====================================================
clk                in
rst_n              in    synchronous reset from the top, active low
lane_id[2:0]       in    tied at the top; the band's first row is 15 * lane_id
bc_valid           in    broadcast beat
bc_kind[1:0]       in    0 fill, 1 pose, 2 start, 3 clear
bc_row[6:0]        in    fill: tile row 0 .. 120
bc_beat[5:0]       in    fill: beat in the row 0 .. 63; pose: beat 0 .. 2;
                         clear: 0 clears the points, 1 clears nothing
bc_data[127:0]     in    fill: four pixels; pose: eight 16-bit fields
pt_valid           in    point write for this lane
pt_data[63:0]      in    point word
done               out   1 when the lane is idle and its sums are final, and
                         after reset; falls within 4 cycles of a start beat
dr_valid           in    drain read
dr_index[4:0]      in    result word 0 .. 28, read in any order, any number
                         of times
dr_data[47:0]      out   the word, registered, one cycle after dr_valid
scan_en            in
test_mode          in
scan_in[7:0]       in    scan chains, stitched after synthesis
scan_out[7:0]      out   tied to 0 in the RTL, driven by the chains after stitching
================== ===== =====================================================

All lane inputs come from registers in the top and every lane output is
registered.

Broadcast bus
-------------

One beat a cycle. A fill beat (kind 0) is taken by every lane whose band
holds ``bc_row``, that is ``0 <= bc_row - 15 * lane_id <= 15``. The receiver
pairs beats ``2k`` and ``2k + 1`` of a row: the eight pixels give one word of
the even-column bank and one of the odd-column bank of the row's parity, both
at address ``((lrow >> 1) << 5) | k``, written in the cycle after the odd beat.
An odd beat with no even beat before it in the same row is written with the
even half of the last even beat that the lane took.

An even beat whose odd beat has not come when a beat of another kind (pose,
start or clear) reaches the lane is written alone. The memories have no write
mask, so in the cycle after that beat the lane reads the pair's two words from
the banks of the row's parity, and in the next cycle writes them back with
the even beat's half replaced and the odd half kept. An odd beat that comes
later still writes the whole pair from the two beats that the receiver holds.
The sequencer keeps the fill and point ports closed for a cycle after it
sends a clear beat, so no fill beat reaches a lane before a waiting even beat
is written.

A pose record is three beats of kind 1, in any order, beat ``b`` holding
16-bit fields ``8b`` to ``8b + 7`` with field ``8b + k`` in bits
``16k + 15 : 16k``:

=========== ===================================================
Fields      Content
=========== ===================================================
0 .. 8      r00 r01 r02 r10 r11 r12 r20 r21 r22
9 .. 11     t0 t1 t2
12 .. 15    fx fy cx cy
16 .. 18    huber, min_depth, j_shift (bits 3:0)
19 .. 23    0
=========== ===================================================

A start beat (kind 2) clears the sums and begins issue from point 0. A
clear beat (kind 3) with beat index 0 sets the point count to 0. The
sequencer sends it with index 0 for CLEAR_POINTS and with index 1, which
clears nothing, for FILL_RESTART alone. A lane never receives fill, pose,
point or clear beats while it runs, so the pose and parameters are constant
while a point is in flight.

Point bus
---------

``pt_valid`` writes ``pt_data`` at the lane's point count, which then
increments. Point ``k`` is in macro ``k >> 8`` at address ``k & 255``. The
top never writes a lane that holds 512 points.

Drain
-----

When every lane shows ``done``, the sequencer reads word 0 to 28 from all
lanes at once, one word a cycle while it holds a credit. The word reaches
``result_data`` seven cycles after ``dr_valid`` at the lane port, and six
after the lane's output register:

===== ==============================================================
Cycle Register
===== ==============================================================
1     lane output register ``dr_data``
2     lane bank in the spine beside the lane
3     column sum of lanes ``c`` and ``c + 4`` (49 bits)
4     column sums at the spine's centre
5     second and third adder levels at the centre (51 bits)
6     south-edge register in the port column
7     result buffer output, ``result_data``
===== ==============================================================

The first adder level sits in each column between the two lanes that it
adds, and the four column sums cross to the centre as plain registers, so
no adder drives a long wire. ``result_ready`` never reaches the lanes.

The credit for a word returns through a register at the port and two more
stages back to the sequencer at the spine's west end, so the credit loop is
14 cycles long. The sequencer starts with 14 credits, spends one for each
word it reads and gets one back for each word transferred on the result
port. The result buffer holds 14 words (13 entries and the output register),
so it never overflows and, with ``result_ready`` held high, the drain reads
one word a cycle.

Lane pipeline
-------------

The issue unit reads point ``k`` at cycle ``k * POINT_INTERVAL`` after the
start beat and stops after the lane's point count. Each later unit takes one
point at most every POINT_INTERVAL cycles and has a fixed latency, so no
unit stalls. ``done`` rises when the last point has left the accumulator.
The path from the point-store read to the accumulators is at most 60
cycles.

Products are computed by multipliers shared over the interval, with their
operands selected by phase, so a longer interval gives fewer multipliers:

============================ ===================== ======================
Products                     Multipliers           Unit
============================ ===================== ======================
rotation and translation     2 below 9, 1 from 9   projection
21 Hessian terms             ceil(21 / interval)   accumulator
squares and gradient gains   1                     Jacobian
cross products               ceil(6 / interval)    Jacobian, with the
                                                   depth product from 11
============================ ===================== ======================

A product of two 16-bit operands takes one stage and a wider one takes two.
The lane is bit-exact at every interval from 6 to 12. Each unit checks at
elaboration that its schedule fits the interval, so a shorter interval does
not build. The path from the point-store read to the last sum is 48 cycles
at an interval of 6, 49 from 7 to 10 and 52 at 11 and 12.
