set design pte_top
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)

# libraries
set vt_flavors {R L SL}
set corner SS
set macro_masters {}
set block_lefs [list $::env(LANE_LEF)]
set block_libs [dict create SS [list $::env(LANE_SLOW_LIB)] FF [list $::env(LANE_FAST_LIB)]]
# repairs keep to RVT and LVT, which leaves the whole SLVT share to synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* *_SL}

# floorplan
set site asap7sc7p5t
set lane_master pte_lane
set lane_count 8
set channel_width 9.0
set port_column_width 30.0
set spine_height 40.0
set lane_halo 1.0
# lane origins step by a common multiple of the site width and the M1, M3, M5 and M7 pitches
set lane_step 1.728

# regions
# Patterns name registers and clock gates, whose flat names keep the RTL's hierarchy, and %d stands
# for the lane or the lane column. An instance joins the first region that names it.
set bank_patterns {{gen_lane\[%d\].*}}
set bank_depth 5.0
set bank_margin 2.0
set column_patterns {{gen_column\[%d\].*} {u_reduce.gen_column\[%d\].*}}
set column_width 30.0
set junction_patterns {u_fill_bcast.bus_* u_fill_bcast.u_bus_gate* u_reduce.*}
set port_column_patterns {u_point_dist.* u_result_port.* u_fill_bcast.*}
set port_column_share 0.5
# repair buffers within this reach of a region, and tied to it alone, are moved into it
set region_reach 5.0
set west_end_patterns {u_axi_regs.*}
# the sequencer stands west of the junction, because its port-closing logic feeds the port registers
set sequencer_patterns {u_sequencer.*}
set sequencer_width 40.0
set west_end_span {4.0 54.0}

# pins
set south_pin_layers {M3 M5}
set south_pin_margin 1.0
set west_pin_layers {M4 M6}

# power grid
# M6 straps run in pairs across the top's rows to the die's west edge, where the west pins stand
set m6_straps {width 0.288 spacing 0.096 pitch 4.32 offset 1.504}

# routing
set signal_layers M2-M7
# The spine's trunk nets run up to 180 um between buffers. On M4 and M5 one of them reached 101 ps
# against the 100 ps limit, and at global route the tree's skew read 160 ps, so clocks keep to the
# thicker M6 and M7.
set clock_layers M6-M7
set top_routing_layer M7

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# scan
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_enable_port scan_en
set synchronizers {u_core_reset_sync.* u_axi_reset_sync.*}
set scan_clocks {clk 3 axi_clk 1}
set scan_edge west

# placement
set place_density 0.6

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Hold is repaired to 19 ps (see the budgets chapter, Hold targets): 5 ps that revision B's 10 ps
# of uncertainty adds to A's 5 ps, the 8.4 ps flat-to-block gap (rounded up), the 1.9 ps by which
# sign-off read less hold slack than this flow's extracted routes in run 15 (rounded up), and 3 ps
# kept for the revision B changes, which land beside the registers that hold repair pads here.
# The delay cells that the platform bars elsewhere give a hold link its delay in a third of the
# area of a chain of buffers.
set hold_margin 5
set hold_gap 9
set hold_extraction 2
set hold_spare 3
set hold_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}
set leaf_window 15
set balance_gates 0
# Two trunk nets of release 1.0's tree carried 171 and 194 um of M6 and M7 between BUFx12s and read
# 102.5 ps at SS on sign-off's extraction. Every net of the tree longer than 120 um gets a buffer
# before the leaves are balanced.
set clock_wire_length 120
# The wire buffers of the first layout of release 1.2 were BUFx4f and BUFx6f, which the driver
# sizing below does not know, and one of them read 105 ps at global route.
set resize_wire_buffers 1
# Clock buffers over the target at SS are swapped for the next stronger one at the end of the clock
# tree and global route stages. Sign-off reads clock nets up to 1.27 times the flow's estimate that
# a net was sized at, so 70 ps keeps them under 95 ps (see the clocking chapter, Sizing targets).
set clock_slew_target 70
# With spares in the spine, the builder hung seven clock gates 126 um apart on one BUFx12, which read
# 77 ps at global route and 113 ps on the routed top. A net that the strongest buffer drives over
# the target is split in two.
set clock_split_strongest 1
# Each split puts one more load on the net above, so the sizing runs a round for each level of the
# tree. With four rounds the splits of one run climbed four levels and left a trunk net at 165 ps.
set clock_sizing_rounds 10
# A leaf of 32 registers on a BUFx8 reads at most 48 ps at TT, and the grade's leaf of 64 on one
# BUFx12, which no stronger buffer can relieve, 60 ps. Larger leaves are split.
set leaf_register_limit 32
set hold_target [expr {$hold_margin + $hold_gap + $hold_extraction + $hold_spare}]
# Setup is kept 10 ps in hand on extracted routes, for the hold cells and resizing of revision B's ECO.
set setup_margin 10

# transitions
# Data nets are repaired toward 120 ps, three quarters of their limit, to leave room for routing,
# and the repair on extracted routes holds them to revision B's 120 ps.
set data_transition 160
set repair_transition 120
set slew_margin 25
# Timing repair resizes the cells of nets that the constraints hold constant without looking at
# their transition. At global route it left scan_en's buffer chain on one HB1xp67 that sign-off
# read at 184 ps, so the held nets are repaired again after the last timing repair of a stage, and
# at global route on the routes themselves.
set repair_held_last 1

# spares
# Clusters stand on a grid that brings every logic cell within the reach of one, 2 um inside the
# 20 um rule to leave room for legalization.
set spare_cells 1
set spare_reach 18.0
set spare_share 1.1

# speed grade
# a grade's own settings follow from a file beside this one
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source [file join [file dirname [file normalize [info script]]] grade_$::env(FLOW_GRADE).tcl]
}
