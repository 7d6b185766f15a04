source flow/setup.tcl

read_def $build_dir/5_route.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $wire_values
set_routing_layers -signal $signal_layers
set antenna_list $build_dir/5_3_antenna_pins.txt
source flow/antenna_diodes.tcl

# layout and netlist, written ahead of extraction
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v

# parasitics and the constraints as timed, with the tree's reference pins
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/6_final.spef
read_spef $build_dir/6_final.spef
write_sdc $build_dir/6_final.sdc

foreach scene {slow fast} {
    puts "final, $scene corner, setup and hold"
    report_checks -scenes $scene -path_delay max -format slack_only
    report_checks -scenes $scene -path_delay min -format slack_only
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
