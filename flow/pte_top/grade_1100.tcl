# 1.1 GHz grade
# Outline, pins, lane placements and bump sites follow from the settings of release 1.0 above and
# stay as they are.

# libraries
# Repairs may use SLVT cells too, where slack calls for them, within the level's 28% cap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG*}

# hold
# The grade's constraints hold 10 ps of hold uncertainty themselves, so nothing is added or kept for
# a later revision.
set hold_margin 0
set hold_spare 0
set hold_target [expr {$hold_margin + $hold_gap + $hold_extraction + $hold_spare}]

# transitions
# The data limit is 120 ps, and repair aims 15 ps under it.
set data_transition 120
set repair_transition 120
set slew_margin 15

# clock tree
# At 909 ps the result port's entry gates missed their enable check from result_ready by up to
# 7.8 ps, because the delay that brought their registers to the mean stood behind each gate and
# left the gate clocked 200 ps ahead of its registers. Early gated branches get their delay in
# front of the gate.
set balance_gates 1
# The leaf delays of the port column hung twelve BUFx4 on one BUFx4 of the tree, whose net then
# read 106 ps on extracted routes against the 100 ps clock limit. Clock buffers over the target are
# swapped for the next stronger one at the end of the clock tree and global route stages. The
# flow's estimates read such nets about a fifth lower than sign-off's extraction, where a net sized
# for 85 ps still read 107.9 ps, so the target is 70 ps.
set clock_slew_target 70
# Two trunk nets of release 1.0's tree carry 171 and 194 um of M6 and M7 between BUFx12s, and read
# 102.5 ps at SS on sign-off's extraction, 91 ps on the flow's. The grade's tree is buffered at
# least every 120 um before its leaves are balanced.
set clock_wire_length 120

# setup
# Sign-off's first reading of the grade's top missed setup by 5.7 ps on one path from result_ready,
# which the flow had read at +12.6 ps: the port budgets count from the mean clock arrival, and the
# register nearest that mean on sign-off's extraction is clocked 18 ps later than the flow's. The
# routed top keeps 30 ps of setup in hand.
set setup_margin 30

# release 1.1
# The grade's release keeps its tree and repairs as built. The split of large leaves, the swap of wire
# buffers and the last repair of held nets wait for its next release.
set leaf_register_limit 0
set resize_wire_buffers 0
set repair_held_last 0

# spares
# The grade's layouts stay those of its release, which had no spares and no split of clock nets.
set spare_cells 0
set clock_split_strongest 0
set clock_sizing_rounds 4
