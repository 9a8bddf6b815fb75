# clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode
# scan_en and test_mode are held low outside test
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so their delays carry twice the cells' derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# transitions
set_max_transition 120 [current_design]
set_max_transition -clock_path 100 [get_clocks clk]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# timing views leave out the clock port's driver, because it would enter every arc of the view
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}

# port budgets from the spine
# The spine's side of a lane pin keeps the 300 ps of release 1.0, because its flop, wire and
# buffers do not shrink with the period. The minimum delays are the top's earliest arrival at
# a lane input and its latest hold need at a lane output, as flat timing of release 1.0 measured
# them at the worse corner, each with 10 ps of margin (see the budgets chapter).
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk]

set lane_inputs [get_ports {rst_n lane_id[*] bc_valid bc_kind[*] bc_row[*] bc_beat[*] bc_data[*] pt_valid pt_data[*] dr_valid dr_index[*]}]
set lane_outputs [get_ports {done dr_data[*]}]
set_input_delay {*}$spine -max 300 $lane_inputs
set_input_delay {*}$spine -min 12 $lane_inputs
set_output_delay {*}$spine -max 300 $lane_outputs
set_output_delay {*}$spine -min -50 $lane_outputs

# scan ports
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$spine -max 300 $scan_inputs
set_input_delay {*}$spine -min 0 $scan_inputs
set_output_delay {*}$spine -max 300 $scan_outputs
set_output_delay {*}$spine -min 0 $scan_outputs
