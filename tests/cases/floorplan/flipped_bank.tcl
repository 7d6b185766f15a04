# expect: has its pins facing north, not south
source flow/setup.tcl
read_def $env(PLACE_DEF)

# lane 0 bank mirrored in place, so that its pins face the north core edge
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ ""} [$inst getName]] eq {g_lane[0].u_lane.u_bank.u_macro}} {
        set before [$inst getBBox]
        lassign [list [$before xMin] [$before yMin]] left bottom
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        lassign [$inst getLocation] x y
        set after [$inst getBBox]
        $inst setLocation [expr {$x + $left - [$after xMin]}] [expr {$y + $bottom - [$after yMin]}]
        $inst setPlacementStatus FIRM
    }
}

write_def $env(CASE_DEF)
