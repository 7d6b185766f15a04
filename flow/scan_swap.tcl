set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# the scan twin keeps the flop's name, place and nets, and its scan enable joins scan_en
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        continue
    }
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orientation [$inst getOrient]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    if {$status ne "NONE"} {
        $twin setOrient $orientation
        $twin setLocation $x $y
        $twin setPlacementStatus $status
    }
    incr swapped
}
puts "scan: $swapped flops swapped to scan flops"
