# ECO stage, metal only: a change list takes spare cells of the ECO reserve into use on a routed layout.
# No cell is added, removed, moved or resized and the fill stays, so only the changed nets are routed again.
#   ECO_START      the routed DEF to start from (the release's 6_final.def)
#   ECO_CHANGES    the change list, a Tcl file of the eco_* commands below
#   ECO_NAME       prefix of the new nets
#   FLOW_BUILD     where the ECO's layout, netlist, parasitics and reports go
source flow/setup.tcl

set eco_name $env(ECO_NAME)
set start_def $env(ECO_START)
read_def $start_def
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $wire_values
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8

# the specification's bar from a cell of the change to the spare that it becomes
set spare_reach 250.0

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

# timing of the start, on its own extracted parasitics
read_spef [file rootname $start_def].spef
slack_line "start"

# the start's cells and places, which must all be there unchanged at the end
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
record "cells at the start: [dict size $start_cells]"

# registers by their RTL name, as synthesis wrote them with a suffix of their kind
set registers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match "spare_*" [$inst getName]]} {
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
proc eco_instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    return $inst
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
proc eco_loads {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}
proc eco_expect {inst pattern what} {
    set master [[$inst getMaster] getName]
    if {![string match $pattern $master]} {
        error "eco: $what is [$inst getName], a $master, not $pattern"
    }
}
proc eco_room {net what} {
    if {[llength [eco_loads $net]] >= $::max_fanout} {
        error "eco: $what, net [$net getName], already drives $::max_fanout pins"
    }
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}
}
proc microns {inst} {
    lassign [centre $inst] x y
    format "(%.2f, %.2f)" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]
}

# the reserve: every spare cell whose outputs drive nothing, by master
set spares [dict create]
foreach inst [$block getInsts] {
    if {![string match "spare_*" [$inst getName]]} {
        continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [eco_loads [$iterm getNet]]] > 0} {
            set free 0
        }
    }
    if {$free} {
        dict lappend spares [[$inst getMaster] getName] $inst
    }
}
record "free spare cells at the start: [llength [concat {*}[dict values $spares]]]"

# edits, each recorded
set touched [dict create]
set used {}
set spare_of [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}
proc eco_net {name} {
    set net [odb::dbNet_create $::block "${::eco_name}_$name"]
    if {$net eq "NULL"} {
        error "eco: cannot create net ${::eco_name}_$name"
    }
    touch $net
    return $net
}
# a pin taken off its net (for a spare, its tie cell) and put on another
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    if {[dict exists $::spare_of [$inst getName]]} {
        lappend ::used [list [dict get $::spare_of [$inst getName]] [$inst getName] [[$inst getMaster] getName] $pin [$net getName]]
    }
}
# a cell of the change becomes the nearest free spare of its master, which must lie within the bar of the
# cell that it joins; its pins then leave their ties for the nets given
proc eco_spare {master name anchor connections} {
    set best ""
    set best_distance 0
    if {[dict exists $::spares $master]} {
        foreach inst [dict get $::spares $master] {
            set d [distance $inst $anchor]
            if {$best eq "" || $d < $best_distance} {
                set best $inst
                set best_distance $d
            }
        }
    }
    if {$best eq "" || $best_distance > $::spare_reach} {
        error [format "eco: no free %s within %.0f um of %s for %s" $master $::spare_reach [$anchor getName] $name]
    }
    dict set ::spares $master [lsearch -all -inline -not -exact [dict get $::spares $master] $best]
    dict set ::spare_of [$best getName] $name
    record [format "  %-28s %-18s %-16s at %-20s %6.1f um from %s" $name [$best getName] $master \
        [microns $best] $best_distance [$anchor getName]]
    foreach {pin net} $connections {
        eco_connect $best $pin $net
    }
    return $best
}

# the net of a nearby register's pin whose driver has room for one more load, never a tie cell's;
# a filter on the candidates' instance names keeps a reset or scan enable on the right tree
proc eco_shared_net {cell pin pattern {net_pattern *}} {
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
        set d [distance $inst $cell]
        if {$best eq "" || $d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no $pin net with room near [$cell getName]"
    }
    record [format "    %s/%s on %s (%d loads before), %.1f um away" [$cell getName] $pin [$best getName] \
        [llength [eco_loads $best]] $best_distance]
    return $best
}

# a net with room for one more load that carries the same value: the net itself, or the output of a buffer
# that repeats it, searched breadth first
proc eco_free_copy {net} {
    set front [list $net]
    while {[llength $front] > 0} {
        set next_front {}
        foreach current $front {
            if {[llength [eco_loads $current]] < $::max_fanout} {
                if {$current ne $net} {
                    record [format "    %s taken from its buffered copy %s" [$net getName] [$current getName]]
                }
                return $current
            }
            foreach iterm [eco_loads $current] {
                set inst [$iterm getInst]
                if {[string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
                    lappend next_front [eco_pin_net $inst X]
                }
            }
        }
        set front $next_front
    }
    error "eco: neither [$net getName] nor a buffered copy of it has room for one more load"
}

# the cell that drives a net, through the buffers of a tree or of repair
proc eco_source {net} {
    set inst [[eco_driver $net] getInst]
    while {[string match "sg13g2_buf*" [[$inst getMaster] getName]]} {
        set inst [[eco_driver [eco_pin_net $inst A]] getInst]
    }
    return $inst
}

# the output of an inverter that a net drives, with room for one more load
proc eco_inverted_copy {net} {
    foreach iterm [eco_loads $net] {
        set inst [$iterm getInst]
        if {[string match "sg13g2_inv*" [[$inst getMaster] getName]]} {
            set inverted [eco_pin_net $inst Y]
            if {[llength [eco_loads $inverted]] < $::max_fanout} {
                record [format "    %s taken inverted from %s" [$net getName] [$inverted getName]]
                return $inverted
            }
        }
    }
    error "eco: [$net getName] drives no inverter with room for one more load"
}

# the nearest core_clk tree net, driven by a tree buffer, that drives fewer pins than the fanout limit
proc eco_clock_net {cell} {
    set best ""
    set best_distance 0
    foreach net [$::block getNets] {
        if {![string match "clknet_*core_clk*" [$net getName]] || [llength [eco_loads $net]] >= $::max_fanout} {
            continue
        }
        if {[catch {eco_driver $net} driver] || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set d [distance [$iterm getInst] $cell]
            if {$best eq "" || $d < $best_distance} {
                set best $net
                set best_distance $d
            }
        }
    }
    if {$best eq ""} {
        error "eco: no core_clk tree net with room near [$cell getName]"
    }
    record [format "    %s/CLK on %s (%d loads before), %.1f um away" [$cell getName] [$best getName] \
        [llength [eco_loads $best]] $best_distance]
    return $best
}

# a flop stitched into the core chain of the nearest core_clk flop whose output feeds its chain's next flop
# directly, between the two; returns that chain flop
proc eco_scan_nearest {flop} {
    set best ""
    set best_distance 0
    dict for {name inst} $::registers {
        if {[$inst findITerm SCD] eq "NULL" || [string match "u_ring_node.*" [$inst getName]]} {
            continue
        }
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            continue
        }
        set successors [lmap iterm [eco_loads [$q getNet]] { expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]} }]
        if {[llength $successors] != 1 || [llength [eco_loads [$q getNet]]] >= $::max_fanout} {
            continue
        }
        set d [distance $inst $flop]
        if {$best eq "" || $d < $best_distance} {
            set best $inst
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco: no chain flop near [$flop getName]"
    }
    set net [eco_pin_net $best Q]
    set successor [lindex [lmap iterm [eco_loads $net] { expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]} }] 0]
    record [format "    %s stitched after %s (%.1f um away), ahead of %s" [$flop getName] [$best getName] \
        $best_distance [[$successor getInst] getName]]
    eco_connect $flop SCD $net
    eco_connect [$successor getInst] SCD [eco_pin_net $flop Q]
    return $best
}

# the change list
record "changes from $env(ECO_CHANGES), spares used:"
source $env(ECO_CHANGES)
record "spares used: [llength [dict keys $spare_of]]"

# the used spares' pins as the change list connected them, for the spare check and the spare table
set stream [open $build_dir/7_eco_spares.tsv w]
puts $stream "change\tspare\tmaster\tpin\tnet"
foreach line $used {
    puts $stream [join $line "\t"]
}
close $stream

# timing with the new nets estimated from their pins
estimate_parasitics -placement
slack_line "changes connected, new nets estimated"

# incremental routing: the touched nets lose their wires and are routed again; every other wire stays
record "nets the ECO touched: [dict size $touched]"
set stream [open $build_dir/7_eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $stream $name
}
close $stream
# the route stage's capacity adjustments, so that overflow reads as it does there; the incremental route
# writes its markers to the first route's report, and none when no edge is over, so that one is moved aside
file delete -force $build_dir/7_eco_congestion.rpt $build_dir/7_eco_congestion_first.rpt
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/7_eco_congestion.rpt
if {[file exists $build_dir/7_eco_congestion.rpt]} {
    file rename -force $build_dir/7_eco_congestion.rpt $build_dir/7_eco_congestion_first.rpt
}
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
set overflow_edges 0
if {[file exists $build_dir/7_eco_congestion.rpt]} {
    set stream [open $build_dir/7_eco_congestion.rpt]
    set overflow_edges [regexp -all -line {^violation type:} [read $stream]]
    close $stream
}
puts "route: $overflow_edges gcell edges over their adjusted capacity where detailed routing starts"
detailed_route -output_drc $build_dir/7_eco_route_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer $top_signal_layer -verbose 1
check_antennas -report_file $build_dir/7_eco_antennas.rpt

# every start cell where it was, as it was, and nothing more
set moved 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "eco: cell $name was added"
    }
    lassign [dict get $start_cells $name] master location orient
    if {$master ne [[$inst getMaster] getName] || $orient ne [$inst getOrient]} {
        incr changed
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
record "cells after the ECO: [llength [$block getInsts]], moved $moved, resized or turned $changed"
if {[llength [$block getInsts]] != [dict size $start_cells] || $moved || $changed} {
    error "eco: the layout's cells changed"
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

# the worst paths through the used spares' outputs
set outputs {}
foreach name [dict keys $spare_of] {
    foreach iterm [[eco_instance $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [get_pins "$name/[[$iterm getMTerm] getName]"]
        }
    }
}
set through $build_dir/7_eco_through.txt
file delete $through
foreach {scene delay} {slow max fast min slow min fast max} {
    set part $build_dir/7_eco_through_${scene}_$delay.txt
    report_checks -through $outputs -scenes $scene -path_delay $delay -format full_clock_expanded > $part
    set stream [open $part]
    set text [read $stream]
    close $stream
    file delete $part
    set stream [open $through a]
    puts $stream "$scene corner, [expr {$delay eq "max" ? "setup" : "hold"}]:\n$text"
    close $stream
    if {[regexp {(-?\d+\.\d+)\s+slack} $text -> slack]} {
        record [format "through the used spares, %s corner: %s %s ns" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $slack]
    } else {
        error "eco: no path through the used spares at the $scene corner"
    }
}

# scan chains as they are now, traced from each scan input to its scan output
# the next flop's scan input, also behind the buffers, inverters and delay cells of repair, searched breadth first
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
proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "eco: no port $port"
    }
    $bterm getNet
}
set chains [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $core_chains + $ring_chains} {incr chain} {
    set first [scan_successor [port_net "scan_in\[$chain\]"]]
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
