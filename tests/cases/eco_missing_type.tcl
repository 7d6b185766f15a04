# a change list that asks for a four-input NAND, which the ECO reserve does not hold; the ECO stage must stop
# on it, naming the cell
set response [eco_register u_registers.response_data\[13\]]
set spare_test [eco_net missing_type]
eco_spare sg13g2_nand4_1 read_four_inputs $response [list Y $spare_test]
