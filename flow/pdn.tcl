source flow/setup.tcl

read_def $build_dir/2_1_floorplan.def

# supply nets
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: cell rails on Metal1, vertical TopMetal1 straps over the whole core, whose ends are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid: the macros' supply pins run upright on Metal4, so horizontal Metal5 straps cross them
# a pitch of 10.08 um puts a VDD strap over the 18.9 um VDDARRAY! stretch of the shortest macro
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 1.8 -pitch 10.08 -offset 2.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_def $build_dir/2_2_pdn.def
