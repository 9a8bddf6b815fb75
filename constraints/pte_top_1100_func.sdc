# clocks
create_clock -name clk -period 909 [get_ports clk]
create_clock -name axi_clk -period 1818 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]

# the two clock ports may be 25 ps apart, which adds to every path between the clocks
set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold 35 -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold 35 -from [get_clocks axi_clk] -to [get_clocks clk]

# functional mode
# scan_en and test_mode are held low outside test
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# transitions
set_max_transition 120 [current_design]
set_max_transition -clock_path 100 [get_clocks {clk axi_clk}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# resets
# both reset pins are asynchronous and enter two-flop synchronizers, so only their route is bounded
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
# the pins may change at any time, so they have no hold requirement
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival axi_clk]

# fill port
set fill_inputs [get_ports {fill_valid fill_data[*]}]
set_input_delay {*}$core -max 350 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 350 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# point port
set point_inputs [get_ports {point_valid point_lane[*] point_data[*]}]
set_input_delay {*}$core -max 350 $point_inputs
set_input_delay {*}$core -min 0 $point_inputs
set_output_delay {*}$core -max 350 [get_ports point_ready]
set_output_delay {*}$core -min 0 [get_ports point_ready]

# result port
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay {*}$core -max 500 [get_ports result_ready]
set_input_delay {*}$core -min 0 [get_ports result_ready]
set_output_delay {*}$core -max 500 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# register slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$register -max 900 $axi_inputs
set_input_delay {*}$register -min 0 $axi_inputs
set_output_delay {*}$register -max 900 $axi_outputs
set_output_delay {*}$register -min 0 $axi_outputs

# scan ports
# scan data moves only while scan_en is 1, which this mode holds at 0, so these paths
# carry no functional data here. The equivalence proofs of both levels hold scan_en at 0
# with the scan inputs free, which shows it for the inputs, and the scan outputs have no
# function in this mode. They get four cycles of their chain's clock, at least the shift
# period, because the far lanes' chains cannot meet a one-cycle budget from the west edge.
# Chain 3 of the top shifts on axi_clk and every other chain on clk, and the tester takes
# 40% of the chain's clock period.
set scan_data_inputs [get_ports {scan_in[*]}]
set scan_data_outputs [get_ports {scan_out[*]}]
set scan_core_inputs {}
set scan_core_outputs {}
for {set chain 0} {$chain < [llength $scan_data_inputs]} {incr chain} {
  if {$chain != 3} {
    lappend scan_core_inputs "scan_in\[$chain\]"
    lappend scan_core_outputs "scan_out\[$chain\]"
  }
}
set scan_core_inputs [get_ports $scan_core_inputs]
set scan_core_outputs [get_ports $scan_core_outputs]
set_input_delay {*}$core -max 364 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max 364 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$register -max 728 [get_ports {scan_in[3]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$register -max 728 [get_ports {scan_out[3]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[3]}]
set_multicycle_path 4 -setup -from $scan_data_inputs
set_multicycle_path 3 -hold -from $scan_data_inputs
set_multicycle_path 4 -setup -to $scan_data_outputs
set_multicycle_path 3 -hold -to $scan_data_outputs
