lassign $argv netlist reports sdc
set rtl_files [lrange $argv 3 end]

set_thread_count 8

# libraries, slow corner
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# the SRAM kit's own Liberty, whose A_DOUT load limit the platform's copies misstate
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_lef $sram_kit/lef/$macro.lef
    read_liberty $sram_kit/lib/${macro}_slow_1p08V_125C.lib
}

# scan flops are put in by the layout, so synthesis must not use them as multiplexers
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}

# registers pair by name with the RTL for the sign-off comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

read_rtl -top dpd_adapt {*}$rtl_files
link_design dpd_adapt
read_sdc -read_dir /opt/signoff $sdc

# clock gates stay as instantiated, also those that are always enabled
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# the inner stages only guide the equivalence check, and the netlist is the same with or without them
# high effort also builds at medium effort and keeps the better by period and area. Four medium builds of
# release 2.4's RTL, from seeds 0 to 3, left 81,781 to 82,121 cells and the high build 80,758 (specification, Size)
synthesize -effort high -tries 1 -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record $reports/registers.tsv
write_netlist $netlist
