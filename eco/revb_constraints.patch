Revision B's constraints: hold uncertainty 10 ps (35 ps between clk and axi_clk, which
adds the 25 ps port skew) and data transition 120 ps. Applied to a copy of constraints/.

--- a/constraints/pte_lane_func.sdc
+++ b/constraints/pte_lane_func.sdc
@@ -1,7 +1,7 @@
 # clock
 create_clock -name clk -period 1000 [get_ports clk]
 set_clock_uncertainty -setup 30 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # functional mode
 # scan_en and test_mode are held low outside test
@@ -21,7 +21,7 @@
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
 
 # transitions
-set_max_transition 160 [current_design]
+set_max_transition 120 [current_design]
 set_max_transition -clock_path 100 [get_clocks clk]
 
 # drivers and loads
--- a/constraints/pte_lane_shift.sdc
+++ b/constraints/pte_lane_shift.sdc
@@ -1,7 +1,7 @@
 # clock
 create_clock -name clk -period 4000 [get_ports clk]
 set_clock_uncertainty -setup 30 [get_clocks clk]
-set_clock_uncertainty -hold 5 [get_clocks clk]
+set_clock_uncertainty -hold 10 [get_clocks clk]
 
 # shift mode
 # the tester holds scan_en and test_mode high while the chains shift
@@ -21,7 +21,7 @@
 set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
 
 # transitions
-set_max_transition 160 [current_design]
+set_max_transition 120 [current_design]
 set_max_transition -clock_path 100 [get_clocks clk]
 
 # drivers and loads
--- a/constraints/pte_top_func.sdc
+++ b/constraints/pte_top_func.sdc
@@ -2,13 +2,13 @@
 create_clock -name clk -period 1000 [get_ports clk]
 create_clock -name axi_clk -period 2000 [get_ports axi_clk]
 set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
-set_clock_uncertainty -hold 5 [get_clocks {clk axi_clk}]
+set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]
 
 # the two clock ports may be 25 ps apart, which adds to every path between the clocks
 set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks axi_clk]
 set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks clk]
-set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks axi_clk]
-set_clock_uncertainty -hold 30 -from [get_clocks axi_clk] -to [get_clocks clk]
+set_clock_uncertainty -hold 35 -from [get_clocks clk] -to [get_clocks axi_clk]
+set_clock_uncertainty -hold 35 -from [get_clocks axi_clk] -to [get_clocks clk]
 
 # functional mode
 # scan_en and test_mode are held low outside test
@@ -22,7 +22,7 @@
 set_timing_derate -late -net_delay 1.05
 
 # transitions
-set_max_transition 160 [current_design]
+set_max_transition 120 [current_design]
 set_max_transition -clock_path 100 [get_clocks {clk axi_clk}]
 
 # drivers and loads
--- a/constraints/pte_top_shift.sdc
+++ b/constraints/pte_top_shift.sdc
@@ -2,13 +2,13 @@
 create_clock -name clk -period 4000 [get_ports clk]
 create_clock -name axi_clk -period 4000 [get_ports axi_clk]
 set_clock_uncertainty -setup 30 [get_clocks {clk axi_clk}]
-set_clock_uncertainty -hold 5 [get_clocks {clk axi_clk}]
+set_clock_uncertainty -hold 10 [get_clocks {clk axi_clk}]
 
 # the two clock ports may be 25 ps apart, which adds to every path between the clocks
 set_clock_uncertainty -setup 55 -from [get_clocks clk] -to [get_clocks axi_clk]
 set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks clk]
-set_clock_uncertainty -hold 30 -from [get_clocks clk] -to [get_clocks axi_clk]
-set_clock_uncertainty -hold 30 -from [get_clocks axi_clk] -to [get_clocks clk]
+set_clock_uncertainty -hold 35 -from [get_clocks clk] -to [get_clocks axi_clk]
+set_clock_uncertainty -hold 35 -from [get_clocks axi_clk] -to [get_clocks clk]
 
 # shift mode
 # the tester holds scan_en and test_mode high while the chains shift
@@ -22,7 +22,7 @@
 set_timing_derate -late -net_delay 1.05
 
 # transitions
-set_max_transition 160 [current_design]
+set_max_transition 120 [current_design]
 set_max_transition -clock_path 100 [get_clocks {clk axi_clk}]
 
 # drivers and loads
