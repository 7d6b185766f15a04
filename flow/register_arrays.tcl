# each lane's accumulator file as an array of upright words: bit b of every word in row b of its
# tier, each column's real and imaginary words side by side with the cells that they share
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

set ::array_logic {}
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
    set width [expr {(($columns / 2 + 1) / 2) * 4 * $pitch}]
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

    # registers fixed in place, in groups of two columns' four words with the cells that the words share
    # between them: the input gate of a column's real and imaginary bit, and the read multiplexer cells
    # that take the same bit of both columns; five groups in the lower tier and four in the upper one
    set input_slot [snap [ord::microns_to_dbu $array_input_slot] $site_width 0]
    set select_slot [snap [ord::microns_to_dbu $array_select_slot] $site_width 0]
    set block_width [expr {4 * $register_width + 2 * $input_slot + 4 * $select_slot}]
    if {$block_width > 4 * $pitch - 2 * [[[dict get $words real 1] getMaster] getWidth]} {
        error "arrays: a word pitch of $array_word_pitch um leaves no room for the clock gates"
    }
    set registers {}
    dict for {kind gates} $words {
        dict for {column gate} $gates {
            dict set registers $kind $column [word_registers $gate]
        }
    }
    set groups [expr {$columns / 2}]
    set lower_groups [expr {($groups + 1) / 2}]
    set placed {}
    set shared 0
    for {set group 0} {$group < $groups} {incr group} {
        set tier [expr {$group < $lower_groups ? 0 : 1}]
        set group_x [expr {$left + ($group - $tier * $lower_groups) * 4 * $pitch}]
        set word_y [expr {$bottom + $tier * $tier_step}]
        set first [expr {2 * $group + 1}]
        set second [expr {$first + 1}]
        set offsets [dict create \
            real,$first 0 \
            imaginary,$first [expr {$register_width + $input_slot}] \
            imaginary,$second [expr {2 * $register_width + $input_slot + 4 * $select_slot}] \
            real,$second [expr {3 * $register_width + 2 * $input_slot + 4 * $select_slot}]]
        set input_offsets [dict create $first $register_width $second [expr {3 * $register_width + $input_slot + 4 * $select_slot}]]
        set select_offsets [dict create imaginary [expr {2 * $register_width + $input_slot}] \
            real [expr {2 * $register_width + $input_slot + 2 * $select_slot}]]
        for {set bit 0} {$bit < $bits} {incr bit} {
            set y [expr {$word_y + $bit * $row_height}]
            set orient [dict get $row_orients $y]
            dict for {key offset} $offsets {
                lassign [split $key ,] kind column
                set register [dict get $registers $kind $column $bit]
                $register setOrient $orient
                $register setLocation [expr {$group_x + $offset}] $y
                $register setPlacementStatus LOCKED
                lappend placed $register
            }

            # the input gate of each column, which feeds its real and imaginary bit alone
            foreach column [list $first $second] {
                set input [[[dict get $registers real $column $bit] findITerm D] getNet]
                set loads {}
                set driver ""
                foreach iterm [$input getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    } else {
                        lappend loads [$iterm getInst]
                    }
                }
                if {$driver ne "" && [llength $loads] == 2 && [lsearch -exact $loads [dict get $registers imaginary $column $bit]] >= 0
                    && [$driver getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
                    $driver setOrient $orient
                    $driver setLocation [expr {$group_x + [dict get $input_offsets $column]}] $y
                    $driver setPlacementStatus LOCKED
                    lappend ::array_logic $driver
                    incr shared
                }
            }

            # the read multiplexer cells that take this bit of both columns
            foreach kind {imaginary real} {
                set other_net [[[dict get $registers $kind $second $bit] findITerm Q] getNet]
                set slot 0
                foreach iterm [[[[dict get $registers $kind $first $bit] findITerm Q] getNet] getITerms] {
                    set cell [$iterm getInst]
                    if {![$iterm isInputSignal] || $slot == 2 || [$cell getPlacementStatus] in {FIRM LOCKED FIXED COVER}
                        || ![regexp {^sg13g2_a22?1?oi} [[$cell getMaster] getName]]} {
                        continue
                    }
                    set both 0
                    foreach pin [$cell getITerms] {
                        if {[$pin isInputSignal] && [$pin getNet] eq $other_net} {
                            set both 1
                        }
                    }
                    if {$both} {
                        $cell setOrient $orient
                        $cell setLocation [expr {$group_x + [dict get $select_offsets $kind] + $slot * $select_slot}] $y
                        $cell setPlacementStatus LOCKED
                        lappend ::array_logic $cell
                        incr slot
                        incr shared
                    }
                }
            }
        }

        # clock gates beside their group, free to move
        set index 0
        foreach kind {real imaginary} {
            foreach column [list $first $second] {
                set y [expr {$word_y + ($bits / 2 - 2 + $index) * $row_height}]
                set gate [dict get $words $kind $column]
                $gate setOrient [dict get $row_orients $y]
                $gate setLocation [expr {$group_x + $block_width}] $y
                $gate setPlacementStatus PLACED
                incr index
            }
        }
    }
    set seeded [seed_logic [concat $placed $::array_logic] $array_seed_levels]
    puts [format "arrays: lane %d, %d words of %d bits in two tiers at (%.1f, %.1f) to (%.1f, %.1f) um, %d shared cells fixed beside them, %d logic cells seeded" \
        $lane [expr {2 * $columns}] $bits [ord::dbu_to_microns $left] [ord::dbu_to_microns $bottom] \
        [ord::dbu_to_microns [expr {$left + $width}]] [ord::dbu_to_microns [expr {$bottom + $height}]] $shared $seeded]
}
