set failures 0

proc fail {text} {
    puts "scan_en timing: FAIL $text"
    incr ::failures
}

# inputs
foreach name {SCAN_EN_DEF SCAN_EN_SPEF SCAN_EN_SDC SCAN_EN_CORNER SCAN_EN_REPORT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name is not set"
    }
}
if {$failures > 0} {
    exit 1
}
foreach name {SCAN_EN_DEF SCAN_EN_SPEF SCAN_EN_SDC} {
    if {![file readable $env($name)]} {
        fail "$name names no readable file ($env($name))"
    }
}
set corner $env(SCAN_EN_CORNER)
if {$corner ni {slow fast}} {
    fail "SCAN_EN_CORNER is $corner, not slow or fast"
}
if {$failures > 0} {
    exit 1
}

# one corner per session, because with both loaded the slow delays leak into the fast view
set corners [list $corner]
if {[catch {
    source flow/setup.tcl
    read_def $env(SCAN_EN_DEF)
    set ::clock_tree_built 1
    read_sdc $env(SCAN_EN_SDC)
    source $wire_values
    read_spef $env(SCAN_EN_SPEF)
} message]} {
    fail "the layout or its constraints could not be read: $message"
    exit 1
}

# true where a tie cell drives the pin
proc tied {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# name of a path end's launch clock, or none for a path that only an exception bounds
proc launch_clock {path_end} {
    set clock [get_property $path_end startpoint_clock]
    if {$clock eq "" || $clock eq "NULL"} {
        return none
    }
    return [get_name $clock]
}

# scan-enable pins of the scan flops and clock gates
# A spare cell has its clock and scan enable tied off until an ECO uses it, so it is counted apart.
set flop_pins 0
set gate_pins 0
set spare_pins 0
set enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        continue
    }
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        incr gate_pins
    } else {
        incr flop_pins
    }
    if {[tied $enable] && [tied [$inst findITerm CLK]]} {
        incr spare_pins
        continue
    }
    lappend enable_pins $enable
}
if {[llength $enable_pins] == 0} {
    fail "the layout has no scan-enable pin in use"
    exit 1
}

# paths from scan_en, up to four to each endpoint (each launch clock, rising and falling)
# A pin counts as reached only by a library check whose launch and capture clock are the same, because a
# path that an exception bounds, or one launched against the other clock, is no check against its own clock.
# Each search frees the path ends of the one before, so the worst path is read out at once.
array set check_name {max setup min hold}
set lines [list "scan_en timing at the $corner corner" "layout $env(SCAN_EN_DEF)" \
    "parasitics $env(SCAN_EN_SPEF)" "constraints $env(SCAN_EN_SDC)"]
lappend lines [format "scan-enable pins: %d (%d flop, %d clock gate), %d on unused spare cells, %d in use" \
    [expr {$flop_pins + $gate_pins}] $flop_pins $gate_pins $spare_pins [llength $enable_pins]]
set endpoint_paths 4
set path_limit [expr {$endpoint_paths * ([llength $enable_pins] + 1000)}]
foreach side {max min} {
    set worst ""
    set reached($side) {}
    set path_ends [find_timing_paths -from [get_ports scan_en] -path_delay $side \
        -group_path_count $path_limit -endpoint_path_count $endpoint_paths]
    foreach path_end $path_ends {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst_slack($side)} {
            set worst $path_end
            set worst_slack($side) $slack
        }
        if {[$path_end is_check] && ![$path_end is_path_delay]
            && [launch_clock $path_end] eq [get_name [$path_end target_clk]]} {
            dict set reached($side) [sta::sta_to_db_pin [$path_end pin]] 1
        }
    }
    if {$worst eq ""} {
        fail "no constrained $check_name($side) path starts at scan_en"
        set excerpt($side) ""
        continue
    }
    set launch [launch_clock $worst]
    set endpoint [get_full_name [$worst pin]]
    set capture [expr {[$worst target_clk] in {"" NULL} ? "none" : [get_name [$worst target_clk]]}]
    lappend lines [format "worst %s slack %.3f ns at %s (launched against %s, captured by %s%s)" \
        $check_name($side) $worst_slack($side) $endpoint $launch $capture \
        [expr {[$worst is_path_delay] ? ", bounded by a path delay" : ""}]]
    if {$worst_slack($side) < 0} {
        fail [format "%s slack %.3f ns at %s, launched against %s" $check_name($side) $worst_slack($side) $endpoint $launch]
    }
    sta::redirect_string_begin
    sta::report_path_end $worst
    set excerpt($side) [sta::redirect_string_end]
}

# pins without an own-clock check
set unreached {}
foreach enable $enable_pins {
    if {![dict exists $reached(max) $enable] || ![dict exists $reached(min) $enable]} {
        lappend unreached "[string map {\\ {}} [[$enable getInst] getName]]/SCE"
    }
}
set reached_count [expr {[llength $enable_pins] - [llength $unreached]}]
lappend lines "scan-enable pins in use with a setup and a hold check from scan_en against their own clock:\
    $reached_count of [llength $enable_pins]"
if {[llength $unreached] > 0} {
    fail "[llength $unreached] of [llength $enable_pins] scan-enable pins lack a setup or hold check from scan_en\
        against their own clock, first [lindex $unreached 0]"
    foreach pin [lrange $unreached 0 19] {
        lappend lines "without an own-clock check: $pin"
    }
}

# report with the worst paths
set report [open $env(SCAN_EN_REPORT) w]
puts $report [join $lines "\n"]
puts $report ""
puts -nonewline $report "$excerpt(max)$excerpt(min)"
close $report
foreach line [lrange $lines 4 end] {
    puts "scan_en timing: $line"
}

if {$failures > 0} {
    puts "scan_en timing: FAIL $failures failures at the $corner corner"
    exit 1
}
puts [format "scan_en timing: PASS at the %s corner, setup %.3f ns, hold %.3f ns, %d of %d scan-enable pins checked" \
    $corner $worst_slack(max) $worst_slack(min) $reached_count [llength $enable_pins]]
