source flow/setup.tcl

read_def $build_dir/2_2_pdn.def
read_sdc constraints/func.sdc
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# scan_en and test_mode are left free in the layout, so that their nets get buffer trees and shift paths are repaired
unset_case_analysis [get_ports {scan_en test_mode}]

# synthesis buffers out, since they were chosen before the cells had places: repair after placement
# buffers the same nets from the places
remove_buffers

# routability-driven placement judges congestion from global routes, with the router's own adjustments
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# first placement, which only orders the chains
global_placement -density $place_density
source flow/scan_stitch.tcl
source flow/spare_cells.tcl

# placement with the chains, around the spare clusters, which then join their lane's group where they lie in a tile
global_placement -density $place_density -timing_driven -skip_initial_place {*}$place_options
set joined 0
foreach inst $spare_instances {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
                incr joined
            }
        }
    }
}
puts "spare cells: $joined joined their lane's group"
estimate_parasitics -placement
buffer_ports
repair_design
join_lane_groups
detailed_placement
check_placement -verbose
connect_supplies

# reports
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/3_place_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 10 > $build_dir/3_place_hold.txt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_electrical.txt
report_design_area

write_def $build_dir/3_place.def
write_verilog $build_dir/3_place.v
