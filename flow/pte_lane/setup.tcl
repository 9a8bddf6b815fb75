set design pte_lane
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(FLOW_BUILD)

# libraries
set vt_flavors {R L SL}
set corner SS
set macro_masters {fakeram_256x128 fakeram_256x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN*}
set block_lefs {}
set block_libs {}

# floorplan
set site asap7sc7p5t
set target_utilization 0.53
set core_margin 1.08
set macro_halo 2.0
# The upper point macro's lowest pins sit 48 nm above its bottom edge, too near the lower macro's M4
# obstruction for the spacing rule, so the two are parted.
set point_gap 0.96
set pin_channel 8.0
set min_row_width 14.0

# placed standard-cell area with taps, taken from the first placed netlist
set placed_cell_area 4580.0

# pins
set pin_layer M5
set pin_pitch 0.288
set pin_length 0.192
set pin_groups {
  broadcast {bc_valid bc_kind* bc_row* bc_beat* bc_data*}
  point {pt_valid pt_data*}
  drain {dr_valid dr_index* dr_data*}
  control {rst_n lane_id* done}
  scan {test_mode scan_en scan_in* scan_out*}
}

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# power
set supply_pin_layer M6

# scan
set scan_chain_count 8
set scan_clocks [list clk $scan_chain_count]
set scan_edge south
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_enable_port scan_en

# placement
set place_density 0.62

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
# Hold is repaired, at both corners, to the slack that revision B needs under revision A's
# constraints (see the budgets chapter, Hold targets): B's hold uncertainty of 10 ps less A's 5 ps,
# the flat-to-block gap that flat timing measured inside a lane at FF (8.4 ps, rounded up), and
# the difference seen between this flow's extracted routes and sign-off's at FF (0.9 ps in run 12).
set hold_margin 5
set hold_gap 9
set hold_extraction 1
set hold_target [expr {$hold_margin + $hold_gap + $hold_extraction}]
# The platform's delay cells are barred by its *xp* pattern; hold repair may use them.
set hold_cells {*/HB*_ASAP7_75t_R */HB*_ASAP7_75t_L}
# the top reads the lane's minimum period from its view, so the routed lane keeps some setup in hand
set setup_margin 10

# transitions
# Data nets are repaired toward 120 ps, three quarters of their limit, to leave room for routing,
# and the repair on extracted routes holds them to revision B's 120 ps.
set data_transition 160
set repair_transition 120
set slew_margin 25

# spares
# Clusters stand on a grid that brings every logic cell within the reach of one, 2 um inside the
# 20 um rule to leave room for legalization.
set spare_cells 1
set spare_reach 17.5
set spare_share 1.1

# speed grade
# a grade's own settings follow from a file beside this one
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source [file join [file dirname [file normalize [info script]]] grade_$::env(FLOW_GRADE).tcl]
}
