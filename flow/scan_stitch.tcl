set block [ord::get_db_block]
set scan_masters [dict values $scan_twins]

# the clock port that reaches a pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# domains
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "scan: [$inst getName] is clocked by '$clock'"
    }
    dict lappend domains $clock [list $inst {*}[centre $inst]]
}

# each domain is cut into columns of equal count, and each chain runs up the west half of its
# column and down the east half, so that it starts and ends at the south edge beside its pins
proc order_chains {flops count} {
    set flops [lsort -integer -index 1 $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set column [lrange $flops [expr {$chain * [llength $flops] / $count}] [expr {($chain + 1) * [llength $flops] / $count - 1}]]
        set half [expr {[llength $column] / 2}]
        set up [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 2 [lrange $column $half end]]
        lappend chains [lmap flop [concat $up $down] { lindex $flop 0 }]
    }
    return $chains
}
set chains [concat [order_chains [dict get $domains core_clk] $core_chains] [order_chains [dict get $domains ring_clk] $ring_chains]]

# a chain must not end on a synchronizer's first stage, whose output is not stable at capture
proc unsettled {inst} {
    regexp {first_stage} [$inst getName]
}
set chains [lmap chain $chains {
    set last [expr {[llength $chain] - 1}]
    while {[unsettled [lindex $chain $last]]} {
        incr last -1
    }
    concat [lrange $chain 0 [expr {$last - 1}]] [lrange $chain [expr {$last + 1}] end] [list [lindex $chain $last]]
}]

# the tie cell that held a scan output low goes, with any buffer between, once nothing else reads it
proc load_count {net} {
    expr {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] + [llength [$net getBTerms]]}
}
proc remove_drivers {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]} }]
        odb::dbInst_destroy $driver
        foreach input $inputs {
            if {[load_count $input] == 0} {
                remove_drivers $input
            }
        }
    }
    odb::dbNet_destroy $net
}

# stitch
set report [open $build_dir/scan_chains.txt w]
set chain_index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL" && [load_count $tied] == 0} {
        remove_drivers $tied
    } elseif {$tied ne "NULL" && [$tied getName] eq [$scan_out getName]} {
        # with the synthesis buffers removed, the port's net is also the constant that other logic reads;
        # it keeps driving that logic under a name of its own, since a net named as a port bit joins the
        # port in the netlist
        $tied rename "scan_out_tie_$chain_index"
    }

    # the chain's end reaches its port through an AND with test_mode, so that scan_out stays at 0
    # outside test mode, as the RTL ties it
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$chain_index"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain_index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    [$gate findITerm X] connect $gated
    $scan_out connect $gated
    lassign [[lindex $chain end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    set first [lindex $chain 0]
    set last [lindex $chain end]
    puts $report [format "chain %d %s %d flops, first %s, last %s" $chain_index \
        [clock_port [$first findITerm CLK]] [llength $chain] [$first getName] [$last getName]]
    incr chain_index
}
close $report
puts "scan: $chain_index chains stitched"
