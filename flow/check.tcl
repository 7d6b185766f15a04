source flow/setup.tcl

set mode $env(FLOW_MODE)
read_def $build_dir/3_place.def
read_sdc constraints/$mode.sdc
set failures {}

# every endpoint timed, no loop
with_output_to_variable text {check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -loops -generated_clocks}
if {[string trim $text] ne ""} {
    puts $text
    lappend failures "timing setup"
}

# no clockless register but the spare flops of the ECO reserve, whose clock pins are tied low
with_output_to_variable text {check_setup -verbose -no_clock}
set unclocked {}
set listed 0
foreach line [split [string trim $text] "\n"] {
    if {[regexp {^Warning: There (is|are) (\d+) unclocked register/latch pins?\.$} $line -> verb listed]} {
        continue
    }
    set pin [string trim $line]
    if {$pin eq ""} {
        continue
    }
    if {![regexp {^\S+/\S+$} $pin]} {
        puts "flow check: unread line of the clock check: $line"
        lappend failures "timing setup"
    } elseif {![string match spare_* $pin]} {
        lappend unclocked $pin
    }
}
if {[llength $unclocked]} {
    puts "unclocked register pins: [lrange $unclocked 0 9]"
    lappend failures "timing setup"
}
puts "flow check: $listed unclocked register pins, [expr {$listed - [llength $unclocked]}] of them on spare flops"

# macros and cells legal
if {[catch {check_placement -verbose} message]} {
    puts $message
    lappend failures "placement"
}

# every supply pin on a net that reaches the grid
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            lappend failures "supply pins"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $build_dir/check_$net.rpt} message]} {
        puts $message
        lappend failures "grid $net"
    }
}

if {[llength $failures]} {
    puts "flow check $mode: FAIL ([join [lsort -unique $failures] {, }])"
    exit 1
}
puts "flow check $mode: pass"
