source flow/setup.tcl

read_def $env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $wire_values
if {[info exists env(CHECK_SPEF)]} {
    read_spef $env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
set insertion_limit $env(CLOCK_INSERTION_LIMIT)
set skew_limit $env(CLOCK_SKEW_LIMIT)
set block [ord::get_db_block]
set failures 0

proc fail {text} {
    puts "clock tree check: FAIL $text"
    incr ::failures
}

# register and SRAM clock pins of a clock, found through buffers and clock gates from its port
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set output ""
        foreach pin {X Y GCLK} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set output [$inst findITerm $pin]
            }
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
            set sinks [concat $sinks [clock_sinks [$output getNet]]]
        } elseif {$output eq ""} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# the late rising arrival at the slow corner, derates included, which is the latest of both corners
proc arrival {pin_name} {
    set value [get_property [get_pins $pin_name] arrival_max_rise]
    if {![string is double -strict $value]} {
        fail "$pin_name has no clock arrival"
        return 0.0
    }
    return $value
}

# insertion delay and skew
foreach clock {core_clk ring_clk} {
    set sinks [clock_sinks [[$block findBTerm $clock] getNet]]
    if {[llength $sinks] == 0} {
        fail "$clock reaches no register"
        continue
    }
    set arrivals {}
    foreach pin $sinks {
        lappend arrivals [list [arrival $pin] $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    puts [format "clock tree check: %s %d sinks, insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns" \
        $clock [llength $sinks] $latest $latest_pin $earliest $earliest_pin $skew]
    dict set latency $clock [dict create {*}[concat {*}[lmap item $arrivals { list [lindex $item 1] [lindex $item 0] }]]]
    if {$clock ne "core_clk"} {
        continue
    }
    if {$latest > $insertion_limit} {
        fail [format "core_clk insertion delay %.3f ns is over %.2f ns" $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        fail [format "core_clk skew %.3f ns is over %.2f ns" $skew $skew_limit]
    }
}

# registers that an SRAM's read data reaches, through buffers and inverters only
proc read_registers {net} {
    set registers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL"} {
            lappend registers "[$inst getName]/CLK"
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
            set registers [concat $registers [read_registers [$output getNet]]]
        }
    }
    return $registers
}

# every SRAM is clocked no later than the registers that capture its read data
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin "[$inst getName]/A_CLK"
    set registers {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            set registers [concat $registers [read_registers [$iterm getNet]]]
        }
    }
    if {![dict exists $latency core_clk $clock_pin]} {
        fail "$clock_pin is not on the core_clk tree"
        continue
    }
    if {[llength $registers] == 0} {
        fail "no register captures the read data of [$inst getName]"
        continue
    }
    set first [lindex [lsort -real [lmap pin $registers { dict get $latency core_clk $pin }]] 0]
    set own [dict get $latency core_clk $clock_pin]
    puts [format "clock tree check: %s at %.3f ns, its %d read registers from %.3f ns" \
        [$inst getName] $own [llength $registers] $first]
    if {$own > $first} {
        fail [format "%s is clocked %.3f ns after a register that captures its data" [$inst getName] [expr {$own - $first}]]
    }
}

if {$failures > 0} {
    puts "clock tree check: $failures failures"
    exit 1
}
puts "clock tree check: PASS"
