source flow/setup.tcl

read_def $build_dir/3_place.def
read_sdc constraints/func.sdc
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaf sinks of a clock net, through the clock gates
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set gated [[$iterm getInst] findITerm GCLK]
        if {$gated ne "NULL"} {
            set sinks [concat $sinks [clock_sinks [$gated getNet]]]
        } else {
            lappend sinks [$iterm getInst]
        }
    }
    return $sinks
}

source flow/clock_gate_split.tcl

# centre of the core_clk registers and SRAMs
set clock_port [$block findBTerm core_clk]
set sinks [clock_sinks [$clock_port getNet]]
set sum_x 0.0
set sum_y 0.0
foreach inst $sinks {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set centre_x [expr {$sum_x / [llength $sinks] / $dbu}]
set centre_y [expr {$sum_y / [llength $sinks] / $dbu}]

# the trunk runs south from the pin, in the column kept clear at the corner, until it is below
# the halos of the north macros, and from there straight to the centre
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core [$block getCoreArea]
set start_y [expr {[$core yMax] / double($dbu) - 4.0}]
set turn_y $start_y
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] == [$core yMax]} {
        set turn_y [expr {min($turn_y, [[$inst getBBox] yMin] / double($dbu) - $macro_halo)}]
    }
}
set drop [expr {$start_y - $turn_y}]
set run [expr {abs($pin_x - $centre_x) + abs($turn_y - $centre_y)}]
set stages [expr {int(ceil(($drop + $run) / $trunk_spacing))}]

# trunk buffers, each inserted between the last one and the sinks
set tap_net [$clock_port getNet]
set trunk {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set distance [expr {$stage * ($drop + $run) / $stages}]
    if {$distance <= $drop} {
        set location [list $pin_x [expr {$start_y - $distance}]]
    } else {
        set share [expr {($distance - $drop) / $run}]
        set location [list [expr {$pin_x + $share * ($centre_x - $pin_x)}] [expr {$turn_y + $share * ($centre_y - $turn_y)}]]
    }
    set buffer [insert_buffer -net [$tap_net getName] -buffer_cell $trunk_cell -location $location \
        -buffer_name core_clk_trunk -net_name core_clk_trunk]
    set tap_net [[$buffer findITerm X] getNet]
    lappend trunk $buffer
}

# the tree builder keeps the trunk and starts from its last net
foreach buffer $trunk {
    set_dont_touch [$buffer getName]
    set input [[$buffer findITerm A] getNet]
    if {[$input getBTerms] eq ""} {
        set_dont_touch [$input getName]
    }
}
join_lane_groups
detailed_placement
puts [format "trunk: %d %s from (%.0f, %.0f) to the centre of %d sinks at (%.0f, %.0f), tap net %s" \
    [llength $trunk] $trunk_cell $pin_x $start_y [llength $sinks] $centre_x $centre_y [$tap_net getName]]

# trees of core_clk below the tap and of ring_clk, SRAMs on the register tree
clock_tree_synthesis -max_skew $clock_skew_bound -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
if {$gate_root_moves} {
    source flow/clock_gate_roots.tcl
}
set_propagated_clock [all_clocks]

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# timing repair
keep_port_buffers
repair_clock_nets
join_lane_groups
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
join_lane_groups
detailed_placement
check_placement -verbose
connect_supplies

# reports
estimate_parasitics -placement
report_clock_latency -scenes slow -digits 3
report_clock_skew -scenes slow -digits 3
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/4_cts_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/4_cts_electrical.txt
foreach scene {slow fast} {
    puts "slack by group, $scene corner, setup and hold"
    report_checks -scenes $scene -path_delay max -format slack_only
    report_checks -scenes $scene -path_delay min -format slack_only
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

# buffer trees of the scan enable and the resets, from each pin back to the cell or port that drives the tree
proc tree_root {iterm} {
    set net [$iterm getNet]
    set depth 0
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
            return [list [expr {$driver eq "" ? "nothing" : [$driver getName]}] $depth]
        }
        set net [[$driver findITerm A] getNet]
        incr depth
    }
    list [[lindex [$net getBTerms] 0] getName] $depth
}
set trees {}
foreach inst [$block getInsts] {
    foreach pin {SCE RESET_B} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lassign [tree_root $iterm] root depth
            dict lappend trees "$pin $root" $depth
        }
    }
}
dict for {key depths} $trees {
    if {[llength $depths] > 64} {
        puts [format "buffer tree: %s pins from %s, %d of them, %d levels at most" {*}$key [llength $depths] [tcl::mathfunc::max {*}$depths]]
    }
}

write_def $build_dir/4_cts.def
