# ECO 2 change list: STATUS[13], coefficients_held, made from spare cells of the ECO reserve. Objects are
# found by register name and by the structure around them, which is checked on the way.

# registers of the release that the change reads
set copy [eco_register u_registers.block_holds_coefficients_q]
set response [eco_register u_registers.response_data\[13\]]
set write_flag [eco_register u_registers.write_q]
eco_expect $response sg13g2_sdfrbpq_* "response_data\[13\]"
foreach bit {1 2} {
    set state($bit) [eco_free_copy [eco_pin_net [eco_register u_registers.state_q\[$bit\]] Q]]
}
# state_q[0] drives eight pins already, so its inverted copy is read
set state0_n [eco_inverted_copy [eco_pin_net [eco_register u_registers.state_q\[0\]] Q]]
for {set bit 0} {$bit < 12} {incr bit} {
    set addr($bit) [eco_free_copy [eco_pin_net [eco_register u_registers.addr_q\[$bit\]] Q]]
}
set write_net [eco_free_copy [eco_pin_net $write_flag Q]]
set copy_net [eco_free_copy [eco_pin_net $copy Q]]

# BLOCKS counts on the clock of the count gate and its copies, which share one enable:
# the new register takes the same enable on a spare clock gate
set count_gate [eco_instance u_registers.u_count_gate.u_cell]
eco_expect $count_gate sg13g2_slgcp_1 "the BLOCKS clock gate"
set count_enable [eco_pin_net $count_gate GATE]
eco_room $count_enable "the BLOCKS enable"
set blocks_clock [eco_source [eco_pin_net [eco_register u_registers.blocks_q\[0\]] CLK]]
eco_expect $blocks_clock sg13g2_slgcp_1 "the clock gate of blocks_q\[0\]"
if {[eco_pin_net $blocks_clock GATE] ne $count_enable} {
    error "eco: blocks_q\[0\] is clocked by a gate that does not share the BLOCKS enable"
}

# the register and its clock gate, clocked from the core_clk tree, reset with the core and scanned
set held_clock [eco_net coefficients_held_clock]
set held_q [eco_net coefficients_held_q]
set gate [eco_spare sg13g2_slgcp_1 coefficients_held_gate $count_gate [list GATE $count_enable GCLK $held_clock]]
eco_connect $gate CLK [eco_clock_net $gate]
eco_connect $gate SCE [eco_shared_net $gate SCE u_registers.*]
set held [eco_spare sg13g2_sdfrbpq_1 coefficients_held $count_gate [list D $copy_net CLK $held_clock Q $held_q]]
eco_connect $held RESET_B [eco_shared_net $held RESET_B {u_registers.*PP0*}]
eco_connect $held SCE [eco_shared_net $held SCE u_registers.*]
eco_scan_nearest $held

# read-back: response_data[13] takes coefficients_held_q in a register read of address 0x003 in the DECODE
# state, where release 2.2's next value of the bit is 0; the other cases keep their old next value.
# The address and direction registers stand in two groups, one at the ring pins and one beside the
# response, so each group is decoded where it stands and one wire joins them.
set south_zeros [eco_net read_south_zeros]
set south_ones_n [eco_net read_south_ones_n]
set south [eco_net read_south]
eco_spare sg13g2_nor3_1 read_south_zeros $write_flag [list A $addr(3) B $addr(7) C $addr(8) Y $south_zeros]
eco_spare sg13g2_nand3_1 read_south_ones $write_flag [list A $addr(0) B $addr(1) C $south_zeros Y $south_ones_n]
eco_spare sg13g2_nor2_1 read_south $write_flag [list A $south_ones_n B $write_net Y $south]

set north_a [eco_net read_north_a]
set north_b [eco_net read_north_b]
set north_c [eco_net read_north_c]
set north_n [eco_net read_north_n]
set decode [eco_net read_decode]
set select_n [eco_net read_status13_n]
set response_next [eco_net response_data13_next]
eco_spare sg13g2_nor3_1 read_north_a [eco_register u_registers.addr_q\[2\]] [list A $addr(2) B $addr(4) C $addr(5) Y $north_a]
eco_spare sg13g2_nor3_1 read_north_b [eco_register u_registers.addr_q\[9\]] [list A $addr(6) B $addr(9) C $addr(10) Y $north_b]
eco_spare sg13g2_nor3_1 read_north_c [eco_register u_registers.state_q\[1\]] [list A $addr(11) B $state(1) C $state(2) Y $north_c]
eco_spare sg13g2_nand3_1 read_north $response [list A $north_a B $north_b C $north_c Y $north_n]
eco_spare sg13g2_nor2_1 read_decode $response [list A $north_n B $state0_n Y $decode]
eco_spare sg13g2_nand2_1 read_select $response [list A $decode B $south Y $select_n]
set response_old [eco_pin_net $response D]
eco_spare sg13g2_mux2_1 response_data13_load $response [list A0 $held_q A1 $response_old S $select_n X $response_next]
eco_connect $response D $response_next
