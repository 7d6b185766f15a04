# ECO 1 change list: CONTROL[1] hold_coefficients, its copy at each start, its read-back and
# the coefficient write-out gate, then scan_out held at 0 outside test mode. Objects are found by
# register and port names and by the structure around them, which is checked on the way

# registers of the release that the change reads
set halt [eco_register u_registers.halt_q]
set start [eco_register u_registers.start]
set weight_valid [eco_register u_sequencer.weight_valid]
set valid [eco_register u_coef_port.valid_q]
set response [eco_register u_registers.response_data\[1\]]
set write_flag [eco_register u_registers.write_q]
foreach bit {0 1 2} {
    set state($bit) [eco_pin_net [eco_register u_registers.state_q\[$bit\]] Q]
}
for {set bit 0} {$bit < 12} {incr bit} {
    set addr($bit) [eco_pin_net [eco_register u_registers.addr_q\[$bit\]] Q]
}
set data1 [eco_pin_net [eco_register u_registers.data_q\[1\]] Q]

# the CONTROL write enable, active low, is the select of the halt register's load:
# D = o21ai(~data_q[0], write_n, nand(write_n, halt_q))
set halt_load [[eco_driver [eco_pin_net $halt D]] getInst]
eco_expect $halt_load sg13g2_o21ai_1 "the driver of halt_q/D"
set write_n [eco_pin_net $halt_load A2]
set data_inverter [[eco_driver [eco_pin_net $halt_load A1]] getInst]
eco_expect $data_inverter sg13g2_inv_* "the driver of the halt load's A1"
if {[eco_unbuffered [eco_pin_net $data_inverter A]] ne [eco_pin_net [eco_register u_registers.data_q\[0\]] Q]} {
    error "eco: the halt load's A1 is not data_q\[0\] inverted"
}

# CONTROL[1] and its copy at each start, both reset with the core and stitched after halt_q
set hold_d [eco_net hold_coefficients_next]
set copy_d [eco_net block_holds_coefficients_next]
set hold [eco_cell sg13g2_sdfrbpq_1 u_registers.hold_coefficients_q\$_DFFE_PP0P_ $halt [list D $hold_d]]
set copy [eco_cell sg13g2_sdfrbpq_1 u_registers.block_holds_coefficients_q\$_DFFE_PP0P_ $start [list D $copy_d]]
set hold_q [eco_net u_registers.hold_coefficients_q]
set copy_q [eco_net u_registers.block_holds_coefficients_q]
eco_connect $hold Q $hold_q
eco_connect $copy Q $copy_q
eco_cell sg13g2_mux2_1 hold_coefficients_load $halt [list A0 $data1 A1 $hold_q S $write_n X $hold_d]
eco_cell sg13g2_mux2_1 block_holds_coefficients_load $start [list A0 $copy_q A1 $hold_q S [eco_pin_net $start Q] X $copy_d]
foreach flop [list $hold $copy] {
    eco_shared_net $flop CLK u_registers.* $flop clknet_leaf_*core_clk*
    eco_shared_net $flop RESET_B {u_registers.*PP0*} $flop
    eco_shared_net $flop SCE u_registers.* $flop
}
eco_scan_after $hold $halt
eco_scan_after $copy $hold

# write-out gate: the coefficient port's functional loads of weight_valid take weight_valid & ~copy
set weight_net [eco_pin_net $weight_valid Q]
set gated [eco_net weight_valid_gated]
eco_cell sg13g2_nor2b_1 weight_valid_gate $valid [list A $copy_q B_N $weight_net Y $gated]
foreach iterm [eco_loads $weight_net] {
    set name [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match "${eco_name}_*" $name]} {
        continue
    }
    if {![string match "u_coef_port.*" $name] && ![string match "_*" $name]} {
        error "eco: weight_valid feeds $name, outside the coefficient port"
    }
    eco_move_load $iterm $gated
}

# read-back: response_data[1] also takes hold_coefficients_q in a register read of address
# 0x001 in DECODE, where the release's next value of the bit is 0
set zeros_a [eco_net zeros_a]
set zeros_b [eco_net zeros_b]
set zeros_c [eco_net zeros_c]
set zeros_d [eco_net zeros_d]
set not_all [eco_net read_select_n]
set not_ones [eco_net read_ones_n]
set read_term [eco_net control1_read]
set response_next [eco_net response_data1_next]
eco_cell sg13g2_nor4_1 read_zeros_a $response [list A $addr(11) B $addr(10) C $addr(9) D $addr(8) Y $zeros_a]
eco_cell sg13g2_nor4_1 read_zeros_b $response [list A $addr(7) B $addr(6) C $addr(5) D $addr(4) Y $zeros_b]
eco_cell sg13g2_nor4_1 read_zeros_c $response [list A $addr(3) B $addr(2) C $addr(1) D [eco_pin_net $write_flag Q] Y $zeros_c]
eco_cell sg13g2_nor2_1 read_zeros_d $response [list A $state(1) B $state(2) Y $zeros_d]
eco_cell sg13g2_nand4_1 read_select $response [list A $zeros_a B $zeros_b C $zeros_c D $zeros_d Y $not_all]
eco_cell sg13g2_nand3_1 read_ones $response [list A $addr(0) B $state(0) C $hold_q Y $not_ones]
eco_cell sg13g2_nor2_1 read_control1 $response [list A $not_all B $not_ones Y $read_term]
set response_old [eco_pin_net $response D]
eco_cell sg13g2_or2_1 response_data1_or $response [list A $response_old B $read_term X $response_next]
eco_connect $response D $response_next

# scan_out held at 0 outside test mode: each chain's end goes to its port buffer through test_mode
set test_mode [eco_pin_net [eco_port_buffer test_mode] X]
for {set chain 0} {$chain < 9} {incr chain} {
    set buffer [eco_port_buffer "scan_out\[$chain\]"]
    set chain_end [eco_pin_net $buffer A]
    set held [eco_net scan_out${chain}_held]
    eco_cell sg13g2_and2_1 scan_out${chain}_gate $buffer [list A $chain_end B $test_mode X $held]
    eco_connect $buffer A $held
}
