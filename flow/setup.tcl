set design dpd_adapt
set build_dir build/flow
if {[info exists env(FLOW_BUILD)]} {
    set build_dir $env(FLOW_BUILD)
}

# kit
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set site CoreSite

# corners, both unless a session has named one
if {![info exists corners]} {
    set corners {slow fast}
}
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
define_corners {*}$corners
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
}

# SRAM views from the SRAM kit, because the platform's copies of the 256x48 and 64x64 Liberty give
# A_DOUT a max_capacitance of 6.4e-14 pF and differ from the kit's in that line alone
foreach macro $macros {
    read_lef $sram_kit/lef/$macro.lef
    foreach corner $corners {
        read_liberty -corner $corner $sram_kit/lib/${macro}_[dict get $sram_corners $corner].lib
    }
}

# wires, whose values are set once a design is read
set wire_values $platform/setRC.tcl
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set supply_layers {Metal1 Metal5 TopMetal1}

# supplies of cells and SRAMs, joined again after each step that adds cells
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
    global_connect
}

# Cells that the flow adds (repair and tree buffers, inverters, delay cells, clock gate copies) belong to no
# placement group, so legalization used to put every one that serves a lane outside its tile, 1,800 of them
# along the tile edges in release 2.1. A cell whose loads all lie in one lane's group joins that group.
proc join_lane_groups {} {
    set block [ord::get_db_block]
    set joined 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [$inst isFixed]
                || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} {
                continue
            }
            set target ""
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                set net [$iterm getNet]
                if {[llength [$net getBTerms]] > 0} {
                    set target "none"
                }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set group [[$load getInst] getGroup]
                    if {$group eq "NULL" || ($target ne "" && $target ne $group)} {
                        set target "none"
                    } elseif {$target eq ""} {
                        set target $group
                    }
                }
            }
            if {$target ne "" && $target ne "none"} {
                $target addInst $inst
                incr joined
                set changed 1
            }
        }
    }
    puts "lane groups: $joined added cells joined their lane"
}

# the buffer between each data port and its logic, which repair could otherwise remove or bypass
proc keep_port_buffers {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] eq "SIGNAL" && [$bterm getName] ni {core_clk ring_clk}} {
            set_dont_touch [$net getName]
        }
    }
}

# cells
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# floorplan
# outline frozen with the RTL: 53% of the scan netlist at 1.5:1
set core_width 2225.28
set core_height 1485.54
set core_margin_x 10.08
set core_margin_y 11.34
set macro_halo 40.0
set clock_corner_clearance 100.0

# lane tiles on the west side
set tile_width 1000.0
set tile_height 657.0
set bank_offset 160.0
set narrow_channel 75.6

# scan
set core_chains 8
set ring_chains 1

# placement
set place_density 0.62
set place_options -routability_driven

# ECO reserve: a cluster of spare cells at the centre of each cell of an 11 x 7 grid over the core, moved out of
# the macros' keep-outs, with a cluster for any unit that wins no grid point, and one beside a unit's port
# registers where they lead the other units by 16 registers or more
set spare_columns 11
set spare_rows 7
set spare_keepout_margin 25.0
set spare_min_distance 80.0
set spare_region_radius 100.0
set spare_anchor_lead 16
set spare_cluster_rows 4
set spare_tie_fanout 8
set spare_mix {
    {inv0 sg13g2_inv_2} {inv1 sg13g2_inv_2}
    {nand2_0 sg13g2_nand2_1} {nand2_1 sg13g2_nand2_1} {nand3 sg13g2_nand3_1}
    {nor2_0 sg13g2_nor2_1} {nor2_1 sg13g2_nor2_1} {nor3 sg13g2_nor3_1}
    {aoi21 sg13g2_a21oi_1} {aoi22 sg13g2_a22oi_1} {oai21 sg13g2_o21ai_1}
    {xor sg13g2_xor2_1} {xnor sg13g2_xnor2_1}
    {mux0 sg13g2_mux2_1} {mux1 sg13g2_mux2_1} {buf sg13g2_buf_4}
    {flop0 sg13g2_sdfrbpq_1} {flop1 sg13g2_sdfrbpq_1} {flop2 sg13g2_sdfrbpq_1}
    {gate sg13g2_slgcp_1}
}
set spare_ties_low [lmap index {0 1 2 3 4 5 6} { list tielo$index sg13g2_tielo }]
set spare_tie_high {tiehi sg13g2_tiehi}

# clock tree
set trunk_cell sg13g2_buf_16
set trunk_spacing 400.0
set clock_skew_bound 0.3
set clock_cluster_size 8
set clock_tree_options {-buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}

# clock gates with a few dozen registers get a copy for each group of eight, except the gates of the lanes'
# accumulators and the boundary cell's tables, whose copies cost 3 mW of clock power
set clock_gate_cell sg13g2_slgcp_1
set gate_group_size 8
set gate_split_limit 64
set gate_copy_pattern {^(?!g_lane.*u_inner\.g_column|u_boundary\.g_entry)}
set gate_root_moves 1

# each SRAM clocked at least 50 ps before its read registers and within 0.55 ns of the latest register
set sram_clock_lead 0.05
set sram_skew_aim 0.55
set sram_clock_reach 900.0
# a moved clock pin waits about 0.12 ns for each mm of wire from its new driver
set sram_clock_wire_delay 0.00012
# or through a buffer at its pin
set sram_clock_buffer sg13g2_buf_4
set sram_clock_buffer_delay 0.14
set max_clock_fanout 8
set clock_rounds 2
# a gate whose registers end over 0.55 ns after the earliest clock pin, 50 ps inside the skew limit, moves
# to a tree net within 300 um that clocks it earlier, if the slack of its paths keeps 50 ps
set gate_lift_skew 0.55
set gate_lift_slack 0.05
set gate_lift_reach 300.0
set hold_margin 0.1
set setup_margin 0.3

# routing
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set route_slack_floor -0.1
set diode_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set extraction_rules $platform/rcx_patterns.rules
