Release 2.1
===========

Release 2.1 is the layout of run 119 (record *Release 2.1: trials on the
power goal*, section *The overflow at its cause*): release 2.0's floorplan
and pins, the held registers gated in the RTL, and the cells that the flow
adds for a lane placed inside its tile. Its release run is run 121. The
release was first built from run 55's layout, whose release run, run 56,
is kept below; run 50 failed sign-off's RTL check and run 120 its
structure check (same record).

Run 121: the release run
------------------------

A fresh clone of commit a948a70, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` from 06:02 UTC and then
``signoff run signoff/dpd_adapt.toml --release``. ``make signoff`` took
49 minutes, 41 of them in DRC. Global routing ended with the same 3 gcell
edges over capacity as run 119, so the flow repeats at eight threads. The
sign-off passed::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  structure    6 of 6 items passed, 47 s
    PASS  slack        39 of 39 items passed, 216 s
    PASS  clocks       16 of 16 items passed, 371 s
    PASS  power        4 of 4 items passed, 437 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  lvs          12 of 12 items passed, 718 s
    PASS  drc          3 of 3 items passed, 2438 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_update_cycles=198 synth_cells=81679 die_area_um2=3.3866e+06 core_area_um2=3.3057e+06
    cell_area_um2=1.5578e+06 wire_length_um=5.985e+06 power_mw=80.683 period_ns=7.14 setup_slack_ns=0.3983
    hold_slack_ns=0.055639 ...
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, levels, faults, record

Every own check passed but two: floorplan and scan with its self-test, the
clock tree at 2.220 ns insertion and 0.482 ns skew with its self-test, the
four-state runs of the RTL and of the routed netlist with ``scan_out`` at 0
and their self-test, the scan shift simulation of all nine chains and its
self-test, equivalence of the placed netlist and its self-test, layer
density and its self-test, the unit testbenches and their self-test, lane
placement at 756 um with its self-test, drop-in with its self-test, the
power breakdown and the held-register report with their self-tests, and
the self-tests of the two checks that failed. Those are the span check and
the route overflow check, as ``signoff/pending`` lists::

    lane accumulators        72      691.4    879.0  g_lane[1]...g_column[5].u_real_gate.u_cell (30 registers)
    boundary tables          55      645.7    804.1  u_boundary.g_entry[2].u_param_gate.u_cell (48 registers)
    clock gate spans: FAIL (127 gates)
    route overflow check: FAIL, 3 gcell edges over their adjusted capacity where detailed routing starts

so ``make signoff`` exits with an error although the sign-off passed.

The release bars then passed in the same clone, in 12 minutes::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 711 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt: 31 passed; not applicable: frozen, levels, faults

Coverage is 99.16% of lines and 98.20% of branches, and the mutants check
caught 29 of 30 mutants and 19 of 20 control mutants, as in run 56, since
the RTL and the testbench are unchanged. The sign-off command's own clock
figures are a skew of 0.394 ns and a latency of 2.07 ns.

``runs/signoff.csv`` holds run 121's figures under ``dpd_adapt``, written by
``--record``.

Figures against release 2.1's first layout (run 56), release 2.0 (run 25)
and release 1.1 (run 13):

=================================== ============ ============ ============ ============
figure                              2.1 (121)    2.1 (56)     2.0 (25)     1.1 (13)
=================================== ============ ============ ============ ============
setup slack, slow                   +0.398 ns    +0.417 ns    +0.251 ns    +0.279 ns
hold slack, fast                    +0.056 ns    +0.044 ns    +0.008 ns    +0.045 ns
insertion delay (own check)         2.22 ns      2.34 ns      2.44 ns      2.18 ns
skew (own check)                    0.48 ns      0.47 ns      0.58 ns      0.38 ns
clock_skew_ns (sign-off command)    0.394 ns     0.463 ns     0.6005 ns    0.168 ns
static drop, VDD / VSS              0.37 / 0.32% 0.44 / 0.41% 0.38%        0.079%
power on the workload               80.68 mW     81.77 mW     95.75 mW     91.04 mW
synthesized cells                   81,679       81,679       86,996       86,996
lane registers from their bank      756 um       768 um       758 um       2,494 um
span, accumulator / table gates     879 / 804    776 / 1,000  734 / 619    n/a
overflow where routing starts       3            313          66           n/a
routed wire                         5.98 m       6.17 m       6.14 m       5.53 m
=================================== ============ ============ ============ ============

Power by share
--------------

``make power-breakdown`` on run 121 against run 56, in mW:

========================= ======== ======== ========
share                     run 56   run 121  change
========================= ======== ======== ========
clock buffers             16.228   16.056   -0.172
clock gates               2.639    2.645    +0.006
flops behind a gate       33.155   33.031   -0.124
flops on an ungated clock 1.511    1.491    -0.020
logic                     16.177   15.718   -0.459
repair buffers            6.095    5.773    -0.322
SRAMs                     5.967    5.969    +0.002
total                     81.773   80.683   -1.090
========================= ======== ======== ========

The lanes' added cells inside their tiles and the buffers chosen from the
places shorten the nets that crossed the tile edges: logic and repair
buffers lose 0.8 mW together, and the routed wire falls by 0.19 m. The
held-register report again finds 405 registers with 2.24 mW of internal
power still clocked while they hold.

The static drop
---------------

The worst VDD point is 4.42 mV (0.37%) at (27, 847) and the worst VSS
point 3.82 mV (0.32%) at (379, 662), both in the rows of the lane tiles
next to the band between them, against 5.26 and 4.94 mV in run 56, where
the lanes' pipeline clock buffers were packed just outside the tiles
(record of run 56 below). With those buffers inside the tiles the drop
fell by 0.8 and 1.1 mV; it is 12% of its limit. The new worst points were
not analysed further.

Run 56: the first release run
-----------------------------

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

Figures of run 56 against release 2.0 (run 25) and release 1.1 (run 13):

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

Its power by share, against run 25, in mW:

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

The drop stays where release 2.0 put it, and for the same cause (record
*Release 2.0: the skew figure, the hold margin and the static drop*). The
worst VDD point, 5.26 mV at (413, 831), lies in the rows just south of lane
0's tile with 21 leaf clock buffers of the lanes' pipeline trees in one
75.6 um span, and the worst VSS point, 4.94 mV at (511, 677), in the rows
just north of lane 1's tile, again among leaf clock buffers and fanout
buffers. The gating did not touch those trees, and the tiles still keep
every cell of no group out, so the clock buffers of the lanes' pipeline
registers are packed along the tiles' inner edges. No fix was tried on that layout; the drop
was 15% of its limit.
