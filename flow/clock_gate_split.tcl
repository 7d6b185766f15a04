# A clock gate of a few dozen registers whose registers the placer has spread over several hundred
# microns needs a buffer tree of its own behind it, which leaves those registers up to 0.4 ns later
# than the rest. Such a gate is copied for each group of at most eight nearby registers, so that every
# copy drives its group directly; all copies take the gate's own enable, test enable and clock.
set block [ord::get_db_block]

proc split_groups {sinks size} {
    if {[llength $sinks] <= $size} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}

set copies 0
set split 0
foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne $clock_gate_cell || ![regexp $gate_copy_pattern [$gate getName]]} {
        continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    if {[llength $sinks] <= $gate_group_size || [llength $sinks] > $gate_split_limit} {
        continue
    }
    set groups [split_groups $sinks $gate_group_size]
    set inputs {}
    foreach pin {CLK GATE SCE} {
        dict set inputs $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach group $groups {
        set xs [lmap sink $group { lindex $sink 1 }]
        set ys [lmap sink $group { lindex $sink 2 }]
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
        if {$index == 0} {
            $gate setLocation $x $y
            incr index
            continue
        }
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        dict for {pin net} $inputs {
            [$copy findITerm $pin] connect $net
        }
        set net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        set_dont_touch [$copy getName]
        incr index
        incr copies
    }
    incr split
}
puts "clock gates: $split gates of $gate_group_size to $gate_split_limit registers split, $copies copies added"
