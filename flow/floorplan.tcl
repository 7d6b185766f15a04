source flow/setup.tcl

read_verilog $build_dir/synth/$design.v
link_design $design
read_sdc constraints/func.sdc

# area of the scan netlist, and of each unit as synthesized
proc area_of {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [expr {[regexp {^([^.]+)\.} [string map {\\ ""} [$inst getName]] -> prefix] ? $prefix : "top"}]
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0.0}
    }
    lassign [dict get $units $unit] count area
    dict set units $unit [list [incr count] [expr {$area + [area_of $master]}]]

    if {[dict exists $scan_twins [$master getName]]} {
        set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}

set report [open $build_dir/2_1_units.txt w]
puts $report [format "%-16s %8s %12s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
    puts $report [format "%-16s %8d %12.0f" $unit {*}[dict get $units $unit]]
}
close $report

# core and die
foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set row_site [$lib findSite $site]
    }
}
set row_height [ord::dbu_to_microns [$row_site getHeight]]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# tracks on the cells' grid, which the platform's own tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macros, found by master and instance name
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

proc find_macro {master_name instance_pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master_name && [regexp "^$instance_pattern\$" $name]} {
            return $inst
        }
    }
    error "floorplan: no $master_name named $instance_pattern"
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# lane banks at the west, each centred on its lane's tile, pins facing the lane
set lane0_bank [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist {g_lane\[0\]\.u_lane\.u_bank\.u_macro}]
lassign [macro_size $lane0_bank] bank_width bank_height
set bank_left [expr {$core_left + $bank_offset}]
place_macro -macro_name [$lane0_bank getName] -location [list $bank_left [expr {$core_top - $bank_height}]] -orientation R0 -exact

set lane1_bank [find_macro RM_IHPSG13_1P_256x48_c2_bm_bist {g_lane\[1\]\.u_lane\.u_bank\.u_macro}]
place_macro -macro_name [$lane1_bank getName] -location [list $bank_left $core_bottom] -orientation MX -exact

# north edge: reference buffer east of the lane 0 bank, bin memory short of the clock corner, pins south
set reference_buffer [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist {u_capture\.u_ref_buffer\.u_macro}]
lassign [macro_size $reference_buffer] reference_width height
place_macro -macro_name [$reference_buffer getName] \
    -location [list [expr {$bank_left + $bank_width + 2 * $macro_halo}] [expr {$core_top - $height}]] -orientation R0 -exact

set bin_memory [find_macro RM_IHPSG13_1P_64x64_c2_bm_bist {u_binning\.u_bin_memory\.u_macro}]
lassign [macro_size $bin_memory] width height
place_macro -macro_name [$bin_memory getName] \
    -location [list [expr {$core_right - $clock_corner_clearance - $width}] [expr {$core_top - $height}]] -orientation R0 -exact

# east edge: observation buffer at mid-height, mirrored so that its pins face north towards binning
set observation_buffer [find_macro RM_IHPSG13_1P_256x32_c2_bm_bist {u_capture\.u_obs_buffer\.u_macro}]
lassign [macro_size $observation_buffer] width height
set observation_bottom [expr {$core_bottom + round(($core_height - $height) / 2 / $row_height) * $row_height}]
place_macro -macro_name [$observation_buffer getName] \
    -location [list [expr {$core_right - $width}] $observation_bottom] -orientation MX -exact

# every macro found by the plan, and none left over
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "floorplan: macro [$inst getName] has no place in the plan"
    }
}

# each tied SRAM input gets a tie cell of its own beside the macro: one tie cell holds every SRAM's
# mask, delay and BIST inputs after synthesis, and its net would cross the die
set ties 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_tie(hi|lo)$} [[$driver getMaster] getName] -> value]} {
            continue
        }
        set master [[ord::get_db] findMaster sg13g2_tie$value]
        set pin_name [string map {[ _ ] ""} [[$iterm getMTerm] getName]]
        set tie [odb::dbInst_create $block $master "[$macro getName]_tie_$pin_name"]
        set tie_net [odb::dbNet_create $block "[$macro getName]_tie_net_$pin_name"]
        $iterm disconnect
        $iterm connect $tie_net
        [$tie findITerm [expr {$value eq "hi" ? "L_HI" : "L_LO"}]] connect $tie_net
        set pin_box [$iterm getBBox]
        $tie setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        $tie setPlacementStatus PLACED
        incr ties
    }
}
puts "floorplan: $ties tie cells beside the SRAMs' tied inputs"

# halos, and no rows in a channel between two halos that is too narrow for the grid's straps; its rails
# would need a strap of their own
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set macro_boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
set halo_dbu [ord::microns_to_dbu $macro_halo]
set narrow_dbu [ord::microns_to_dbu $narrow_channel]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set left_macro 0
    set right_macro 0
    foreach macro $macro_boxes {
        if {[$box yMax] <= [$macro yMin] - $halo_dbu || [$box yMin] >= [$macro yMax] + $halo_dbu} {
            continue
        }
        if {abs([$macro xMax] + $halo_dbu - [$box xMin]) <= 1} {
            set left_macro 1
        }
        if {abs([$box xMax] - ([$macro xMin] - $halo_dbu)) <= 1} {
            set right_macro 1
        }
    }
    if {$left_macro && $right_macro && [$box xMax] - [$box xMin] < $narrow_dbu} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "floorplan: $removed rows removed from narrow channels between macros"


# pins, each bus from its top bit down
proc bus_bits {bus width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$bus\[$bit\]"
    }
    return $bits
}
set west_pins [concat ref_valid [bus_bits ref_i 16] [bus_bits ref_q 16] \
    coef_valid [bus_bits coef_index 5] [bus_bits coef_i 16] [bus_bits coef_q 16]]
set east_pins [concat obs_valid [bus_bits obs_i 16] [bus_bits obs_q 16]]
set south_pins [concat ring_in_valid [bus_bits ring_in_cmd 3] [bus_bits ring_in_addr 16] [bus_bits ring_in_data 32] \
    ring_clk ring_out_valid [bus_bits ring_out_cmd 3] [bus_bits ring_out_addr 16] [bus_bits ring_out_data 32] \
    ring_rst_n core_rst_n test_mode scan_en]
for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
    lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# west: actuator's order from north to south, over the band between the lane banks
set band_top [expr {$core_top - $bank_height - $macro_halo}]
set band_bottom [expr {$core_bottom + $bank_height + $macro_halo}]
set pitch [expr {($band_top - $band_bottom) / [llength $west_pins]}]
set y [expr {$band_top - $pitch / 2}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer Metal3 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# east: observation input above the observation buffer
set pitch 4.2
set y [expr {$observation_bottom + [lindex [macro_size $observation_buffer] 1] + $macro_halo + [llength $east_pins] * $pitch}]
foreach pin $east_pins {
    place_pin -pin_name $pin -layer Metal3 -location [list $die_width $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}

# south: ring, resets, test and ring_clk at release 1.1's places, which began where its reference buffer ended
set south_left [expr {$core_left + $bank_width + 2 * $macro_halo + $reference_width}]
set south_right [expr {$core_right - 10.0}]
set pitch [expr {($south_right - $south_left) / [llength $south_pins]}]
set x [expr {$south_left + $pitch / 2}]
foreach pin $south_pins {
    place_pin -pin_name $pin -layer Metal2 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
}

# core_clk enters at the northeast corner, where the chip's clock spine ends
place_pin -pin_name core_clk -layer Metal2 -location [list [expr {$core_right - $clock_corner_clearance / 2}] $die_height] -force_to_die_boundary

foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place in the plan"
    }
}

source flow/scan_swap.tcl

# lane tiles, after the scan flops are in: an inclusive region for each lane, lane 0 from the north edge and lane 1 from the south,
# holding the cells that the synthesized netlist gives each lane
set members [dict create]
set lane_file [open $build_dir/2_1_lane_cells.txt]
while {[gets $lane_file line] >= 0} {
    lassign $line lane name
    dict lappend members $lane $name
}
close $lane_file
if {[dict size $members] != 2} {
    error "floorplan: the lane cell list names [dict size $members] lanes, not 2"
}
set tiles [dict create \
    0 [list $core_left [expr {$core_top - $tile_height}] [expr {$core_left + $tile_width}] $core_top] \
    1 [list $core_left $core_bottom [expr {$core_left + $tile_width}] [expr {$core_bottom + $tile_height}]]]
foreach lane {0 1} bank [list $lane0_bank $lane1_bank] {
    set in_strip [dict create]

    # the lane's tile, for every other cell of the lane
    set region [odb::dbRegion_create $block "lane$lane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [dict get $tiles $lane] {ord::microns_to_dbu $value}]
    set group [odb::dbGroup_create $region "lane${lane}_cells"]
    set count 0
    foreach name [dict get $members $lane] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "floorplan: lane $lane cell $name is not in the netlist"
        }
        if {[dict exists $in_strip [$inst getName]]} {
            continue
        }
        $group addInst $inst
        incr count
    }
    puts [format "floorplan: lane %d tile %s um, %d cells" $lane [dict get $tiles $lane] $count]
}

write_def $build_dir/2_1_floorplan.def
