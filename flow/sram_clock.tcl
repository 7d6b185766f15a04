# SRAM clocks, set on the global routes. The tree builder balances each macro's clock pin with all
# registers, which left the north macros 0.23 ns ahead of every register and lane 0's bank behind its
# own read registers. Each SRAM must be clocked before the registers that capture its read data and
# within the skew aim of the latest register, so a macro outside that window is moved to the free
# net of the tree, ungated and nearby, whose arrival lies nearest the middle of the window.
set block [ord::get_db_block]
set clock_touched {}

proc pin_arrival {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if {![string is double -strict $value]} {
        error "sram clock: $pin_name has no clock arrival"
    }
    return $value
}

# nets of the core_clk tree reached through buffers only, and the registers' clock pins below them
set tree_nets {}
set register_pins {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lappend pending [[lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0] getNet]
        } elseif {[$inst findITerm GCLK] ne "NULL"} {
            set gated [list [[$inst findITerm GCLK] getNet]]
            while {[llength $gated]} {
                set below [lindex $gated 0]
                set gated [lrange $gated 1 end]
                foreach load [$below getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set cell [$load getInst]
                    if {[regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName]]} {
                        lappend gated [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
                    } elseif {[$cell findITerm CLK] ne "NULL"} {
                        lappend register_pins "[$cell getName]/CLK"
                    }
                }
            }
        } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend register_pins "[$inst getName]/CLK"
        }
    }
}
set arrivals [lmap pin $register_pins { pin_arrival $pin }]
set latest [tcl::mathfunc::max {*}$arrivals]
set earliest [tcl::mathfunc::min {*}$arrivals]
puts [format "sram clock: %d registers from %.3f to %.3f ns" [llength $register_pins] $earliest $latest]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# registers that an SRAM's read data reaches, through buffers and inverters only
proc read_registers {net depth} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend registers "[$inst getName]/CLK"
        } elseif {$depth > 0 && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
            set registers [concat $registers [read_registers [$output getNet] [expr {$depth - 1}]]]
        }
    }
    return $registers
}


foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set registers {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set registers [concat $registers [read_registers [$iterm getNet] 4]]
        }
    }
    if {[llength $registers] == 0} {
        error "sram clock: no register captures the read data of $name"
    }
    set first_read [tcl::mathfunc::min {*}[lmap pin $registers { pin_arrival $pin }]]
    set high [expr {$first_read - $sram_clock_lead}]
    set low [expr {min($high, $latest - $sram_skew_aim)}]
    set own [pin_arrival "$name/A_CLK"]
    if {$own >= $low && $own <= $high} {
        puts [format "sram clock: %s at %.3f ns, inside %.3f to %.3f ns" $name $own $low $high]
        continue
    }

    # the free tree net nearest the middle of the window, within reach of the macro's clock pin;
    # a net outside the window counts only if it misses by less than the macro's own clock does
    set clock_pin [$inst findITerm A_CLK]
    set pin_box [$clock_pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    set middle [expr {($low + $high) / 2}]
    set best ""
    set best_cost [expr {10 * max(0.0, $low - $own, $own - $high) + abs($own - $middle)}]
    foreach net $tree_nets {
        set loads [llength [lmap term [$net getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]]
        set driver [lmap term [$net getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        if {[llength $driver] != 1 || $loads >= $max_clock_fanout || $net eq [$clock_pin getNet]} {
            continue
        }
        set driver_inst [[lindex $driver 0] getInst]
        lassign [centre $driver_inst] x y
        set reach [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / [$block getDbUnitsPerMicron]}]
        if {$reach > $sram_clock_reach} {
            continue
        }
        set time [expr {[pin_arrival "[$driver_inst getName]/[[[lindex $driver 0] getMTerm] getName]"] + $reach * $sram_clock_wire_delay}]
        foreach buffered [expr {$clock_buffers ? {0 1} : {0}}] {
            set at [expr {$time + $buffered * $sram_clock_buffer_delay}]
            if {!$clock_later && $at > $own} {
                continue
            }
            set cost [expr {10 * max(0.0, $low - $at, $at - $high) + abs($at - $middle) + $reach / 10000.0}]
            if {$cost < $best_cost} {
                set best $net
                set best_cost $cost
                set best_time $at
                set best_reach $reach
                set best_buffered $buffered
            }
        }
    }
    if {$best eq ""} {
        puts [format "sram clock: %s at %.3f ns, outside %.3f to %.3f ns, and no tree net within %.0f um comes nearer" \
            $name $own $low $high $sram_clock_reach]
        continue
    }
    set before [[$clock_pin getNet] getName]
    lappend clock_touched [[$clock_pin getNet] getName] [$best getName]
    $clock_pin disconnect
    $clock_pin connect $best
    set how "directly"
    if {$best_buffered} {
        set buffer [insert_buffer -load_pins [get_pins "$name/A_CLK"] -buffer_cell $sram_clock_buffer \
            -location [list [expr {$pin_x / [$block getDbUnitsPerMicron]}] [expr {$pin_y / [$block getDbUnitsPerMicron]}]] \
            -buffer_name sram_clock -net_name sram_clock]
        set_dont_touch [get_cells [$buffer getName]]
        set how "through [$buffer getName]"
    }
    puts [format "sram clock: %s at %.3f ns, outside %.3f to %.3f ns, moved from %s to %s %s (%.3f ns expected, %.0f um away)" \
        $name $own $low $high $before [$best getName] $how $best_time $best_reach]
}
