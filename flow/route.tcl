source flow/setup.tcl

read_def $build_dir/4_cts.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# reports of an earlier run go first, since a route with no edge over its capacity writes none
file delete -force $build_dir/5_1_congestion.rpt $build_dir/5_1_congestion_first.rpt

# global route, which stops on any overflow
# capacity is held back mostly on Metal2 and Metal3, where pin access crowds the detailed router
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# SRAM clocks and repair on the global routes
global_route -start_incremental
set clock_buffers 1
set clock_later 1
source flow/sram_clock.tcl
keep_port_buffers
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
join_lane_groups
detailed_placement

# gcell edges over their adjusted capacity where detailed routing starts: the incremental route writes
# its markers to the congestion report, and stores none when no edge is over, so the first route's
# report is moved aside
if {[file exists $build_dir/5_1_congestion.rpt]} {
    file rename -force $build_dir/5_1_congestion.rpt $build_dir/5_1_congestion_first.rpt
}
global_route -end_incremental
set overflow_edges 0
if {[file exists $build_dir/5_1_congestion.rpt]} {
    set report [open $build_dir/5_1_congestion.rpt]
    set overflow_edges [regexp -all -line {^violation type:} [read $report]]
    close $report
}
puts "route: $overflow_edges gcell edges over their adjusted capacity where detailed routing starts"
estimate_parasitics -global_routing
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/5_1_grt_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/5_1_grt_hold.txt
foreach scene {slow fast} {
    puts "global route, $scene corner, setup and hold"
    report_checks -scenes $scene -path_delay max -format slack_only
    report_checks -scenes $scene -path_delay min -format slack_only
}

# detailed routing only near timing closure
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack < $route_slack_floor || $hold_slack < $route_slack_floor} {
    error [format "route: slack at global route is %.3f ns setup and %.3f ns hold, below %.2f ns" $setup_slack $hold_slack $route_slack_floor]
}

# antennas, then fill before detailed routing
repair_antennas $diode_cell -ratio_margin 20
join_lane_groups
detailed_placement
check_placement -verbose
filler_placement $fill_cells
connect_supplies

detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1

# clock rounds on extracted wires: the same SRAM moves as on the global routes, now from the routed
# arrivals, and late clock gates moved to an earlier tree net, with only the moved clock pins routed again.
# A macro may only be clocked earlier here, since hold into the SRAMs was repaired on the global routes
set clock_buffers 0
set clock_later 0
for {set round 1} {$round <= $clock_rounds} {incr round} {
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $build_dir/5_2_clock_round.spef
    read_spef $build_dir/5_2_clock_round.spef
    puts "clock round $round"
    global_route -start_incremental
    source flow/sram_clock.tcl
    source flow/clock_gate_lift.tcl
    foreach name [lsort -unique $clock_touched] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    if {[llength $clock_touched] == 0} {
        break
    }
    detailed_route -output_drc $build_dir/5_2_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1
}
check_antennas -report_file $build_dir/5_2_antennas.rpt
connect_supplies

# the layout is written ahead of extraction, which drops the router's patches
write_def $build_dir/5_route.def

# timing on extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/5_route_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/5_route_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_route_electrical.txt
report_clock_latency -scenes slow -digits 3
foreach scene {slow fast} {
    puts "routed, $scene corner, setup and hold"
    report_checks -scenes $scene -path_delay max -format slack_only
    report_checks -scenes $scene -path_delay min -format slack_only
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area
