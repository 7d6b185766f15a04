source flow/setup.tcl

read_def $env(CHECK_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set failures 0

proc fail {text} {
    puts "floorplan check: FAIL $text"
    incr ::failures
}

proc microns {value} {
    ord::dbu_to_microns $value
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# utilization of the scan netlist before placement, read from the floorplan's component list
set area 0.0
set listed 0
set floorplan [open $build_dir/2_1_floorplan.def]
while {[gets $floorplan line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
        set listed 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
        break
    } elseif {$listed && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
close $floorplan
# the outline was sized for the frozen RTL at 53% and is kept since, so a later netlist may fill it less
set utilization [expr {$area / ($core_width * $core_height)}]
if {$utilization > 0.535} {
    fail [format "utilization of the scan netlist is %.2f%%, over 53%%" [expr {100 * $utilization}]]
}
set die_width [expr {[microns [$die xMax]] - [microns [$die xMin]]}]
set die_height [expr {[microns [$die yMax]] - [microns [$die yMin]]}]
if {abs($die_width - 2245.44) > 0.01 || abs($die_height - 1508.22) > 0.01} {
    fail [format "die is %.2f x %.2f um, not the frozen outline of 2245.44 x 1508.22 um" $die_width $die_height]
}

# outline
if {abs($core_width / $core_height - 1.5) > 0.01} {
    fail [format "core is %.1f x %.1f um, not 1.5:1 with the wide side east-west" $core_width $core_height]
}

# macros: instance, flush edges, side that the pins face
set plan {
    {g_lane\[0\]\.u_lane\.u_bank\.u_macro} {north} south
    {u_binning\.u_bin_memory\.u_macro} {north} south
    {g_lane\[1\]\.u_lane\.u_bank\.u_macro} {south} north
    {u_capture\.u_ref_buffer\.u_macro} {north} south
    {u_capture\.u_obs_buffer\.u_macro} {east} north
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach {pattern edges facing} $plan {
    set found [lmap inst $macros { expr {[regexp "^$pattern\$" [string map {\\ ""} [$inst getName]]] ? $inst : [continue]} }]
    if {[llength $found] != 1} {
        fail "macro $pattern is missing"
        continue
    }
    set inst [lindex $found 0]
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    set left [microns [$box xMin]]
    set bottom [microns [$box yMin]]
    set right [microns [$box xMax]]
    set top [microns [$box yMax]]
    if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} {
        fail "$name lies outside the core"
    }
    foreach edge $edges {
        set gap [dict get [dict create north [expr {$core_top - $top}] south [expr {$bottom - $core_bottom}] \
            west [expr {$left - $core_left}] east [expr {$core_right - $right}]] $edge]
        if {abs($gap) > 0.01} {
            fail "$name is $gap um off the $edge core edge"
        }
    }
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }

    # the pins face the side where their shapes lie
    set pin_x 0.0
    set pin_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x [expr {$pin_x + ([microns [$pin xMin]] + [microns [$pin xMax]]) / 2}]
        set pin_y [expr {$pin_y + ([microns [$pin yMin]] + [microns [$pin yMax]]) / 2}]
        incr count
    }
    set offset_x [expr {$pin_x / $count - ($left + $right) / 2}]
    set offset_y [expr {$pin_y / $count - ($bottom + $top) / 2}]
    if {abs($offset_y) >= abs($offset_x)} {
        set side [expr {$offset_y > 0 ? "north" : "south"}]
    } else {
        set side [expr {$offset_x > 0 ? "east" : "west"}]
    }
    if {$side ne $facing} {
        fail "$name ([$inst getOrient]) has its pins facing $side, not $facing"
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    if {[microns [$box xMax]] > $core_right - $clock_corner_clearance + 0.01 && [microns [$box yMax]] > $core_top - $clock_corner_clearance} {
        fail "[$macro getName] reaches into the clock entry at the northeast corner"
    }
}
if {[llength $macros] != [llength $plan] / 3} {
    fail "[llength $macros] macros where the plan has [expr {[llength $plan] / 3}]"
}

# keep-outs: no cell and no row within the halo of a macro
proc inside_halo {keep_out box} {
    lassign $keep_out left bottom right top
    expr {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom}
}
foreach macro $macros {
    set box [$macro getBBox]
    set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set intruders [lmap inst [$block getInsts] {
        expr {![[$inst getMaster] isBlock] && [inside_halo $keep_out [$inst getBBox]] ? [$inst getName] : [continue]}
    }]
    if {[llength $intruders]} {
        fail "[llength $intruders] cells lie in the halo of [$macro getName], such as [lindex $intruders 0]"
    }
    set rows [lmap row [$block getRows] { expr {[inside_halo $keep_out [$row getBBox]] ? [$row getName] : [continue]} }]
    if {[llength $rows]} {
        fail "[llength $rows] rows run into the halo of [$macro getName], such as [lindex $rows 0]"
    }
}

# pin sides
proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        return {}
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc edge_of {place} {
    set die [[ord::get_db_block] getDieArea]
    lassign $place x y
    dict get [dict create [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
        [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east] [tcl::mathfunc::min \
        [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}] [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}]]
}
set sides {
    west {ref_valid ref_i ref_q coef_valid coef_index coef_i coef_q}
    east {obs_valid obs_i obs_q}
    south {ring_in_valid ring_in_cmd ring_in_addr ring_in_data ring_out_valid ring_out_cmd ring_out_addr ring_out_data
           ring_clk core_rst_n ring_rst_n scan_en test_mode scan_in scan_out}
}
set west_order {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set base [regsub {\[\d+\]$} $name ""]
    set place [pin_place $name]
    if {$place eq ""} {
        fail "port $name is not placed"
        continue
    }
    if {$base eq "core_clk"} {
        lassign $place x y
        set corner_distance [expr {[microns [$die xMax]] - [microns $x] + [microns [$die yMax]] - [microns $y]}]
        if {$corner_distance > $clock_corner_clearance} {
            fail "core_clk is [format %.0f $corner_distance] um from the northeast corner"
        }
        continue
    }
    set expected [lindex [lmap {side names} $sides { expr {$base in $names ? $side : [continue]} }] 0]
    if {$expected eq ""} {
        fail "port $name has no side in the plan"
    } elseif {[edge_of $place] ne $expected} {
        fail "port $name is on the [edge_of $place] edge, not $expected"
    }
    if {$expected eq "west"} {
        lappend west_order [list $name [lindex $place 1]]
    }
}
proc bus_bits {bus width} {
    set bits {}
    for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
        lappend bits "$bus\[$bit\]"
    }
    return $bits
}
set planned [concat ref_valid [bus_bits ref_i 16] [bus_bits ref_q 16] \
    coef_valid [bus_bits coef_index 5] [bus_bits coef_i 16] [bus_bits coef_q 16]]
set placed [lmap pin [lsort -integer -decreasing -index 1 $west_order] { lindex $pin 0 }]
if {$placed ne $planned} {
    fail "west pins are not in the actuator's order from north to south"
}

# scan chains
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [lindex [lmap candidate [$net getITerms] { expr {[$candidate isOutputSignal] ? [$candidate getInst] : [continue]} }] 0]
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
# the port that drives a net, through buffers
proc scan_port_net {net} {
    for {set depth 0} {$depth < 8} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^sg13g2_buf} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# the scan data pins and scan outputs that a net reaches through buffers and inverters, with the
# count of inversions on the way, since the layout's repairs may put inverter pairs into a chain
proc scan_loads {net {inversions 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst $inversions]
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master kind]} {
            set output [lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0]
            lappend found {*}[scan_loads [$output getNet] [expr {$inversions + [string match *inv $kind]}]]
        } elseif {$master eq "sg13g2_and2_1" && [string match scan_out_gate_* [$inst getName]]} {
            # the gate that holds scan_out at 0 outside test mode, whose other input is test_mode
            set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
            if {[scan_port_net [$other getNet]] eq "test_mode"} {
                lappend found {*}[scan_loads [[$inst findITerm X] getNet] $inversions]
            }
        }
    }
    return $found
}
set scan_masters [dict values $scan_twins]
set stitched {}
set lengths [dict create core_clk {} ring_clk {}]
for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
    set expected_clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set loads [scan_loads [$scan_in getNet]]
    set length 0
    set last ""
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
        lassign [lindex $loads 0] kind flop inversions
        if {$inversions % 2} {
            fail "chain $chain inverts on its way into [$flop getName]"
        }
        if {[dict exists $stitched $flop]} {
            fail "chain $chain runs into [$flop getName] twice"
            break
        }
        dict set stitched $flop $chain
        set clock [clock_port [$flop findITerm CLK]]
        if {$clock ne $expected_clock} {
            fail "chain $chain mixes in [$flop getName] on $clock"
        }
        if {[[$flop findITerm SCE] getNet] eq "NULL" || [clock_port [$flop findITerm SCE]] ne "scan_en"} {
            fail "[$flop getName] is not enabled by scan_en"
        }
        incr length
        set last $flop
        set loads [scan_loads [[$flop findITerm Q] getNet]]
    }
    if {[llength $loads] != 1 || [lrange [lindex $loads 0] 0 1] ne [list port "scan_out\[$chain\]"] || [lindex $loads 0 2] % 2} {
        set after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}]
        fail "chain $chain does not end on scan_out\[$chain\] but leads from $after to [llength $loads] places: [lrange [lmap load $loads { expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]} }] 0 3]"
    }
    if {$last ne "" && [regexp {first_stage} [$last getName]]} {
        fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    dict lappend lengths $expected_clock $length
}
# spare flops of the ECO reserve stay off the chains
foreach inst [$block getInsts] {
    set spare [string match spare_* [$inst getName]]
    if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $stitched $inst] && !$spare} {
        fail "scan flop [$inst getName] is on no chain"
    }
    if {$spare && [dict exists $stitched $inst]} {
        fail "spare flop [$inst getName] is on chain [dict get $stitched $inst]"
    }
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] has no scan input"
    }
}
set core_lengths [dict get $lengths core_clk]
if {[llength $core_lengths] != $core_chains || [llength [dict get $lengths ring_clk]] != $ring_chains} {
    fail "chains: [llength $core_lengths] on core_clk and [llength [dict get $lengths ring_clk]] on ring_clk"
} elseif {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail "core_clk chains are not balanced: $core_lengths"
}

# routing layers: signals up to Metal5, supplies on their own layers, nothing on TopMetal2
if {$top_signal_layer ne "Metal5" || ![string match *-Metal5 $signal_layers]} {
    fail "the flow routes signals up to $top_signal_layer ($signal_layers)"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer ni $supply_layers} {
                fail "supply shape of [$net getName] on $layer"
                break
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set signal [expr {[$bterm getSigType] ni {POWER GROUND}}]
            if {$layer eq "TopMetal2" || ($signal && $layer ni {Metal2 Metal3 Metal4 Metal5}) || (!$signal && $layer ne "TopMetal1")} {
                fail "pin [$bterm getName] on $layer"
            }
        }
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
