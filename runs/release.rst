Release 1.0
===========

Run 10 is the release run. A fresh clone of commit cdd1782, with ``build/``
linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS=--record``
(layout to GDS and views, the whole sign-off with ``--record``, then the
project's own checks) and then ``signoff run signoff/dpd_adapt.toml
--release``. The first step started at 09:12 UTC and took 63 minutes on 15
cores: 2 for the layout and views, 52 in the sign-off command, whose DRC ran
for 52 minutes beside its other checks, and 9 for the project's own checks.
The release run took 16 minutes, because at a release of over 10,000 cells
the sign-off leaves out the kit's extra DRC rules (590 rules ran, against
862 in the first step). The layout is that of run 9: the flow repeats
exactly at its pinned thread counts, and the sign-off found the committed
views equal to the rebuilt ones.

The sign-off of the first step::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 771 s
    PASS  drc          3 of 3 items passed, 3093 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=198 synth_cells=87300 die_area_um2=3.3866e+06 core_area_um2=3.3057e+06
             cell_area_um2=1.5533e+06 wire_length_um=5.5265e+06 power_mw=91.023 period_ns=7.14
             setup_slack_ns=0.27886 hold_slack_ns=0.044857
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, levels, faults, record

The release run (``--release``)::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  drc          3 of 3 items passed, 971 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt: 31 passed; not applicable: frozen, levels, faults

Worst paths of functional mode at each corner, as the slack check gives
them::

    setup slow  +0.279 ns  u_boundary.column_q[0][3] to u_boundary.source_param[0][41]
    setup typ   +2.415 ns  obs_valid to u_capture.obs_valid_q
    setup fast  +2.781 ns  obs_valid to u_capture.obs_valid_q
    hold  slow  +0.134 ns  u_binning.memory_data_q[44] to u_bin_memory A_DIN[44]
    hold  typ   +0.081 ns  u_binning.memory_data_q[44] to u_bin_memory A_DIN[44]
    hold  fast  +0.045 ns  u_capture.obs_write_data_q[1] to u_obs_buffer A_DIN[1]

Scan shift at 40 ns has at least 14.7 ns of setup slack at every corner and
the same hold paths as functional mode.

=================================== ============ ============ ============
figure                              run 6        run 10       limit
=================================== ============ ============ ============
setup slack, slow                   +0.503 ns    +0.279 ns    0
hold slack, fast                    +0.065 ns    +0.045 ns    0
core_clk insertion (clock check)    2.096 ns     2.179 ns     2.7 ns
core_clk skew (clock check)         0.372 ns     0.375 ns     0.6 ns
IR drop, VDD and VSS                0.089, 0.079 0.079, 0.078 3%
power, workload, typical            92.2 mW      91.0 mW
registers proved by the rtl check   10,421       10,494
die area                            3,386,618    3,386,618    3,386,620
=================================== ============ ============ ============

The rtl check proved the next state of 10,494 of the 11,634 registers (run
7's layout gave 10,488), and the other 1,140, products whose proof the
prover leaves undecided, showed no difference in 64 random runs of 20,000
cycles. The project's own checks all passed: the floorplan and scan
targets, the clock tree (core_clk 11,439 sinks, insertion 2.179 ns, skew
0.375 ns, every SRAM clocked before its read registers), the four-state runs
of the RTL and of the routed netlist, the scan shift through all nine
chains, the equivalence proof, the layer density (the layers below the
kit's minimum are those of the integration notes), and the 24 unit
testbench runs. Each self-test refused its bad input.

The abstract was also read by a trial top outside the project: the block
placed in an empty 3,000 x 2,200 um die, TopMetal2 straps 6 um wide at a
60 um pitch, and a macro grid for the block with only a TopMetal1 to
TopMetal2 connection. The grid generator put 1,505 vias onto the block's
TopMetal1 pins despite the TopMetal1 obstruction.

What the run does not check: metal density (the DRC deck reads none; the
project's density target measures it), the inside of the kit's SRAMs, which
are black boxes in DRC and LVS, glitches on clocks and resets, and
``scan_out`` in functional mode, which shows unreset datapath flops.
