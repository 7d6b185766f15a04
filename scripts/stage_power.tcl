# power of a layout stage on the workload, at the typical corner, for judging trials before routing
# the activity is that of a whole sign-off run's workload, by pin name. Pins that it does not name
# (new clock and repair buffers, gate copies) take the activity propagated from their drivers.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

foreach name {STAGE_DEF ACTIVITY POWER_TABLE} {
    if {![info exists env($name)] || ($name ne "POWER_TABLE" && ![file exists $env($name)])} {
        error "stage power: $name is not given or missing"
    }
}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
    read_lef $sram_kit/lef/$macro.lef
    read_liberty $sram_kit/lib/${macro}_typ_1p20V_25C.lib
}
read_def $env(STAGE_DEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# wires: extracted, global routes or placement
if {[info exists env(STAGE_SPEF)]} {
    read_spef $env(STAGE_SPEF)
    set wires "extracted"
} elseif {[info exists env(STAGE_ROUTE)]} {
    set_routing_layers -signal Metal2-Metal5
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set wires "global routes"
} else {
    estimate_parasitics -placement
    set wires "placement"
}

namespace eval ::so {}
source $env(ACTIVITY)

set table [open $env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table
puts "stage power: [file tail $env(STAGE_DEF)], wires from $wires"
report_power -digits 4
