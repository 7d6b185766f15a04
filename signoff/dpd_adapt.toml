include = "signoff/dpd_adapt.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dpd_adapt.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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

[[rebuilt]]
committed = "views/dpd_adapt.lef"
built = "build/flow/views/dpd_adapt.lef"

[[rebuilt]]
committed = "views/dpd_adapt_slow.lib"
built = "build/flow/views/dpd_adapt_slow.lib"

[[rebuilt]]
committed = "views/dpd_adapt_fast.lib"
built = "build/flow/views/dpd_adapt_fast.lib"

[[rebuilt]]
committed = "views/dpd_adapt_shift_slow.lib"
built = "build/flow/views/dpd_adapt_shift_slow.lib"

[[rebuilt]]
committed = "views/dpd_adapt_shift_fast.lib"
built = "build/flow/views/dpd_adapt_shift_fast.lib"

# own targets of release 2.2, set before its first run and set again for release 2.4 before its first run
# (specification, Layout targets): power below release 2.1's 80.68 mW (run 121) plus the ECO reserve's bound
# of 0.40 mW, and no more synthesized cells than release 2.1's 81,679, or 81,700 with the fix of an abort in
# the coefficient write-out (design review, H-1)
[[goal]]
figure = "power_mw"
max = 81.07

[[goal]]
figure = "synth_cells"
max = 81700
