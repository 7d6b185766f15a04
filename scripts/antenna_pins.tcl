# Gate pins over an antenna ratio on the routed layout, by OpenROAD's check, which is the one that sign-off
# runs. The router's own check reads the cumulative ratio of a pin reached over two metal layers lower than
# this one does, so the route stage can end clean by its own count and still leave a violation.
#   ANTENNA_DEF   the routed layout
#   ANTENNA_LIST  the list written: one line a pin, net and instance/pin
source flow/setup.tcl
read_def $env(ANTENNA_DEF)
set report_file [file rootname $env(ANTENNA_LIST)].rpt
check_antennas -report_file $report_file

set report [open $report_file]
set net ""
set pin ""
set pins {}
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line]} {
        if {$net eq "" || $pin eq ""} {
            error "antenna pins: a violation outside a net and pin in $report_file"
        }
        dict set pins "$net $pin" 1
    }
}
close $report
set list [open $env(ANTENNA_LIST) w]
foreach item [dict keys $pins] {
    puts $list $item
}
close $list
puts "antenna pins: [dict size $pins] gate pins over an antenna ratio"
