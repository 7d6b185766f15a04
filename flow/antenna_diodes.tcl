# a diode beside each gate pin that sign-off's antenna check finds over its ratio on the routed layout, with
# its net routed again; the cells already placed keep their places
set block [ord::get_db_block]
set antenna_pins {}
set list [open $antenna_list]
while {[gets $list line] >= 0} {
    if {[llength $line] == 2} {
        lappend antenna_pins $line
    }
}
close $list

if {[llength $antenna_pins]} {
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} {
            $inst setPlacementStatus LOCKED
            lappend placed $inst
        }
    }
    global_route -start_incremental
    set index 0
    foreach item $antenna_pins {
        lassign $item net_name pin_name
        set net [$block findNet $net_name]
        set iterm [$block findITerm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} {
            error "antenna diodes: no pin $pin_name on net $net_name"
        }
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $diode_cell] antenna_fix_$index]
        $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        odb::dbWire_destroy [$net getWire]
        puts "antenna diodes: [$diode getName] on $net_name for $pin_name"
        incr index
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    filler_placement $fill_cells
    connect_supplies
    global_route -end_incremental
    detailed_route -output_drc $build_dir/6_1_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1
}
puts "antenna diodes: [llength $antenna_pins] added"
