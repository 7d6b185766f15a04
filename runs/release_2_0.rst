Release 2.0
===========

Run 24: the first release run
-----------------------------

A fresh clone of commit 915f0d9, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record`` from 19:54 UTC and then
``signoff run signoff/dpd_adapt.toml --release``. The sign-off ended in 50
minutes::

    OPEN  goals        3 of 4 items passed, 0 s
            fail power_mw: 95.754 (at most 91.03) [open: ...]
    figures: bench_update_cycles=198 synth_cells=86996 die_area_um2=3.3866e+06 core_area_um2=3.3057e+06
    cell_area_um2=1.5844e+06 wire_length_um=6.1373e+06 power_mw=95.754 period_ns=7.14 setup_slack_ns=0.25136
    hold_slack_ns=0.007502 ...
    SIGNOFF OPEN dpd_adapt (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

Every own check passed but the ring node's unit testbench, which failed on
all eight seeds::

    ERROR: tests/unit/dpd_ring_node_tb.sv:353: control read: response 100 data 00000003, expected 100 data 00000001

The unit testbench still expected CONTROL[1] to read 0, as in release 1.0,
while the RTL now holds ``hold_coefficients`` there. The testbench was
brought to the interface specification's register map (commit a11b33c).
Since the unit testbenches are also part of CI, CI would have failed on
every commit from the fold of ECO 1 (2a07c5c) to a11b33c. The release bars
(``--release``) failed on the open power goal alone (30 checks passed).

Run 25: the release run
-----------------------

A fresh clone of commit a11b33c ran the same two commands from 20:57 UTC.
``make signoff`` took 54 minutes. The sign-off gave the same figures as
run 24, its layout being rebuilt from the same flow::

    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed, 2562 s
    PASS  lvs          12 of 12 items passed
    OPEN  goals        3 of 4 items passed
            fail power_mw: 95.754 (at most 91.03) [open: ...]
    SIGNOFF OPEN dpd_adapt (not signed off): 29 passed; open: goals; not applicable: frozen, levels, faults, record

Every own check passed (floorplan and scan with its self-test, clock tree
at 2.441 ns insertion and 0.583 ns skew with its self-test, the four-state
runs of the RTL and of the routed netlist with ``scan_out`` at 0 and their
self-test, the scan shift simulation of all nine chains, equivalence of the
placed netlist and its self-test, layer density and its self-test, the
unit testbenches and their self-test, lane placement at 758 um with its
self-test, drop-in with its self-test) but one self-test::

    chain 3: 0 scan inputs follow net \u_boundary.p_first[5] after 1430 flops
    make[1]: *** [tools/scan.mk:32: scan-sim-selftest] Error 1

The self-test's fault injector traced each chain to its ``scan_out`` port
through buffers only, and stopped at the AND gate with ``test_mode`` that
the scan stitching now puts at each chain's end; the scan shift simulation
itself passed through the gate. The injector follows that gate since commit
4e41a67, and ``make scan-sim-selftest`` at that commit, on run 25's layout
in the same clone, refused both faulty copies::

    skip-scan: refused as expected (chain 3 core_clk: 1430 flops, 1446 bits checked, 737 mismatches, 0 unknown)
    open-scan: refused as expected (chain 8 ring_clk: 200 flops, 2676 bits checked, 0 mismatches, 2676 unknown)

No whole run was made at commit 4e41a67. ``signoff run --release`` failed
on the open power goal alone (30 checks passed), so release 2.0 is not
signed off and release 1.1 stays the signed-off release. ``--record``
wrote release 2.0's figures to ``signoff.csv``, whose ``dpd_adapt_eco1``
rows keep release 1.1's.

================================ ============ ============
figure                           release 1.1  release 2.0
================================ ============ ============
setup slack, slow (sign-off)     +0.279 ns    +0.251 ns
hold slack, fast (sign-off)      +0.045 ns    +0.008 ns
insertion delay, skew (own)      2.18, 0.38   2.44, 0.58
lane registers from bank, max    2,494 um     758 um
power, workload                  91.04 mW     95.75 mW
placed cell area                 1.554 mm2    1.584 mm2
routed wire                      5.53 m       6.14 m
static IR drop                   0.079%       0.38%
synthesized cells                86,996       86,996
================================ ============ ============

Not checked here: the timing models at the top (they were compared with
the committed views by sign-off's ``rebuilt`` only), glitches, the SRAMs'
insides and metal fill, as in release 1.1.
