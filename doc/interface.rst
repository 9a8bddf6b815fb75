Interface
=========

This chapter gives everything that is seen at the ports of ``pte_top``: the
pins, the register map, the streaming transfers and the outcome of every
request that meets a busy resource or a reset. The arithmetic behind the
result words is in :doc:`arithmetic`.

Ports
-----

========================= ===== ========= ====== ======================================
Port                      Dir   Clock     Edge   Function
========================= ===== ========= ====== ======================================
clk                       in              west   core clock, 1.0 GHz
rst_n                     in    async     west   core reset, active low
axi_clk                   in              west   register clock, clk divided by two
axi_rst_n                 in    async     west   register reset, active low
s_axi_awaddr[11:0]        in    axi_clk   west   write address
s_axi_awvalid             in    axi_clk   west
s_axi_awready             out   axi_clk   west
s_axi_wdata[31:0]         in    axi_clk   west   write data
s_axi_wstrb[3:0]          in    axi_clk   west   byte strobes
s_axi_wvalid              in    axi_clk   west
s_axi_wready              out   axi_clk   west
s_axi_bresp[1:0]          out   axi_clk   west   OKAY (00) or SLVERR (10)
s_axi_bvalid              out   axi_clk   west
s_axi_bready              in    axi_clk   west
s_axi_araddr[11:0]        in    axi_clk   west   read address
s_axi_arvalid             in    axi_clk   west
s_axi_arready             out   axi_clk   west
s_axi_rdata[31:0]         out   axi_clk   west
s_axi_rresp[1:0]          out   axi_clk   west   always OKAY
s_axi_rvalid              out   axi_clk   west
s_axi_rready              in    axi_clk   west
fill_valid                in    clk       south  fill beat offered
fill_ready                out   clk       south  fill beat accepted when both high
fill_data[127:0]          in    clk       south  four pixels, lowest column in 31:0
point_valid               in    clk       south
point_ready               out   clk       south
point_lane[2:0]           in    clk       south  lane whose band the point is tagged to
point_data[63:0]          in    clk       south  point word
result_valid              out   clk       south
result_ready              in    clk       south
result_data[63:0]         out   clk       south  result word
scan_en                   in    both      west   scan shift enable
test_mode                 in    both      west   bypasses the reset synchronizers
scan_in[67:0]             in    both      west   scan chain inputs
scan_out[67:0]            out   both      west   scan chain outputs
========================= ===== ========= ====== ======================================

In functional mode ``scan_en`` and ``test_mode`` are 0. All inputs are
sampled on the rising edge of their clock. Every output is driven from a
register.

Clocks
------

``axi_clk`` is divided from ``clk`` by the chip's clock controller, with its
rising edges aligned to every second rising edge of ``clk``. The two clocks
are synchronous and every path between them is timed. The skew between the
two clock ports must be at most 25 ps; the constraints add this to the
uncertainty of every path between the clocks.

Register map
------------

The register slave has 32-bit registers at word addresses, and address bits
1:0 are ignored. Byte strobes are honoured on the parameter and pose
registers and ignored on CONTROL. Reads of unmapped addresses and of CONTROL
return 0 with OKAY, and writes to unmapped or read-only registers are
ignored with OKAY. ``rresp`` is always OKAY.

The slave takes one access at a time. A write is taken once both its address
and its data are offered. When a write and a read are offered in the same
cycle the write is taken first, so a read of the same address returns the
written value.

========= ================ ====== ===============================================
Address   Name             Access Content
========= ================ ====== ===============================================
0x000     ID               RO     0x5054_4501
0x004     CONTROL          WO     command bits, see below
0x008     STATUS           RO     see below
0x00C     CONFIG           RO     POINT_INTERVAL in 3:0, lane count (8) in 11:8
0x010     FILL_POSITION    RO     beats accepted in the current tile, 12:0
0x020     POINT_COUNT0     RO     points held by lane 0, 9:0
...       ...              ...    ...
0x03C     POINT_COUNT7     RO     points held by lane 7, 9:0
0x040     FX               RW     fx, 15:0
0x044     FY               RW     fy, 15:0
0x048     CX               RW     cx, 15:0
0x04C     CY               RW     cy, 15:0
0x050     HUBER            RW     huber, 15:0
0x054     MIN_DEPTH        RW     min_depth, 15:0
0x058     J_SHIFT          RW     j_shift, 3:0
0x080     R00              RW     rotation, 15:0, in the order r00 r01 r02 r10
...       ...              ...    r11 r12 r20 r21 r22 at 0x080 to 0x0A0
0x0A0     R22              RW
0x0A4     T0               RW     translation, 15:0
0x0A8     T1               RW
0x0AC     T2               RW
========= ================ ====== ===============================================

Bits that the tables do not name read 0. The parameter and pose registers
(0x040 to 0x0AC) are the pose shadow. They read back what was written, and
their reset value is 0 except R00, R11 and R22, which reset to 0x4000 (1.0).

CONTROL bits, acted on when 1:

=== ============== ==================================================================
Bit Name           Action
=== ============== ==================================================================
0   START          queue one iteration with a snapshot of the pose shadow
1   CLEAR_POINTS   empty every lane's point store and clear POINT_OVERFLOW
2   FILL_RESTART   set the fill position to row 0, beat 0
3   CLEAR_STATUS   clear START_CANCELLED
=== ============== ==================================================================

Bits 31:4 are ignored.

STATUS bits:

====== ================= ==============================================================
Bits   Name              Meaning
====== ================= ==============================================================
0      BUSY              an iteration is running (start taken, 29th word not yet read
                         from the lanes)
1      START_QUEUED      a start has been accepted and has not begun; it can read 1 for
                         one cycle after a START from idle
2      CORE_RESET        the clk domain is in reset
4      START_CANCELLED   sticky: a reset of the clk domain cancelled a queued or running
                         iteration
5      POINT_OVERFLOW    sticky: a point was discarded because its lane held 512
31:16  ITERATIONS        iterations whose 29th word has been read from the lanes,
                         modulo 2^16, cleared by ``rst_n``
====== ================= ==============================================================

Commands
--------

A write to CONTROL is answered with SLVERR, and none of its bits acts, when

* any of bits 0 to 2 is set while the clk domain is in reset or CORE_RESET
  is 1,
* START is set and START_QUEUED is 1,
* CLEAR_POINTS or FILL_RESTART is set and BUSY or START_QUEUED is 1.

Otherwise it is answered with OKAY and its bits act in the order
CLEAR_STATUS, CLEAR_POINTS, FILL_RESTART, START.

START takes a snapshot of the pose shadow when it is accepted. A register
write whose response comes after the START write's response cannot change
the iteration that it queued, so the host may write the next pose while an
iteration runs and one more is queued. One start can be queued behind a
running iteration. It begins when the sequencer issues the drain read of the
running iteration's 29th word. With ``result_ready`` held high that is nine
cycles before the word reaches ``result_data``, and a queued iteration on a
full tile ends 5,199 cycles after the one before it. From idle a start begins
at once.

Iteration
---------

An iteration broadcasts the snapshot to the lanes, runs every point held
by every lane through the lane datapath, and sends the 29 result words of
:doc:`arithmetic` in order on the result port, exactly 29 for each START
that was answered OKAY and not cancelled. BUSY is 1 from the cycle that
takes the start until the drain reads the 29th word from the lanes, six
cycles before that word reaches ``result_data``.

Fill and point transfers
------------------------

A transfer takes place in each ``clk`` cycle in which valid and ready are
both 1. Valid may fall again before the transfer. ``fill_ready`` and
``point_ready`` are 0 while the clk domain is in reset, while a start is
queued, and from the core cycle after the one that takes a start until the
third ``clk`` edge after the one that transfers the iteration's 29th word on
the result port. The beats accepted up to the start belong to the tile and
point stores that the iteration uses. From idle, the core takes a START alone
at the first ``clk`` edge after the write's handshake, so a beat transferred
at that edge belongs to the iteration. Data offered while the ports are not
ready waits, and nothing is dropped.

The tile is loaded in row-major order: 64 beats a row, beat ``b`` of row
``r`` holding columns ``4b`` to ``4b + 3``. The fill position counts accepted
beats and returns to 0 after the 7,744th beat (121 rows) or on FILL_RESTART.
Fill beats may arrive interleaved with point beats and register accesses in
any order. A fill beat taken in the cycle in which FILL_RESTART reaches the
core is written at its old position, and the position then returns to 0.
Points sent around a CLEAR_POINTS write may land before or after the clear,
so the host must wait for the write's response before sending the new
points. A clear or a restart closes the fill and point ports for three
cycles. A beat can still be transferred at the first ``clk`` edge after the
write's handshake, and the next at the fifth.

A point is appended to the store of the lane named by ``point_lane``. A point
for a lane that already holds 512 is accepted and discarded: that lane's
store and count are unchanged, the point is not forwarded, and
POINT_OVERFLOW is set. The following points are handled as usual.

Result transfers
----------------

The result port offers the 29 words of an iteration in order, word 0 first,
and holds ``result_data`` stable while ``result_valid`` is 1 and
``result_ready`` is 0. ``result_ready`` may be held low for any time; the
iteration's words wait in the result buffer and the lanes hold theirs.
An iteration queued behind it still begins when the drain ends.

Resets
------

Each reset input is synchronized in its own domain. A reset takes effect
at most four cycles of its clock after the pin falls, and lasts until
three cycles after the pin rises. The first transfer after a reset can take
place at the fifth edge of its clock after the pin rises (fill and point
beats after ``rst_n``, AXI handshakes after ``axi_rst_n``).

Reset of the clk domain alone (``rst_n``):

* the running iteration and any queued start are cancelled, START_CANCELLED
  is set if either existed, and the result buffer is emptied,
* the lanes' point stores are emptied, the fill position returns to 0, and
  POINT_OVERFLOW is cleared,
* ``fill_ready``, ``point_ready`` and ``result_valid`` are 0 from the first
  cycle of the reset until it ends,
* CONTROL writes with any of bits 0 to 2 are answered with SLVERR when their
  handshake completes after the edge at which the reset takes effect, even
  before CORE_RESET reads 1, and until CORE_RESET reads 0 again. A START
  taken at that edge is cancelled like a queued one, so a START that meets
  the fall of ``rst_n`` is either cancelled or refused. CORE_RESET falls
  one ``axi_clk`` cycle after the core leaves reset, so the host waits for it
  to read 0. Other register accesses proceed as usual, and the pose shadow is
  kept,
* BUSY and START_QUEUED read 0, and ITERATIONS is cleared,
* words of a finished iteration still waiting in the result buffer are lost
  without a status bit, so a host that resets the core must count the words
  it has received,
* the image banks are not cleared; the tile must be loaded again before the
  next start for defined results.

Reset of the axi_clk domain alone (``axi_rst_n``):

* the register slave holds ``awready``, ``wready``, ``arready``, ``bvalid``
  and ``rvalid`` at 0 from the cycle in which the reset takes effect, so no
  handshake completes after that edge. It drops any access in progress and
  returns the pose shadow to its reset values. A START whose handshake
  completes at that edge is acted on, but its response is lost,
* START_CANCELLED is cleared, and a cancellation by ``rst_n`` while this
  reset lasts is not recorded,
* an iteration already queued or running is not changed: it runs with its
  snapshot and sends its 29 words,
* fill, point and result transfers proceed as usual.

Neither reset creates a command: a command made in one domain is acted on
at most once, and a reset of the other domain in between never repeats it.
The first access after a reset ends is handled as any other.
