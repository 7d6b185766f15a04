# each lane's accumulator file as an array of upright words: bit b of every word in row b of its
# tier, real words in one tier and imaginary words in the other, columns in index order
set block [ord::get_db_block]
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]

# row orientation by height
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

proc snap {value step origin} {
    expr {$origin + int(round(($value - $origin) / double($step))) * $step}
}

# the registers on a clock gate's output, by bit
proc word_registers {gate} {
    set bits {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set register [$iterm getInst]
        if {![regexp {\[(\d+)\]\$\S*$} [plain_name $register] -> bit]} {
            error "arrays: [plain_name $gate] clocks [plain_name $register], which is no register bit"
        }
        dict set bits $bit $register
    }
    return $bits
}

# logic cells fed by placed cells take the centre of those cells, level by level
proc seed_logic {placed levels} {
    set seeded {}
    foreach inst $placed {
        dict set seeded [$inst getName] $inst
    }
    set front $placed
    for {set level 0} {$level < $levels} {incr level} {
        set candidates {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    set cell [$load getInst]
                    if {[$load isInputSignal] && ![dict exists $seeded [$cell getName]]
                        && [$cell getPlacementStatus] ni {FIRM LOCKED FIXED COVER} && [$cell findITerm CLK] eq "NULL"} {
                        dict set candidates [$cell getName] $cell
                    }
                }
            }
        }
        set front {}
        dict for {name cell} $candidates {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal] && [dict exists $seeded [[$other getInst] getName]]} {
                        lassign [[$other getInst] getLocation] x y
                        set sum_x [expr {$sum_x + $x}]
                        set sum_y [expr {$sum_y + $y}]
                        incr count
                    }
                }
            }
            $cell setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
            lappend front $cell
        }
        foreach cell $front {
            dict set seeded [$cell getName] $cell
        }
    }
    expr {[dict size $seeded] - [llength $placed]}
}

foreach lane {0 1} {
    set pattern "^g_lane\\\[$lane\\\]\\.u_lane\\.u_inner\\.g_column\\\[(\\d+)\\\]\\.u_(real|imaginary)_gate\\.u_cell\$"
    set words {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [plain_name $inst] -> column kind]} {
            dict set words $kind $column $inst
        }
    }
    set columns [llength [dict keys [dict get $words real]]]
    set register_width 0
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    dict for {kind gates} $words {
        dict for {column gate} $gates {
            dict for {bit register} [word_registers $gate] {
                set register_width [expr {max($register_width, [[$register getMaster] getWidth])}]
                lassign [$register getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    set bits [expr {$count / (2 * $columns)}]

    # size and place: centred where the first placement put the file, inside the lane's tile
    set pitch [snap [ord::microns_to_dbu $array_word_pitch] $site_width 0]
    set tier_step [expr {($bits + $array_tier_gap) * $row_height}]
    set width [expr {$columns * $pitch}]
    set height [expr {$tier_step + $bits * $row_height}]
    set tile_bottom [expr {$lane == 0 ? [$core yMax] - [ord::microns_to_dbu $tile_height] : [$core yMin]}]
    set tile_top [expr {$tile_bottom + [ord::microns_to_dbu $tile_height]}]
    set margin [ord::microns_to_dbu $array_margin]
    set left [expr {round($sum_x / $count - $width / 2.0)}]
    set left [expr {min(max($left, [$core xMin] + $margin), [$core xMin] + [ord::microns_to_dbu $tile_width] - $margin - $width)}]
    set left [snap $left $site_width [$core xMin]]
    set bottom [expr {round($sum_y / $count - $height / 2.0)}]
    set bottom [expr {min(max($bottom, $tile_bottom + $margin), $tile_top - $margin - $height)}]
    set bottom [snap $bottom $row_height [$core yMin]]
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set halo [ord::microns_to_dbu $macro_halo]
        if {[$box xMin] - $halo < $left + $width && [$box xMax] + $halo > $left
            && [$box yMin] - $halo < $bottom + $height && [$box yMax] + $halo > $bottom} {
            error "arrays: lane $lane's file at [ord::dbu_to_microns $left], [ord::dbu_to_microns $bottom] meets [plain_name $macro]"
        }
    }

    # registers and gates, fixed in place; the real tier is the one nearer the tile's inner edge
    set tiers [expr {$lane == 0 ? {real imaginary} : {imaginary real}}]
    set placed {}
    foreach kind $tiers tier {0 1} {
        dict for {column gate} [dict get $words $kind] {
            set word_x [expr {$left + ($column - 1) * $pitch}]
            set word_y [expr {$bottom + $tier * $tier_step}]
            dict for {bit register} [word_registers $gate] {
                set y [expr {$word_y + $bit * $row_height}]
                $register setOrient [dict get $row_orients $y]
                $register setLocation $word_x $y
                $register setPlacementStatus LOCKED
                lappend placed $register
            }
            set y [expr {$word_y + ($bits / 2) * $row_height}]
            $gate setOrient [dict get $row_orients $y]
            $gate setLocation [expr {$word_x + $register_width}] $y
            $gate setPlacementStatus PLACED
        }
    }
    set seeded [seed_logic $placed $array_seed_levels]
    puts [format "arrays: lane %d, %d words of %d bits in two tiers at (%.1f, %.1f) to (%.1f, %.1f) um, %d logic cells seeded" \
        $lane [expr {2 * $columns}] $bits [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] \
        [ord::dbu_to_microns [expr {$left + $width}]] [ord::dbu_to_microns [expr {$bottom + $height}]] $seeded]
}
