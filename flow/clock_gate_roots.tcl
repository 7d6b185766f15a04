# The tree builder puts a root buffer behind every clock gate, even one of a few registers, and
# legalizes it wherever there is room: a lane's tile keeps out cells of no group, so one such buffer
# stood 450 um from its gate and registers. A gate's single root buffer of at most eight registers
# is moved to the centre of its registers and joins its gate's placement group.
set block [ord::get_db_block]

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates $inst
    }
}

set moved 0
set grouped 0
set chains 0
set roots 0
foreach gate $gates {
    set loads [input_loads [[$gate findITerm GCLK] getNet]]
    if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    set sinks [input_loads [[$buffer findITerm X] getNet]]

    # a root buffer that only drives a second buffer of at most eight loads adds a stage of about
    # 0.25 ns: it is taken out, and the second buffer is moved in its place
    if {[llength $sinks] == 1 && [string match clkbuf_* [[[lindex $sinks 0] getInst] getName]]} {
        set second [[lindex $sinks 0] getInst]
        set second_sinks [input_loads [[$second findITerm X] getNet]]
        if {[llength $second_sinks] <= $gate_group_size} {
            set middle [[$buffer findITerm X] getNet]
            [$second findITerm A] disconnect
            [$second findITerm A] connect [[$gate findITerm GCLK] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $middle
            set buffer $second
            set sinks $second_sinks
            incr chains
        }
    }
    if {[llength $sinks] > $gate_group_size} {
        continue
    }

    # the root of a tree of buffers stands beside its gate, so that the gate, a size 1, drives a short
    # net: lane 1's run gate drove its root 445 um away, which took 0.49 ns
    set tree [expr {[llength $sinks] > 1}]
    foreach iterm $sinks {
        if {![string match clkbuf_* [[$iterm getInst] getName]]} {
            set tree 0
        }
    }
    if {$tree} {
        lassign [$gate getLocation] x y
        $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
        set group [$gate getGroup]
        if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
            $group addInst $buffer
        }
        incr roots
        continue
    }
    set registers 1
    foreach iterm $sinks {
        if {![string match sg13g2_sdfr* [[[$iterm getInst] getMaster] getName]]} {
            set registers 0
        }
    }
    if {!$registers} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
        [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    incr moved
    set group [$gate getGroup]
    if {$group ne "NULL" && [$buffer getGroup] eq "NULL"} {
        $group addInst $buffer
        incr grouped
    }
}
puts "clock gates: $chains chains of two root buffers cut to one, $roots tree roots moved beside their gates"
puts "clock gates: $moved root buffers of at most $gate_group_size registers moved to their registers, $grouped of them into their gate's group"
