# 1.1 GHz grade
# Outline, pins and macro places follow from the settings of release 1.0 above and stay as they are.

# hold
# The grade's constraints hold 10 ps of hold uncertainty themselves, so nothing is added for a later
# revision, and hold is repaired to the flat-to-block gap and the extraction difference alone.
set hold_margin 0
set hold_target [expr {$hold_margin + $hold_gap + $hold_extraction}]

# transitions
# The data limit is 120 ps, and repair aims 15 ps under it.
set data_transition 120
set repair_transition 120
set slew_margin 15
# Repaired to 120 ps at the first placement, the lane took 57.1% of its rows, against the 53% that
# sized the outline, with 3,800 more buffers and inverters than at 160 ps. The first placement
# is repaired to release 1.0's 160 ps, and the clock tree stage brings every net under 120 ps.
set place_transition 160

# spares
# The grade's layouts stay those of its release, which had no spares.
set spare_cells 0
