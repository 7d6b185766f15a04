ECO 1: hold_coefficients and scan_out held low (release 1.1)
=============================================================

ECO 1 adds CONTROL[1], ``hold_coefficients``, and holds ``scan_out`` at 0
outside test mode, on release 1.0's routed layout (``eco/eco1/`` gives the
patches and the change list). Run 11 is the first whole sign-off of the
ECO's layout, in the working tree of commit b6ae5e7 with the ECO built by
``make eco-gds eco-views``. Run 13 is the release run of release 1.1
(``release_1_1.rst``).

The patch's synthesized difference
----------------------------------

``make eco-difference`` synthesizes the patched RTL with the release's
script and compares it with release 1.0's synthesis
(``scripts/synth_diff.py``). Synthesis draws the two netlists apart in
many places on its own (87,305 and 87,001 cells; 469 register or clock-gate
inputs whose cones read another set of registers, almost all of them
products and adders restructured). The patch's share is what reads a new
register::

    registers added: 2
      u_registers.block_holds_coefficients_q
      u_registers.hold_coefficients_q
    registers removed: 0
    u_coef_port.u_data_gate.u_cell/GATE: 3 cells before, 3 after; reads also block_holds_coefficients_q
    u_coef_port.u_valid_gate.u_cell/GATE: 5 cells before, 5 after; reads also block_holds_coefficients_q
    u_coef_port.valid_q/D: 0 cells before, 1 after; reads also block_holds_coefficients_q
    u_registers.block_holds_coefficients_q/D: new, 2 after; reads hold_coefficients_q, start and itself
    u_registers.block_holds_coefficients_q/RESET_B: new, 2 after; the core reset
    u_registers.hold_coefficients_q/D: new, 26 after; reads addr_q[11:0], state_q, write_q, data_q[1] and itself
    u_registers.hold_coefficients_q/RESET_B: new, 2 after; the core reset
    u_registers.response_data[1]/D: 107 cells before, 115 after; reads also hold_coefficients_q
    cells in those cones: 41 more after than before

The ECO's targets
-----------------

Set in ``signoff/dpd_adapt_eco1.toml`` before the ECO stage first ran, and
not changed since:

============== ===== ==================================================================
figure         bound derivation
============== ===== ==================================================================
cells_moved    0     the change request: no start cell moves
cells_removed  0     the change request: no start cell is removed
cells_added    70    the synthesized difference, counted in full (2 registers and the
                     41 cells of their cones, 43), 9 AND gates for the scan outputs,
                     and 18 buffers that repair might need on the ECO's nets
nets_rerouted  300   60 nets that the change list creates or rewires, and four
                     neighbours of each that the router might move around them
============== ===== ==================================================================

The change list reuses the logic that release 1.0 already has where it can
(the CONTROL write enable that drives halt's load, the registers' outputs),
so it needs 13 logic cells where synthesis spent 41.

What the ECO stage did
----------------------

``make eco`` took 25 s on 8 threads. It locked the 235,324 start instances,
took out the fill, placed the new cells in the free sites nearest their
anchors, repaired with every other cell and net untouchable, and routed the
touched nets again: the router's first pass found 20 violations and its
second none, and 3 antenna jumpers were added. Cells added (the picture
``runs/eco1_layout.png`` marks them)::

    u_registers.hold_coefficients_q        sg13g2_sdfrbpq_1  (1316.88, 704.97)   beside halt_q
    u_registers.block_holds_coefficients_q sg13g2_sdfrbpq_2  (1283.04, 678.51)   beside start
    eco1_hold_coefficients_load            sg13g2_mux2_1     (1321.44, 720.09)
    eco1_block_holds_coefficients_load     sg13g2_mux2_1     (1278.24, 670.95)
    eco1_weight_valid_gate                 sg13g2_nor2b_1    (221.52, 750.33)    beside u_coef_port.valid_q
    eco1_read_zeros_a to _d, eco1_read_select, eco1_read_ones, eco1_read_control1,
    eco1_response_data1_or                 8 gates           (1332 to 1349, 561 to 569) beside response_data[1]
    eco1_scan_out0_gate to eco1_scan_out8_gate
                                           9 sg13g2_and2_1   (2083 to 2222, 13 to 21) beside the scan_out buffers
    fanout328, fanout470, fanout711        sg13g2_buf_1      south edge: test_mode to the nine gates
    fanout712 to fanout715                 sg13g2_buf_1      the address and state registers' new loads

Each new flop took its clock from ``clknet_leaf_132_core_clk_trunk2``, the
nearest ``core_clk`` leaf with room under the fanout limit of 8 (6 loads
before, 8 after; 96 and 99 um away), and its reset and scan enable from a
register beside it. Both are stitched after ``u_registers.halt_q`` in chain
4, now 1,431 flops. Repair sized ``block_holds_coefficients_q`` up to
``sdfrbpq_2`` and added the seven buffers; it found no hold violation.

The change list touched 66 nets, and the buffers 7 more. Sign-off counts 78
nets rerouted: the router also moved a few neighbours at the south edge,
among them ``ring_out_addr[13]``, ``ring_out_data[0]``,
``ring_out_data[14]`` and the nets behind ``scan_in[6]`` and ``scan_in[8]``,
whose arcs in the timing models moved by up to 0.15 ns (integration notes,
Releases).

The flow's own timing (one RC set for both corners) before and after::

    start, slow corner: setup 0.474 ns, hold 0.115 ns
    start, fast corner: setup 2.746 ns, hold 0.063 ns
    after the ECO, slow corner: setup 0.474 ns, hold 0.115 ns
    after the ECO, fast corner: setup 2.746 ns, hold 0.063 ns
    through the new cells, slow corner: setup 0.92 ns
    through the new cells, fast corner: hold 0.20 ns

The worst path through the new cells runs from ``addr_q[0]`` through its new
buffer to ``response_data[27]``.

Sign-off, run 11
----------------

The sign-off command on the ECO's configuration, ``signoff run
signoff/dpd_adapt_eco1.toml --record`` (51 minutes, 3,031 s of it in
DRC)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 30 s
    PASS  structure    6 of 6 items passed, 73 s
    PASS  slack        39 of 39 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 295 s
    PASS  mutants      2 of 2 items passed, 315 s
    PASS  frozen       5 of 5 items passed, 408 s
    PASS  rtl          7 of 7 items passed, 814 s
    PASS  lvs          12 of 12 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 3031 s
    PASS  goals        6 of 6 items passed, 0 s
    figures: bench_update_cycles=198 synth_cells=86996 die_area_um2=3.3866e+06 core_area_um2=3.3057e+06
             cell_area_um2=1.5537e+06 wire_length_um=5.5303e+06 power_mw=91.039 period_ns=7.14
             setup_slack_ns=0.27882 hold_slack_ns=0.044857
    SIGNOFF PASS dpd_adapt_eco1: 31 passed; not applicable: levels, faults, record

Every other check passed too (design, size, placement, grid, antenna,
crossings, parasitics, electrical, corners, macros, clocks, exceptions,
constrained, sdc, gatesim, power, routing, ir). The items that judge the
ECO::

    frozen   ports, pins, pin_order, outline, placement: 0 changes each
    goals    cells_moved 0 (at most 0), cells_removed 0 (at most 0),
             cells_added 29 (at most 70), nets_rerouted 78 (at most 300)
             (cells_resized 0)
    equiv    11636 of 11636 registers' next states, 99 of 99 outputs (scan_out
             among them) proved equal to the patched synthesis
    rtl      10474 of 11636 registers' next states proved equal to the patched
             RTL, 99 of 99 outputs; the other 1,162, products whose proof is left
             undecided, showed no difference in 64 random runs of 20,000 cycles
    mutants  the same four survivors as release 1.0 (24, 95, 99 and 111)

Setup and hold at every corner, by the sign-off's slack check, release 1.0
(run 10) and the ECO's layout (run 11):

=========== ====== ================ ============ ============
check       mode   corner           run 10       run 11
=========== ====== ================ ============ ============
setup       func   slow             +0.2789 ns   +0.2788 ns
setup       func   typical          +2.415 ns    +2.415 ns
setup       func   fast             +2.781 ns    +2.781 ns
hold        func   slow             +0.134 ns    +0.134 ns
hold        func   typical          +0.081 ns    +0.081 ns
hold        func   fast             +0.045 ns    +0.045 ns
setup       shift  slow             +14.679 ns   +14.679 ns
setup       shift  typical          +16.796 ns   +16.796 ns
setup       shift  fast             +17.939 ns   +17.939 ns
hold        shift  slow             +0.134 ns    +0.134 ns
hold        shift  typical          +0.081 ns    +0.081 ns
hold        shift  fast             +0.045 ns    +0.045 ns
=========== ====== ================ ============ ============

The worst paths are release 1.0's at every corner: none runs through the
ECO's cells. Power on the workload rose from 91.02 to 91.04 mW, and the
static drop stayed at 0.079% on VDD and 0.078% on VSS.

Own checks on the ECO's layout (run 11's build)
------------------------------------------------

* Clock tree: ``core_clk`` 11,441 sinks (11,439 in release 1.0), insertion
  2.179 ns, skew 0.375 ns, every SRAM clocked before its read registers;
  ``ring_clk`` 200 sinks, skew 0.004 ns.
* Four-state runs of the ECO netlist with the patched bench: workload 120,284
  ``core_clk`` and 34,352 ``ring_clk`` cycles checked, 0 unknown, and
  ``scan_out`` at 0 in all 120,284 cycles; the run that resets both domains
  12,293 cycles, 0 unknown, ``scan_out`` at 0 throughout. The same workload
  on release 1.0's netlist is refused: ``scan_out`` away from 0 in 119,157
  of 120,284 cycles.
* Scan shift through all nine chains of the ECO netlist: 0 mismatches and 0
  unknown on each, chain 4 at 1,431 flops.
* Equivalence of the ECO netlist with the patched RTL, through the patched
  synthesis' stages: equivalent (exit 0).
* Density: the layers as in release 1.0 to within 0.5 points (Metal3 14.5%,
  Metal4 12.4%); still no fill.

The bench's new run ``hold_coefficients`` was shown to fail on release
1.0's RTL (``register 001 reads 00000000, expected 00000002``; 18
coefficients sent in a block started with CONTROL[1] set) and on three
faults planted by hand in scratch copies: the copy taken from the live
register, a refused start that also copies, and the bit without reset.

Not checked
-----------

* The hold bit together with an abort, a capture error or a ring-only
  reset, and STATUS halted while idle; the run checks the coefficient
  write-out's halt only at LANES = 2.
* The held weights of the chained pair are compared with the model only
  after rounding to Q2.14; the held block on the borrow samples is compared
  bit for bit on every bank word.
* Mutants are drawn by the sign-off over the whole RTL. Of run 11's 30 and
  20, one fell on the patch's lines (``weight_valid`` stuck at 1 in the
  write-out gate, caught by the capture run); the rest of the patch is
  covered only by the three planted faults above and the new run.
* As in release 1.0: glitches on clocks and resets, the inside of the
  SRAMs, and metal fill.
