Release 2.1
===========

Release 2.1 is the layout of run 55 (record *Release 2.1: trials on the
power goal*): release 2.0's floorplan and pins, with the held registers
gated in the RTL. Run 50 was its first release run, which failed sign-off's
RTL check (same record); this record is of the release run that followed.

Run 56: the release run
-----------------------

A fresh clone of commit 661fbdd, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record`` from 02:27 UTC and then
``signoff run signoff/dpd_adapt.toml --release``. ``make signoff`` took 51 minutes, 42 of them in DRC. The sign-off passed::

    PASS  slack        39 of 39 items passed, 182 s
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed, 410 s
    PASS  ir           2 of 2 items passed, 592 s
    PASS  lvs          12 of 12 items passed, 693 s
    PASS  drc          3 of 3 items passed, 2511 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_update_cycles=198 synth_cells=81679 die_area_um2=3.3866e+06 core_area_um2=3.3057e+06
    cell_area_um2=1.5672e+06 wire_length_um=6.1727e+06 power_mw=81.773 period_ns=7.14 setup_slack_ns=0.41714
    hold_slack_ns=0.044156 ...
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed but one: floorplan and scan with its self-test (the
new grown-die case refused), the clock tree at 2.337 ns insertion and
0.473 ns skew with its self-test, the four-state runs of the RTL and of the
routed netlist with ``scan_out`` at 0 and their self-test, the scan shift
simulation of all nine chains and its self-test, equivalence of the placed
netlist and its self-test, layer density and its self-test, the unit
testbenches and their self-test, lane placement at 768 um with its
self-test, drop-in with its self-test, the power breakdown and the
held-register report with their self-tests. The span check failed, as
``signoff/pending`` lists::

    lane accumulators        72      665.8    776.1  g_lane[1]...g_column[13].u_imaginary_gate.u_cell (30 registers)
    boundary tables          55      715.2   1000.1  u_boundary.g_entry[13].g_column.u_gain_gate.u_cell (48 registers)
    clock gate spans: FAIL (127 gates)

so ``make signoff`` exits with an error although the sign-off passed.

The release bars then passed in the same clone, in 13 minutes::

    PASS  drc          3 of 3 items passed, 780 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt: 31 passed; not applicable: frozen, levels, faults

``runs/signoff.csv`` holds run 56's figures under ``dpd_adapt``, written by
``--record``.

Figures against release 2.0 (run 25) and release 1.1 (run 13):

=================================== ============ ============ ============
figure                              2.1 (56)     2.0 (25)     1.1 (13)
=================================== ============ ============ ============
setup slack, slow                   +0.417 ns    +0.251 ns    +0.279 ns
hold slack, fast                    +0.044 ns    +0.008 ns    +0.045 ns
insertion delay (own check)         2.34 ns      2.44 ns      2.18 ns
skew (own check)                    0.47 ns      0.58 ns      0.38 ns
clock_skew_ns (sign-off command)    0.463 ns     0.6005 ns    0.168 ns
static drop, VDD / VSS              0.44 / 0.41% 0.38%        0.079%
power on the workload               81.77 mW     95.75 mW     91.04 mW
synthesized cells                   81,679       86,996       86,996
lane registers from their bank      768 um       758 um       2,494 um
span, accumulator / table gates     776 / 1,000  734 / 619    n/a
overflow where routing starts       313          66           n/a
=================================== ============ ============ ============

Power by share
--------------

``make power-breakdown`` on run 56 against run 25, in mW:

========================= ======== ======== ========
share                     run 25   run 56   change
========================= ======== ======== ========
clock buffers             20.086   16.228   -3.858
clock gates               1.670    2.639    +0.969
flops behind a gate       42.767   33.155   -9.612
flops on an ungated clock 3.428    1.511    -1.917
logic                     15.926   16.177   +0.251
repair buffers            5.905    6.095    +0.190
SRAMs                     5.973    5.967    -0.006
total                     95.754   81.773   -13.981
========================= ======== ======== ========

The flops lose 11.5 mW, since 2,559 registers now clock only when they
load, and the clock buffers 3.9 mW, since the trees behind the new gates
stop with them. The 73 new gates, with the gate copies rising from 579 to
815, add 1.0 mW. The
held-register report finds 405 registers with 2.24 mW of internal power
still clocked while they hold, mostly the capture port registers and the
lanes' ``stage_address``, which have no load condition of their own.

The static drop
---------------

The drop stays where release 2.0 put it, and for the same cause (record
*Release 2.0: the skew figure, the hold margin and the static drop*). The
worst VDD point, 5.26 mV at (413, 831), lies in the rows just south of lane
0's tile with 21 leaf clock buffers of the lanes' pipeline trees in one
75.6 um span, and the worst VSS point, 4.94 mV at (511, 677), in the rows
just north of lane 1's tile, again among leaf clock buffers and fanout
buffers. The gating did not touch those trees, and the tiles still keep
every cell of no group out, so the clock buffers of the lanes' pipeline
registers are packed along the tiles' inner edges. No fix was tried in
release 2.1; the drop is 15% of its limit.
