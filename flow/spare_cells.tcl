# ECO reserve: clusters of spare cells on a grid over the core, with every input tied low and every
# output unloaded, placed after the chains are stitched so that no spare flop joins a chain
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# keep-outs: each macro with its halo and the cluster's reach, and the free column of the clock corner
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set margin [expr {$macro_halo + $spare_keepout_margin}]
        lappend keepouts [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
            [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
    }
}
set clock_corner [list [expr {$core_x1 - $clock_corner_clearance}] [expr {$core_y1 - $clock_corner_clearance}] $core_x1 $core_y1]

proc spare_blocked {x y} {
    global keepouts
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# a grid point inside a keep-out moves to its nearest free edge
proc spare_point {x y} {
    global keepouts clock_corner core_x0 core_y0 core_x1 core_y1 spare_keepout_margin
    lassign $clock_corner cx cy
    if {$x >= $cx && $y >= $cy} {
        return {}
    }
    foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
            continue
        }
        set best {}
        foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
            lassign $candidate u v
            if {$u < $core_x0 + $spare_keepout_margin || $u > $core_x1 - $spare_keepout_margin
                || $v < $core_y0 + $spare_keepout_margin || $v > $core_y1 - $spare_keepout_margin} {
                continue
            }
            set moved 0
            foreach other $keepouts {
                lassign $other a0 b0 a1 b1
                if {$other ne $box && $u >= $a0 && $u <= $a1 && $v >= $b0 && $v <= $b1} {
                    set moved 1
                }
            }
            set distance [expr {abs($u - $x) + abs($v - $y)}]
            if {!$moved && ($best eq {} || $distance < [lindex $best 2])} {
                set best [list $u $v $distance]
            }
        }
        return [lrange $best 0 1]
    }
    return [list $x $y]
}

set points {}
for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row 0} {$row < $spare_rows} {incr row} {
        set x [expr {$core_x0 + ($core_x1 - $core_x0) * ($column + 0.5) / $spare_columns}]
        set y [expr {$core_y0 + ($core_y1 - $core_y0) * ($row + 0.5) / $spare_rows}]
        set point [spare_point $x $y]
        if {$point eq {}} {
            continue
        }
        set crowded 0
        foreach other $points {
            if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) < $spare_min_distance} {
                set crowded 1
            }
        }
        if {!$crowded} {
            lappend points $point
        }
    }
}

# units by their registers' names, since synthesis names only the registers after their unit
set unit_prefixes {
    lane0 {g_lane[0].u_lane.}
    lane1 {g_lane[1].u_lane.}
    boundary {u_boundary.}
    basis {u_basis.}
    binning {u_binning.}
    capture {u_capture.}
    sequencer {u_sequencer. u_coef_port. u_core_reset.}
    ring {u_registers. u_ring_node. u_ring_reset.}
}
set registers {}
set register_names {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach {unit prefixes} $unit_prefixes {
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set box [$inst getBBox]
                lappend registers [list $unit [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                lappend register_names $name
            }
        }
    }
}

proc spare_unit {x y} {
    global registers spare_region_radius
    set votes [dict create]
    foreach register $registers {
        lassign $register unit u v
        if {abs($u - $x) + abs($v - $y) <= $spare_region_radius} {
            dict incr votes $unit
        }
    }
    set best ""
    set most 0
    dict for {unit count} $votes {
        if {$count > $most} {
            set best $unit
            set most $count
        }
    }
    return $best
}

# a unit whose registers win no grid point gets a cluster at its register nearest the median of its registers
set regions {}
foreach point $points {
    lappend regions [spare_unit {*}$point]
}
foreach {unit prefixes} $unit_prefixes {
    if {$unit in $regions} {
        continue
    }
    set own [lsearch -all -inline -index 0 $registers $unit]
    set xs [lsort -real [lmap register $own { lindex $register 1 }]]
    set ys [lsort -real [lmap register $own { lindex $register 2 }]]
    set middle [expr {[llength $own] / 2}]
    set mx [lindex $xs $middle]
    set my [lindex $ys $middle]
    set best [lindex [lsort -real -index 3 [lmap register $own {
        list {*}$register [expr {abs([lindex $register 1] - $mx) + abs([lindex $register 2] - $my)}]
    }]] 0]
    set point [spare_point [lindex $best 1] [lindex $best 2]]
    if {$point eq {}} {
        error "spare cells: no free place for $unit's cluster"
    }
    lappend points $point
    lappend regions $unit
}

# A unit with registers at its ports also gets a cluster where those registers lead every other unit
# by the most, since the grid's votes come from the first placement and the timing-driven placement
# can move a small unit away from them, while the pins hold its port registers. A grid point of
# another unit within the crowding distance gives way.
set port_registers [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_|test_mode)} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} {
            dict set port_registers [string map {\\ ""} [$inst getName]] 1
        }
    }
}

proc spare_lead {unit x y} {
    global registers spare_region_radius
    set votes [dict create $unit 0]
    foreach register $registers {
        lassign $register other u v
        if {abs($u - $x) + abs($v - $y) <= $spare_region_radius} {
            dict incr votes $other
        }
    }
    set rival 0
    dict for {other count} $votes {
        if {$other ne $unit && $count > $rival} {
            set rival $count
        }
    }
    return [expr {[dict get $votes $unit] - $rival}]
}

set anchor_margin [expr {2 * $spare_keepout_margin}]
foreach {unit prefixes} $unit_prefixes {
    set best {}
    foreach register $registers name $register_names {
        if {[lindex $register 0] ne $unit || ![dict exists $port_registers $name]} {
            continue
        }
        lassign $register - x y
        set lead [spare_lead $unit $x $y]
        if {$best eq {} || $lead > [lindex $best 0]} {
            set best [list $lead $x $y]
        }
    }
    if {$best eq {} || [lindex $best 0] < $spare_anchor_lead} {
        continue
    }
    lassign $best lead x y
    set x [expr {min(max($x, $core_x0 + $anchor_margin), $core_x1 - $anchor_margin)}]
    set y [expr {min(max($y, $core_y0 + $anchor_margin), $core_y1 - $anchor_margin)}]
    set point [spare_point $x $y]
    if {$point eq {}} {
        continue
    }
    set kept_points {}
    set kept_regions {}
    foreach other $points region $regions {
        if {abs([lindex $other 0] - [lindex $point 0]) + abs([lindex $other 1] - [lindex $point 1]) >= $spare_min_distance} {
            lappend kept_points $other
            lappend kept_regions $region
        }
    }
    set points [concat $kept_points [list $point]]
    set regions [concat $kept_regions [list $unit]]
    puts "spare cells: $unit's port registers lead by $lead at ([format %.0f [lindex $point 0]], [format %.0f [lindex $point 1]])"
}

# rows of sites by height
set row_segments [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] rx ry
    set width [expr {[$row getSiteCount] * [$row getSpacing]}]
    dict lappend row_segments $ry [list $rx [expr {$rx + $width}] [$row getOrient] [$row getSpacing]]
}
set row_heights [lsort -integer [dict keys $row_segments]]

# the first site at or after a place in a row segment that holds a cell
proc spare_site {ry cursor width} {
    global row_segments
    foreach segment [lsort -integer -index 0 [dict get $row_segments $ry]] {
        lassign $segment sx0 sx1 orient spacing
        set cx [expr {$sx0 + int(ceil(double(max($cursor, $sx0) - $sx0) / $spacing)) * $spacing}]
        if {$cx + $width <= $sx1} {
            return [list $cx $orient]
        }
    }
    return {}
}

# each cluster fills the sites of a few rows around its point, left to right
proc spare_cells {number x y} {
    global block dbu spare_mix spare_ties_low spare_tie_high row_heights spare_cluster_rows
    set items [concat $spare_mix $spare_ties_low [list $spare_tie_high]]
    set width 0
    foreach item $items {
        incr width [[[ord::get_db] findMaster [lindex $item 1]] getWidth]
    }
    set row_width [expr {$width / $spare_cluster_rows}]
    set base [lsearch -bisect -integer $row_heights [expr {round($y * $dbu)}]]
    set base [expr {$base - $spare_cluster_rows / 2}]
    if {$base < 0 || $base + $spare_cluster_rows > [llength $row_heights]} {
        error "spare cells: no rows for cluster $number"
    }
    set x_start [expr {round($x * $dbu) - $row_width / 2}]
    set row $base
    set cursor $x_start
    set filled 0
    set cells {}
    foreach item $items {
        lassign $item role master_name
        set master [[ord::get_db] findMaster $master_name]
        if {$filled >= $row_width && $row < $base + $spare_cluster_rows - 1} {
            incr row
            set cursor $x_start
            set filled 0
        }
        set ry [lindex $row_heights $row]
        set site [spare_site $ry $cursor [$master getWidth]]
        if {$site eq {} || [lindex $site 0] > $x_start + 2 * $row_width} {
            error "spare cells: cluster $number does not fit its rows"
        }
        lassign $site cx orient
        set inst [odb::dbInst_create $block $master [format "spare_%02d_%s" $number $role]]
        $inst setOrient $orient
        $inst setLocation $cx $ry
        $inst setPlacementStatus FIRM
        lappend cells $inst
        set cursor [expr {$cx + [$master getWidth]}]
        incr filled [$master getWidth]
    }
    return $cells
}

# every spare input on a low tie of its own cluster, at most a fanout limit of pins for each tie
proc spare_ties {number cells} {
    global block spare_tie_fanout
    set inputs {}
    set ties {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_tielo"} {
            lappend ties $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    if {[llength $inputs] > [llength $ties] * $spare_tie_fanout} {
        error "spare cells: cluster $number has [llength $inputs] inputs for [llength $ties] ties"
    }
    set index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block [format "spare_%02d_low%d" $number $index]]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$index * $spare_tie_fanout}] [expr {($index + 1) * $spare_tie_fanout - 1}]] {
            $iterm connect $net
        }
        incr index
    }
}

set spare_instances {}
set number 0
foreach point $points region $regions {
    set cells [spare_cells $number {*}$point]
    spare_ties $number $cells
    lappend spare_instances {*}$cells
    incr number
}
set counts [dict create]
foreach region $regions {
    dict incr counts [expr {$region eq "" ? "none" : $region}]
}
puts "spare cells: $number clusters, [llength $spare_instances] cells, by region: $counts"
