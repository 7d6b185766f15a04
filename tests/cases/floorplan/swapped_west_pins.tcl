# expect: west pins are not in the actuator's order
source flow/setup.tcl
read_def $env(PLACE_DEF)

# ref_i[15] and ref_i[14] trade places
set block [ord::get_db_block]
set upper [lindex [[$block findBTerm {ref_i[15]}] getBPins] 0]
set lower [lindex [[$block findBTerm {ref_i[14]}] getBPins] 0]
set upper_box [lindex [$upper getBoxes] 0]
set lower_box [lindex [$lower getBoxes] 0]
set shift [expr {[$lower_box yMin] - [$upper_box yMin]}]
foreach {pin offset} [list $upper $shift $lower [expr {-$shift}]] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set rect [list [$box xMin] [expr {[$box yMin] + $offset}] [$box xMax] [expr {[$box yMax] + $offset}]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer {*}$rect
}

write_def $env(CASE_DEF)
