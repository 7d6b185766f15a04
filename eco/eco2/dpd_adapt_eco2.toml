# ECO 2 on release 2.2, which makes release 2.3: the patched copy of the design and the layout that the
# metal-only ECO stage makes from release 2.2's routed layout
include = "signoff/dpd_adapt.limits.toml"
design = "$eco_src/design.json"

[vars]
eco_src = "build/eco2/src"

[files]
synth = "build/eco2/synth/dpd_adapt.v"
def = "build/eco2/flow/7_eco.def"
gds = "build/eco2/flow/7_eco.gds"

# the start is release 2.2's routed layout as its frozen scripts rebuild it. The ECO changes metal only,
# so base_layers keeps every cell, fill included, in its place. Logic and netlist are not kept, since
# the change adds a register and its read-back and rewires spare cells off their ties; the clock tree
# is not kept, since a spare clock gate joins a core_clk tree net and its register is a new sink
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "ECO 2 is a metal-only change made from the ECO reserve's spare cells: no cell is added, removed, moved or resized, and ports, pins, pin order and outline stay"

# the ECO's own targets, set before its first sign-off run from the change list (the ECO's record in
# runs/ gives the derivation) and never loosened after a run
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 45 nets that the change list creates or rewires, ties included, and four neighbours of each that the
# router may route again around the new wires
[[goal]]
figure = "nets_rerouted"
max = 225

# release 2.2's 78.51 mW on the workload (run 138) and the change's cost, bounded at 0.04 mW with the
# new clock pin switching every cycle and every other new or rewired net at half the clock rate
[[goal]]
figure = "power_mw"
max = 78.55

# release 2.2's cell bar, held by the patched RTL's synthesis
[[goal]]
figure = "synth_cells"
max = 81700

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# release 2.3's shift constraints time scan_en from its port to every scan-enable pin
[[mode]]
name = "shift"
sdc = ["$eco_src/constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into nine chains after the floorplan, so the synthesized netlist has none. scan_out is compared: outside test mode each chain output is gated with test_mode, as the RTL does"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_level", "u_ring_node.ring_ready", "u_registers.acknowledge_level", "u_registers.core_ready"]
reason = "handshake and ready levels, each taken through a two-stage sync_cell in the other clock's domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_full_addr_q", "u_ring_node.request_data", "u_registers.response_status", "u_registers.response_data"]
reason = "request and response fields are held while the handshake level crosses, and the far side copies them only after its synchronized level has arrived"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "both resets assert asynchronously and release through a two-stage reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the reset synchronizers and the tester holds both resets inactive"

[[timing.port]]
name = "core_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "core_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "ring_rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "obs_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "coef_*"
modes = ["shift"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.macro_pin]]
name = ["g_lane*.u_lane.u_bank.u_macro/A_DOUT*", "u_binning.u_bin_memory.u_macro/A_DOUT*"]
reason = "the platform's Liberty of the 256x48 and 64x64 SRAMs gives A_DOUT a max_capacitance of 6.4e-14 pF, a value in farads. The SRAM kit's own Liberty gives 0.064 pF, which the layout is repaired against"

# release 2.3's hand-off views; release 2.2's stay in views/ and are compared by its own configuration
[[rebuilt]]
committed = "views/2.3/dpd_adapt.lef"
built = "build/eco2/final/views/dpd_adapt.lef"

[[rebuilt]]
committed = "views/2.3/dpd_adapt_slow.lib"
built = "build/eco2/final/views/dpd_adapt_slow.lib"

[[rebuilt]]
committed = "views/2.3/dpd_adapt_fast.lib"
built = "build/eco2/final/views/dpd_adapt_fast.lib"

[[rebuilt]]
committed = "views/2.3/dpd_adapt_shift_slow.lib"
built = "build/eco2/final/views/dpd_adapt_shift_slow.lib"

[[rebuilt]]
committed = "views/2.3/dpd_adapt_shift_fast.lib"
built = "build/eco2/final/views/dpd_adapt_shift_fast.lib"

# mutants of the change's own logic, planted in the patched copy's RTL, which the bench must catch; the
# drawn mutants of the mutants check seldom fall on the few lines that a change adds
[[fault]]
name = "held_from_live_control"
build = "sed -i 's/coefficients_held_q <= block_holds_coefficients_q;/coefficients_held_q <= hold_coefficients_q;/' build/eco2/src/rtl/dpd_registers.sv"
fails = "bench"

[[fault]]
name = "held_reset_to_one"
build = "sed -i 's/coefficients_held_q <= 1.b0;/coefficients_held_q <= 1'\"'\"'b1;/' build/eco2/src/rtl/dpd_registers.sv"
fails = "bench"

[[fault]]
name = "held_not_read"
build = "sed -i 's/{18.d0, coefficients_held_q, halted,/{19'\"'\"'d0, halted,/' build/eco2/src/rtl/dpd_registers.sv"
fails = "bench"
