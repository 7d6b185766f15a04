# ECO stage: a change list applied to a routed layout, with every start cell held in place
#   ECO_START    the routed DEF to start from (the release's 6_final.def)
#   ECO_CHANGES  the change list, a Tcl file of the eco_* commands below
#   ECO_NAME     prefix of the new cells and nets
#   FLOW_BUILD   where the ECO's layout, netlist, parasitics and reports go
source flow/setup.tcl

set eco_name $env(ECO_NAME)
set start_def $env(ECO_START)
read_def $start_def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
source $wire_values
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

# timing of the start, on its own extracted parasitics
set start_spef [file rootname $start_def].spef
read_spef $start_spef
set report [open $build_dir/7_eco_report.txt w]
proc record {line} {
    puts $::report $line
    puts $line
}
proc slack_line {when} {
    foreach scene {slow fast} {
        record [format "%s, %s corner: setup %.3f ns, hold %.3f ns" $when $scene \
            [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
}
slack_line "start"

# start cells, held in place from here on
set start_insts {}
foreach inst [$block getInsts] {
    if {![string match "sg13g2_fill*" [[$inst getMaster] getName]]} {
        lappend start_insts $inst
    }
}

# registers by their RTL name, as synthesis wrote them with a suffix of their kind
set registers [dict create]
foreach inst $start_insts {
    if {[[$inst getMaster] isSequential]} {
        regsub {\$.*} [$inst getName] {} name
        dict set registers [string map {\\ {}} $name] $inst
    }
}

# queries
proc eco_register {name} {
    if {![dict exists $::registers $name]} {
        error "eco: no register $name"
    }
    dict get $::registers $name
}
proc eco_pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is not connected"
    }
    $iterm getNet
}
proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: net [$net getName] has no driving cell"
}
proc eco_port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    $bterm getNet
}
# the one cell that a port net feeds or is driven by: the port's buffer
proc eco_port_buffer {port} {
    set net [eco_port_net $port]
    set cells [lmap iterm [$net getITerms] { $iterm getInst }]
    if {[llength $cells] != 1 || ![string match "sg13g2_buf*" [[[lindex $cells 0] getMaster] getName]]} {
        error "eco: port $port has no single buffer"
    }
    lindex $cells 0
}
# a net traced back through buffers to the net they repeat
proc eco_unbuffered {net} {
    while {![catch {eco_driver $net} driver] && [string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} {
        set net [eco_pin_net [$driver getInst] A]
    }
    return $net
}
proc eco_expect {inst pattern what} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "eco: $what is [$inst getName], a $master, not $pattern"
    }
}
proc eco_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# edits, each recorded
set added {}
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}
# a name with a hierarchy, such as a register's, is kept; others take the ECO's prefix
proc eco_name {name} {
    expr {[string first . $name] >= 0 ? $name : "${::eco_name}_$name"}
}
proc eco_net {name} {
    set net [odb::dbNet_create $::block [eco_name $name]]
    touch $net
    return $net
}
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}
# a new cell, put on its anchor cell's place until legalisation finds it a free site beside it
proc eco_cell {master name anchor connections} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [eco_name $name]]
    if {$cell eq "NULL"} {
        error "eco: cannot create $master $name"
    }
    lassign [centre $anchor] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    foreach {pin net} $connections {
        eco_connect $cell $pin $net
    }
    lappend ::added $cell
    return $cell
}
# a load moved from its net to another
proc eco_move_load {iterm net} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    eco_connect $inst $pin $net
}

# the net of a nearby register's pin whose driver has room for one more load, never a tie cell's;
# a filter on the candidates' instance names keeps a reset or clock on the right tree
proc eco_shared_net {flop pin pattern anchor {net_pattern *}} {
    set best ""
    set best_distance 0
    dict for {name inst} $::registers {
        if {![string match $pattern [$inst getName]] || [$inst findITerm $pin] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || ![string match $net_pattern [$net getName]]} {
            continue
        }
        if {[llength [eco_loads $net]] >= $::max_fanout || [catch {eco_driver $net} driver]} {
            continue
        }
        if {[string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set d [distance $inst $anchor]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no $pin net with room near [$anchor getName]"
    }
    record [format "  %s/%s on %s (%d loads before), %.1f um away" [$flop getName] $pin [$best getName] \
        [llength [eco_loads $best]] [expr {$best_distance / double($::dbu)}]]
    eco_connect $flop $pin $best
}

# a new scan flop stitched into the chain after a start flop, ahead of that flop's successor
proc eco_scan_after {flop previous} {
    set net [eco_pin_net $previous Q]
    set successors [lmap iterm [eco_loads $net] { expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]} }]
    if {[llength $successors] != 1} {
        error "eco: [$previous getName] has [llength $successors] scan successors"
    }
    eco_connect $flop SCD $net
    eco_move_load [lindex $successors 0] [eco_pin_net $flop Q]
}

# start cells are locked, so that only new cells move; fill goes and comes back after placement
foreach inst $start_insts {
    $inst setPlacementStatus LOCKED
}
remove_fillers
global_route
global_route -start_incremental

# the change list
record "changes from $env(ECO_CHANGES)"
source $env(ECO_CHANGES)

# repair only what the ECO added or changed: everything else is untouchable
foreach inst $start_insts {
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} {
        $net setDoNotTouch 1
    }
}
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# new cells and their nets, for the record and for routing
set start_names [dict create]
foreach inst $start_insts {
    dict set start_names [$inst getName] 1
}
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]]} {
        lappend new_cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                touch [$iterm getNet]
            }
        }
    }
}
record "cells added: [llength $new_cells]"
set names [open $build_dir/7_eco_cells.txt w]
foreach inst $new_cells {
    puts $names [$inst getName]
}
close $names
foreach inst $new_cells {
    lassign [centre $inst] x y
    record [format "  %s %s at (%.2f, %.2f) um" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
record "nets the ECO touched: [dict size $touched]"

# incremental routing: the touched nets lose their wires and are routed again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
foreach inst $start_insts {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
filler_placement $fill_cells
connect_supplies
detailed_route -output_drc $build_dir/7_eco_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1
check_antennas -report_file $build_dir/7_eco_antennas.rpt
connect_supplies
foreach inst $start_insts {
    $inst setPlacementStatus PLACED
}

# layout, netlist, parasitics and constraints, as the final stage writes them
write_def $build_dir/7_eco.def
write_verilog -remove_cells $fill_cells $build_dir/7_eco.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/7_eco.spef
read_spef $build_dir/7_eco.spef
write_sdc $build_dir/7_eco.sdc
slack_line "after the ECO"
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded > $build_dir/7_eco_paths.txt
report_checks -scenes fast -path_delay min -group_path_count 10 -format full_clock_expanded > $build_dir/7_eco_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/7_eco_electrical.txt

# the worst paths through the new cells' outputs
set new_outputs [get_pins -of_objects [get_cells [lmap inst $new_cells { $inst getName }]] -filter "direction == output"]
set through $build_dir/7_eco_through.txt
file delete $through
foreach {scene delay} {slow max fast min slow min fast max} {
    set part $build_dir/7_eco_through_${scene}_$delay.txt
    report_checks -through $new_outputs -scenes $scene -path_delay $delay -format full_clock_expanded > $part
    set stream [open $part]
    set text [read $stream]
    close $stream
    file delete $part
    set stream [open $through a]
    puts $stream "$scene corner, [expr {$delay eq "max" ? "setup" : "hold"}]:\n$text"
    close $stream
    if {[regexp {(-?\d+\.\d+)\s+slack} $text -> slack]} {
        record [format "through the new cells, %s corner: %s %s ns" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    } else {
        error "eco: no path through the new cells at the $scene corner"
    }
}

# scan chains as they are now, traced from each scan input to its scan output
# the next flop's scan input, also behind the buffers, inverters and delay cells of repair,
# searched breadth first
proc scan_successor {net} {
    set front [list $net]
    for {set depth 0} {$depth <= 16} {incr depth} {
        set next_front {}
        foreach current $front {
            foreach iterm [eco_loads $current] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return [$iterm getInst]
                }
            }
            foreach iterm [eco_loads $current] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
                    lappend next_front [eco_pin_net $inst [expr {[string match "sg13g2_inv*" $master] ? "Y" : "X"}]]
                }
            }
        }
        set front $next_front
    }
    return ""
}
proc reaches_port {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return 1
        }
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [eco_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set chains [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
    set first [scan_successor [eco_port_net "scan_in\[$chain\]"]]
    set flops {}
    set flop $first
    while {$flop ne ""} {
        if {[llength $flops] > 20000} {
            error "eco: chain $chain does not end"
        }
        lappend flops $flop
        set flop [scan_successor [eco_pin_net $flop Q]]
    }
    set last [lindex $flops end]
    if {![reaches_port [eco_pin_net $last Q] "scan_out\[$chain\]" 3]} {
        error "eco: chain $chain ends at [$last getName], which does not reach scan_out\[$chain\]"
    }
    set domain [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
    puts $chains [format "chain %d %s %d flops, first %s, last %s" $chain $domain [llength $flops] [$first getName] [$last getName]]
}
close $chains
close $report
