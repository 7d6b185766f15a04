--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -16,8 +16,6 @@
 set_timing_derate -late -net_delay 1.05
 
 # test controls
-# every flop shifts from its scan input and every clock gate is held open
-set_case_analysis 1 [get_ports scan_en]
 # the reset synchronizers are bypassed, so the reset pins reach the flops straight
 set_case_analysis 1 [get_ports test_mode]
 
@@ -30,6 +28,8 @@
 
 # core_clk interfaces
 set outside [at_mean_arrival core_clk]
+set_input_delay {*}$outside -max 10.0 [get_ports scan_en]
+set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
 set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
 set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
 set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
@@ -43,6 +43,10 @@
 
 # ring_clk interfaces
 set outside [at_mean_arrival ring_clk]
+# scan_en also reaches the ring_clk chain, so it gets the same budget against ring_clk. Its launch against
+# either clock also reaches the other clock's pins, which the crossing section bounds.
+set_input_delay {*}$outside -max 10.0 -add_delay [get_ports scan_en]
+set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
 set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[8]}]
 set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[8]}]
 set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[8]}]
@@ -63,6 +67,15 @@
 set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
 # the same bound for the return direction
 set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
+# scan_en is one tester level that each domain takes against its own clock, as the input delays above check,
+# so its launch against the other clock is bounded by one shift period instead of the crossing's half. Only
+# scan_en drives the scan-enable pins, so the bound names them by their clock; every clock gate is on core_clk.
+set core_scan_enables [concat [get_pins -of_objects [all_registers -clock core_clk] -filter "lib_pin_name == SCE"] \
+    [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == SCE"]]
+set ring_scan_enables [get_pins -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == SCE"]
+set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_scan_enables
+# the same for the return direction
+set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to $ring_scan_enables
 # the clocks are asynchronous, so no hold relation exists across the crossing
 set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
 # the same for the return direction
