Release 2.2
===========

Release 2.2 is the layout of run 136 (record *Release 2.2 trials*, section
*The fixed RTL*) with one antenna diode added in the final stage: release
2.1's floorplan and pins, the fix of H-1, the ECO reserve, and trees
without copies of the array gates. Its release run is run 138. Run 137,
the first release run, failed sign-off's antenna check.

Run 137: antenna check failed
-----------------------------

A fresh clone of commit 67b3b45 ran ``make signoff SIGNOFF_FLAGS=--record``
from 08:37 UTC. Every sign-off check passed but one::

    FAIL  antenna      0 of 1 items passed, 80 s
            fail nets: 1 nets break an antenna rule: net15807 on Metal4 at
            g_lane[0].u_lane.u_bank.u_macro/A_ADDR[3] (ratio 285.25, at most 200.00)
    PASS  lvs          12 of 12 items passed, 809 s
    PASS  drc          3 of 3 items passed, 2728 s
    SIGNOFF FAIL dpd_adapt (not signed off): 29 passed; failed: antenna

The route stage's own check had found no violation on that layout. Read by
the router, the net's cumulative ratio at Metal4 is 170.72, with no Metal2
part, while OpenROAD's check, which sign-off runs, counts 135.45 on Metal2
and reads 285.25 against 200. The route stage now lists the pins that OpenROAD's check finds over
their ratio (``scripts/antenna_pins.tcl``), the final stage puts a diode
beside each and routes its net again (``flow/antenna_diodes.tcl``), and
make fails if OpenROAD's check still finds one on the final layout. On run
136's layout it listed this one pin, and the final layout had none, with
setup and hold unchanged at the flow's +0.590 and +0.069 ns (commit
5d1fc3f). The views moved by at most 10 fs and were released again
(commit 77093a2).

Run 137's own checks, run after the failed sign-off, all passed but the two
listed ones, and its DRC and LVS were clean with the spare cells present.
The same run showed CI's flow check failing on the 231 spare flops' tied
clock pins, which the check now accepts and no other clockless register
(commit 15102aa).

Run 138: the release run
------------------------

A fresh clone of commit 77093a2, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` from 08:57 UTC and
then ``signoff run signoff/dpd_adapt.toml --release``. ``make signoff``
took 56 minutes, 44 of them in DRC, and exited 0. Its final DEF equals
the one built in the working tree from the same commit, so the flow
repeats at eight threads. The sign-off passed::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  antenna      1 of 1 items passed, 101 s
    PASS  equiv        6 of 6 items passed, 172 s
    PASS  slack        39 of 39 items passed, 216 s
    PASS  clocks       16 of 16 items passed, 377 s
    PASS  gatesim      24 of 24 items passed, 414 s
    PASS  power        4 of 4 items passed, 525 s
    PASS  rtl          7 of 7 items passed, 684 s
    PASS  ir           2 of 2 items passed, 739 s
    PASS  lvs          12 of 12 items passed, 848 s
    PASS  drc          3 of 3 items passed, 2651 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_update_cycles=198 synth_cells=81603 die_area_um2=3.3866e+06 core_area_um2=3.3057e+06
    cell_area_um2=1.5869e+06 wire_length_um=6.3572e+06 power_mw=78.513 period_ns=7.14 setup_slack_ns=0.33692
    hold_slack_ns=0.051373 ...
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, levels, faults, record

The summary's self-test, part of the same run, shows it failing on a
failure that no row lists and on a listed check that crashed::

    check-route-overflow           FAILED: route overflow check: FAIL, 3 gcell edges over their adjusted capacity
    own checks: 0 passed, 1 failed and listed, 1 failed (logs in 1): FAIL
    check-spans                    FAILED, listed but could not run: crashed with KeyError: 'GCLK'
    own checks self-test: PASS, 13 cases

The own checks' summary of the release run followed::

    check-spans                    failed, listed: the largest span of an accumulator clock gate's registers is 845 um ...
    check-route-overflow           failed, listed: 185 gcell edges over their adjusted capacity where detailed routing ...
    check-spares                   passed
    own checks: 28 passed, 2 failed and listed, 0 failed (logs in build/own_checks): PASS

Every other own check passed: floorplan and scan, the clock tree at
2.484 ns insertion and 0.507 ns skew, the four-state runs of the RTL and
of the routed netlist, the scan shift simulation of all nine chains,
equivalence of the placed netlist, layer density, the unit testbenches,
lane placement at 752 um, the spare cells (77 clusters, 1,540 spare cells,
1.63% of the placed cells, 197 um from any register to a spare flop and
208 um from any cell to a spare logic cell), drop-in, the power breakdown
and the held-register report, each with its self-test, and the self-test
of the summary.

The release bars then passed in the same clone, in 14 minutes::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 813 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt: 31 passed; not applicable: frozen, levels, faults

``runs/signoff.csv`` holds run 138's figures under ``dpd_adapt``, written
by ``--record``. Coverage is 99.16% of lines and 98.20% of branches, and
the mutants check caught 29 of 30 mutants and 19 of 20 control mutants.
The sign-off command's own clock figures are a skew of 0.453 ns and a
latency of 2.25 ns, and the static drop is 3.65 mV (0.30%) on VDD and
3.37 mV (0.28%) on VSS.

Release 2.2 against release 2.1
-------------------------------

========================= ======== ======== ========
share, mW                 run 121  run 138  change
========================= ======== ======== ========
clock buffers             16.056   14.690   -1.366
clock gates               2.645    1.445    -1.200
flops behind a gate       33.031   33.306   +0.275
flops on an ungated clock 1.491    1.492    +0.001
logic                     15.718   15.773   +0.055
repair buffers            5.773    5.838    +0.065
SRAMs                     5.969    5.968    -0.001
total                     80.683   78.513   -2.170
========================= ======== ======== ========

The trees without copies of the array gates take 2.6 mW from the clock
buffers and gates, and the rest moves by less than 0.3 mW. The
held-register report finds 405 registers with 2.25 mW of internal power
clocked while they hold, as in release 2.1.

============================== ============ ============
figure                         run 121      run 138
============================== ============ ============
setup / hold (fast)            +0.398 /     +0.337 /
                               +0.056 ns    +0.051 ns
own clock check                2.220 /      2.484 /
(insertion / skew)             0.482 ns     0.507 ns
sign-off clock skew / latency  0.394 /      0.453 /
                               2.07 ns      2.25 ns
static drop VDD / VSS          0.37 / 0.32% 0.30 / 0.28%
cell area                      1,557,830    1,586,945
                               um2          um2
routed wire                    5.985 m      6.357 m
global-route overflow          3 edges      185 edges
spans, accumulator / table     879 / 804 um 845 / 816 um
synthesized cells              81,679       81,603
============================== ============ ============

The cell area grows by 29,115 um2, of which the spare cells and their ties
take 34,650 um2 while the trees lose buffers and gates. The routed wire
grows by 0.37 m.

Not run or not checked: the whole sign-off on the trials; a layout that
meets the span or overflow targets; a metal-only change that uses the
spares, which is the next job's.
