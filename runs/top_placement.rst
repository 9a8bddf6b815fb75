Top placement: lane interface registers
=======================================

The first placement of the top (commit 43599d4, ``make place-top``, four
threads) missed the target of -50 ps by far: WNS -443.0 ps and TNS
-24,887 ps after repair_design, and -315.7 ps after repair_timing. It used a
stand-in lane abstract of 155.7 um written from an early lane database.

Worst paths
-----------

======================================================= ========== =================================================
Path                                                    Slack      Cause
======================================================= ========== =================================================
scan_in to lanes 3 and 7, lane scan_out to west pins    -315.7 ps  scan data given 40% of 1 ns in functional mode
bc_valid, bc_kind to lane 4                             -229 ps    copies loaded from a shared select
rst_n copy to lane 7                                    -216 ps    lane reset copies loaded at the west end
pt_valid to lane 4                                      -206 ps    one register per lane in the port column, 260 um
result_ready to u_sequencer.credit                      -219 ps    credit return combinational from the port
reduction level 1 to level 2, level 2 to sum            -92 ps     51-bit adders between registers 200 um apart
u_sequencer.state to the east broadcast copy            -60 ps     beat decode combinational from the state
fill_data to the broadcast copies                       -45 ps     one fill and pose select shared by the copies
======================================================= ========== =================================================

Fixes
-----

* Scan data is timed in functional mode at the shift period (a four-cycle
  multicycle path), because it carries no functional data there.
* Every lane input comes from a register bank of its own beside the lane's
  pins (``gen_lane[i]``), loaded from a column register in the spine, so no
  register drives more than one lane.
* The credit return is registered at the port and travels back in two more
  stages; credits and the result buffer grew from 8 to 14.
* The first adder level sits between the two lanes of a column, and the
  column sums cross to the centre as plain registers.
* The sequencer's beat outputs are registered, and the fill path has a
  bus register at the crossing of the port column and the spine.
* The layout places each lane's bank in a 5 um region along its pins, the
  column sums between them, the port registers in the port column and the
  register slave and sequencer at the west end.

Result
------

With the new RTL, the real lane views of the 141.6 um lane and the regions
(commit cf9203c, six threads):

============================ ============== ==============
Figure                       First run      After fixes
============================ ============== ==============
WNS (SS, func)               -315.7 ps      +38.5 ps
TNS                          -19,049 ps     0
placed cells (no taps)       15,618         20,420
die                          674.1 x 352.4  618.6 x 323.2
global route overflow        801 tracks     0
============================ ============== ==============

The iteration overhead rose from 89 to 94 cycles (limit 104) and the drain
latency from the lane's output register to ``result_data`` from five to six
cycles (limit 7).
