# register files as arrays of upright words, one clock gate beside each word
# (specification, Floorplan, Register files)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [$row_site getWidth]
set row_step [$row_site getHeight]

# areas: each lane's tile, and the core east of the tiles for the boundary cell
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set array_areas [dict create \
    lane0 [list $core_left [expr {$core_top - $tile_height}] [expr {$core_left + $tile_width}] $core_top] \
    lane1 [list $core_left $core_bottom [expr {$core_left + $tile_width}] [expr {$core_bottom + $tile_height}]] \
    east [list [expr {$core_left + $tile_width}] $core_bottom $core_right $core_top]]

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm GATE] eq "NULL"}
}

proc centroid {pattern} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst] || ![regexp "^$pattern" [plain_name $inst]]} {
            continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "arrays: no register matches $pattern"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

proc boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# a box moved into its area, on the site and row grid
proc fit_box {x y width height area} {
    global core site_width row_step
    lassign $area left bottom right top
    set x [expr {min(max($x, $left), $right - $width)}]
    set y [expr {min(max($y, $bottom), $top - $height)}]
    set x [expr {[$core xMin] + int(ceil(($x - [$core xMin]) / double($site_width))) * $site_width}]
    set y [expr {[$core yMin] + int(ceil(($y - [$core yMin]) / double($row_step))) * $row_step}]
    list $x $y [expr {$x + $width}] [expr {$y + $height}]
}

# keep-outs: every macro with its halo
set keep_outs {}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set array_spacing [ord::microns_to_dbu $array_clearance]

foreach {name plan} $register_arrays {
    dict with plan {}

    # words: each clock gate with the registers on its gated clock, in index order
    set words {}
    foreach inst [$block getInsts] {
        if {[regexp "^$gates\$" [plain_name $inst] -> index kind]} {
            lappend words [list $index $kind $inst]
        }
    }
    set words [lsort -integer -index 0 [lsort -index 1 $words]]
    if {[llength $words] != $word_count} {
        error "arrays: $name has [llength $words] clock gates, the plan has $word_count"
    }
    set flop_width 0
    set word_bits {}
    foreach word $words {
        set gate [lindex $word 2]
        set bits {}
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set register [$iterm getInst]
            if {![is_register $register] || ![regexp {\[(\d+)\](\$\S*)?$} [plain_name $register] -> bit]} {
                error "arrays: [plain_name $gate] clocks [plain_name $register], which is no register bit"
            }
            lappend bits [list $bit $register]
            set flop_width [expr {max($flop_width, [[$register getMaster] getWidth])}]
        }
        if {[llength $bits] != $bit_count} {
            error "arrays: [plain_name $gate] clocks [llength $bits] registers, the plan has $bit_count"
        }
        lappend word_bits $bits
    }

    # size: upright words in tiers with free rows between them
    set columns [expr {int(ceil($bit_count / double($rows)))}]
    set pitch [expr {int(round($word_pitch * $dbu / $site_width)) * $site_width}]
    set tiers [expr {int(ceil([llength $words] / double($words_per_tier)))}]
    set tier_step [expr {($rows + $tier_gap) * $row_step}]
    set width [expr {min([llength $words], $words_per_tier) * $pitch}]
    set height [expr {$tiers * $tier_step - $tier_gap * $row_step}]
    if {$columns * $flop_width + [[[lindex $words 0 2] getMaster] getWidth] > $pitch} {
        error "arrays: $name word pitch of $word_pitch um leaves no room for the clock gate"
    }

    # centre between what feeds the file and what it feeds, moved clear of macros and earlier arrays
    lassign [centroid $sources] source_x source_y source_count
    lassign [centroid $sinks] sink_x sink_y sink_count
    set centre_x [expr {($source_x + $sink_x) / 2.0}]
    set centre_y [expr {($source_y + $sink_y) / 2.0}]
    set area_box [lmap value [dict get $array_areas $area] {ord::microns_to_dbu $value}]
    set x [expr {$centre_x - $width / 2.0}]
    set y [expr {$centre_y - $height / 2.0}]
    set candidates [list [list $x $y]]
    foreach obstacle $keep_outs {
        lassign $obstacle ox0 oy0 ox1 oy1
        lappend candidates [list [expr {$ox0 - $width}] $y] [list $ox1 $y] [list $x [expr {$oy0 - $height}]] [list $x $oy1]
    }
    set best ""
    foreach candidate $candidates {
        set box [fit_box {*}$candidate $width $height $area_box]
        set clear 1
        foreach obstacle $keep_outs {
            if {[boxes_overlap $box $obstacle]} {
                set clear 0
            }
        }
        if {!$clear} {
            continue
        }
        set move [expr {abs([lindex $box 0] - $x) + abs([lindex $box 1] - $y)}]
        if {$best eq "" || $move < [lindex $best 0]} {
            set best [list $move $box]
        }
    }
    if {$best eq ""} {
        error "arrays: $name finds no place in its area clear of the macros and earlier arrays"
    }
    lassign [lindex $best 1] left bottom right top
    lappend keep_outs [list [expr {$left - $array_spacing}] [expr {$bottom - $array_spacing}] \
        [expr {$right + $array_spacing}] [expr {$top + $array_spacing}]]

    # every row of the array must exist across its width
    set row_orients {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $bottom && [$box yMin] < $top && [$box xMin] <= $left && [$box xMax] >= $right} {
            dict set row_orients [$box yMin] [$row getOrient]
        }
    }

    # registers bit by bit, gates beside their words, all fixed in place
    set placed 0
    set index 0
    foreach word $words bits $word_bits {
        set slot [expr {$index % $words_per_tier}]
        set tier [expr {$index / $words_per_tier}]
        incr index
        set word_x [expr {$left + $slot * $pitch}]
        set word_y [expr {$bottom + $tier * $tier_step}]
        foreach entry $bits {
            lassign $entry bit register
            set x [expr {$word_x + ($bit / $rows) * $flop_width}]
            set y [expr {$word_y + ($bit % $rows) * $row_step}]
            if {![dict exists $row_orients $y]} {
                error "arrays: $name has no row at [ord::dbu_to_microns $y] um"
            }
            $register setOrient [dict get $row_orients $y]
            $register setLocation $x $y
            $register setPlacementStatus LOCKED
            incr placed
        }
        set gate [lindex $word 2]
        set y [expr {$word_y + ($rows / 2) * $row_step}]
        $gate setOrient [dict get $row_orients $y]
        $gate setLocation [expr {$word_x + $columns * $flop_width}] $y
        $gate setPlacementStatus LOCKED
    }
    puts [format "arrays: %s, %d words of %d bits in %d tiers, %d registers at (%.1f, %.1f) to (%.1f, %.1f) um, between %d and %d registers centred at (%.0f, %.0f)" \
        $name [llength $words] $bit_count $tiers $placed \
        [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] [ord::dbu_to_microns $right] [ord::dbu_to_microns $top] \
        $source_count $sink_count [ord::dbu_to_microns [expr {round($centre_x)}]] [ord::dbu_to_microns [expr {round($centre_y)}]]]
}
