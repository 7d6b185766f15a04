set shift_period 40.0

# clocks
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.75 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# the reset synchronizers are bypassed, so the reset pins reach the flops straight
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl

# core_clk interfaces
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$outside -max 2.9 [get_ports {ref_valid ref_i[*] ref_q[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ref_valid ref_i[*] ref_q[*]}]
set_input_delay {*}$outside -max 3.6 [get_ports {obs_valid obs_i[*] obs_q[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {obs_valid obs_i[*] obs_q[*]}]
set_output_delay {*}$outside -max 3.2 [get_ports {coef_valid coef_index[*] coef_i[*] coef_q[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {coef_valid coef_index[*] coef_i[*] coef_q[*]}]

# ring_clk interfaces
set outside [at_mean_arrival ring_clk]
# scan_en also reaches the ring_clk chain, so it gets the same budget against ring_clk. Its launch against
# either clock also reaches the other clock's pins, which the crossing section bounds.
set_input_delay {*}$outside -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[8]}]
set_input_delay {*}$outside -max 10.0 [get_ports {ring_in_valid ring_in_cmd[*] ring_in_addr[*] ring_in_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_valid ring_in_cmd[*] ring_in_addr[*] ring_in_data[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {ring_out_valid ring_out_cmd[*] ring_out_addr[*] ring_out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_valid ring_out_cmd[*] ring_out_addr[*] ring_out_data[*]}]

# resets
# in shift the reset pins drive every flop's clear through the bypass, which the tester holds still, so half a shift period bounds the reset tree and no hold check applies
set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# hold has no meaning on an asynchronous reset pin
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring and core crossing
# the two clocks stay asynchronous in shift and no chain crosses between them, so the functional crossing keeps its bound of half a shift period
set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the same bound for the return direction
set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# scan_en is one tester level that each domain takes against its own clock, as the input delays above check,
# so its launch against the other clock is bounded by one shift period instead of the crossing's half. Only
# scan_en drives the scan-enable pins, so the bound names them by their clock; every clock gate is on core_clk.
set core_scan_enables [concat [get_pins -of_objects [all_registers -clock core_clk] -filter "lib_pin_name == SCE"] \
    [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == SCE"]]
set ring_scan_enables [get_pins -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == SCE"]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks ring_clk] -to $core_scan_enables
# the same for the return direction
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to $ring_scan_enables
# the clocks are asynchronous, so no hold relation exists across the crossing
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the same for the return direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
