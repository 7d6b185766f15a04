# The tree builder puts a root buffer behind every clock gate, even one of a few registers, and
# legalizes it wherever there is room: outside a lane's tile one stood 450 um from its gate and
# registers. A gate of at most eight registers whose tree is that one buffer drives its registers
# directly instead.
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
    if {[[$inst getMaster] getName] eq $clock_gate_cell} {
        lappend gates $inst
    }
}

set direct 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads [input_loads $gated_net]
    if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    set buffered_net [[$buffer findITerm X] getNet]
    set sinks [input_loads $buffered_net]
    if {[llength $sinks] > $gate_group_size} {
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
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $gated_net
    }
    [lindex $loads 0] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered_net
    incr direct
}
puts "clock gates: $direct gates of at most $gate_group_size registers drive them without a root buffer"
