# a timing model is written with its own corner alone loaded, because a session with both
# gives the fast model the slow corner's minimum period
set view $env(VIEW)
if {$view ne "lef"} {
    set corners [string map {shift_ ""} $view]
}
source flow/setup.tcl
set view_dir $build_dir/views

read_def $build_dir/6_final.def

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
} else {
    set ::clock_tree_built 1
    if {[string match shift_* $view]} {
        read_sdc $view_dir/undriven_shift.sdc
    } else {
        read_sdc $view_dir/undriven.sdc
    }
    read_spef $build_dir/6_final.spef
    write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
}
