# The tree builder balances a clock gate's clock pin like a register's, so a gate and its root buffer make
# their registers up to 0.35 ns later than the registers beside them. On extracted wires, a gate whose latest
# register arrives more than gate_lift_skew after the earliest register or SRAM clock pin moves to the free,
# ungated tree net nearby that clocks it earlier by the least amount that brings its registers inside, as
# far as the slack of the paths into and out of its registers, and of its enable, allows. It runs after the
# SRAM moves, whose tree nets and procedures it uses.
set block [ord::get_db_block]

proc clock_output {inst} {
    foreach pin {X Y GCLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# register and SRAM clock pins behind a net, through buffers, inverters and gates
proc clock_pins_behind {net} {
    set pins {}
    foreach iterm [clock_loads $net] {
        set output [clock_output [$iterm getInst]]
        if {$output eq ""} {
            lappend pins $iterm
        } elseif {[$output getNet] ne "NULL"} {
            set pins [concat $pins [clock_pins_behind [$output getNet]]]
        }
    }
    return $pins
}

proc pin_of {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_property {inst pin property} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 1e9
    }
    set value [get_property [pin_of $iterm] $property]
    expr {$value eq "" || $value eq "INF" ? 1e9 : $value}
}

set earliest [tcl::mathfunc::min {*}[lmap iterm [clock_pins_behind [[$block findBTerm core_clk] getNet]] {
    get_property [pin_of $iterm] arrival_max_rise
}]]

set lifted 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell || [[$gate findITerm GCLK] getNet] eq "NULL"} {
        continue
    }
    set clock_iterm [$gate findITerm CLK]
    set clock_net [$clock_iterm getNet]
    if {$clock_net eq "NULL"} {
        continue
    }
    set registers [clock_pins_behind [[$gate findITerm GCLK] getNet]]
    if {$registers eq {}} {
        continue
    }
    set latest [tcl::mathfunc::max {*}[lmap iterm $registers { get_property [pin_of $iterm] arrival_max_rise }]]
    if {$latest <= $earliest + $gate_lift_skew} {
        continue
    }
    # room that an earlier clock leaves in the registers' setup in, their hold out, and the gate's enable
    set room [pin_property $gate GATE slack_max]
    foreach iterm $registers {
        set register [$iterm getInst]
        set room [expr {min($room, [pin_property $register D slack_max], [pin_property $register Q slack_min])}]
    }
    set needed [expr {$latest - $earliest - $gate_lift_skew}]
    set allowed [expr {$room - $gate_lift_slack}]

    # the free tree net within reach that takes the gate's clock earlier by the least amount that suffices
    set own [get_property [pin_of $clock_iterm] arrival_max_rise]
    lassign [centre $gate] gate_x gate_y
    set best ""
    foreach net $tree_nets {
        set loads [llength [clock_loads $net]]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $loads >= $max_clock_fanout || $net eq $clock_net || [$net getBTerms] ne ""
            || [string match core_clk_trunk* [$net getName]]} {
            continue
        }
        lassign [centre [$driver getInst]] x y
        set reach [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / [$block getDbUnitsPerMicron]}]
        if {$reach > $gate_lift_reach} {
            continue
        }
        set gain [expr {$own - [get_property [pin_of $driver] arrival_max_rise] - $reach * $sram_clock_wire_delay}]
        if {$gain >= $needed && $gain <= $allowed && ($best eq "" || $gain < $best_gain)} {
            set best $net
            set best_gain $gain
        }
    }
    if {$best eq ""} {
        puts [format "clock gates: %s not moved, %.3f ns needed and %.3f ns allowed, no tree net within %.0f um" \
            [$gate getName] $needed $allowed $gate_lift_reach]
        continue
    }
    set parent $best
    set gain $best_gain
    $clock_iterm disconnect
    $clock_iterm connect $parent
    lappend clock_touched [$clock_net getName] [$parent getName]
    puts [format "clock gates: %s moved %.3f ns earlier, latest register %.3f ns" [$gate getName] $gain $latest]
    incr lifted
}
puts [format "clock gates: %d late gates moved to an earlier tree net, earliest clock pin %.3f ns" $lifted $earliest]
