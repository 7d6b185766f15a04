Release 2.4: three abort faults mended, a new layout
====================================================

Release 2.4 is a new layout of release 2.3's function, with ECO 2's change
folded into the RTL and three faults of an abort mended. It keeps release
2.2's floorplan, pins and flow, and its targets were written before its
first run (specification, Layout targets). Run 148 laid out the mended RTL
as the flow then synthesized it, and missed the cell bar. Run 149 is the
same layout from synthesis at high effort, and run 150 the release run from
a clean checkout.

The faults and their cases
--------------------------

Each case went into the testbench first (commit 826f35c) and failed on
release 2.3's RTL, folded into ``rtl/`` at commit 1a684e5. Sign-off's bench
then passed 14 of 16 items::

    FAIL  bench        14 of 16 items passed, 24 s
            fail run/test=bins,seed=9: BENCH FAIL at 199559.840 ns (bins): 3 of 3 watched bins changed after STATUS read idle and aborted, abort at capture end 0, ...
            fail run/test=hold_coefficients,seed=12: %Error: dpd_boundary.sv:811: Assertion failed in dpd_adapt_tb.dut.u_boundary.g_source[0]: lane 0: v_1 taken before it was formed

The ``bins`` run gave ten failures, among them::

    clear bins after an abort at capture end 0: 64 of 64 bins not zero, bin 0 is 00001e0000001004
    bins count 447 pairs after a block that followed an abort at capture end 0, expected 256
    abort 9 slots after clear bins: 1 of 64 bins not zero, bin 30 is 5a5aa5a5c1ea001e
    abort 19 slots after the first start after a core reset: 1 of 64 bins not zero, bin 63 is 5a5aa5a5c1ea003f

and the unit runs failed as well::

    datapath LANES=3 abort +stalls=1 +disrupt=1: FAIL with exit 0 in 1.2 s
        BENCH FAIL: start, 0 halted cycles, abort in the next running cycle: capture_start while abort_seen is high or after it rose
        BENCH FAIL: capture done, 0 halted cycles, abort in the next running cycle: binning_start while abort_seen is high or after it rose
    binning vectors 1: FAIL with exit 1 in 0.2 s
        ERROR: tests/unit/dpd_binning_tb.sv:384: abort in cycle 0 of the clear: bin 0 is 5a5aa5a5c1ea0000, expected 0

An abort in the last cycle of capture. Capture and binning take the
register file's abort pulse directly, a cycle before the sequencer's
``abort_seen``. A start that the sequencer registered toward them in the
abort's cycle (``binning_start`` as capture ends, ``capture_start`` after
a start) left one cycle later, after the unit had seen the abort, so
binning ran its 256 pairs behind an idle sequencer. The sequencer now
drops both pulses while ``abort_seen`` is high. The ports reach the
``binning_start`` case only. The ``capture_start`` case needs an abort in
the running cycle after a start, which two ring writes cannot give, so the
datapath unit testbench drives it. The sequencer's other pulse toward
binning, ``block_start``, which starts the clear of a block after a core
reset, is left as it is: the sequencer does enter capture in that case
before the abort returns it to idle, and that clear runs to its end as the
specification's Binning section says.

An abort while the bins clear. The clear runs to its end through an abort,
but the bin memory's access registers took the abort first, so the word
that the clear would have written in the abort's cycle kept its old value,
and an abort in the clear's first cycle also left the write data at the
last sum. The clear's write now goes out in an abort's cycle, with zero
data. The ports reach the clear from its 27th cycle on (two ring writes
are nine ring cycles apart at least), so the binning unit testbench aborts
it in its first, 32nd and last cycle.

The source assertions after an abort. The boundary cell's assertions keep
an update parity per table entry. An abort left entries written by the
early jobs of an update that never started, and in the cycle after the
abort the slot that the abort cut took its v for a word that is never
issued, so the assertion fired two cycles after the second of two aborted
blocks. The bookkeeping now starts afresh at each prologue, and the v of
the slot that an abort cuts is not checked (the sequencer's ``aborted``
pulse, a new input of the boundary cell read by the assertions alone, so
synthesis leaves no cell for it). With the prologue's early columns taken
out of the sequencer's schedule in a copy of the RTL, the mended
assertions still fire (``p_0``, ``p_3`` and ``v_0`` at LANES = 2, datapath
unit testbench).

After the fixes (commit 984bfeb) sign-off's bench passed 16 of 16 items
and every unit run passed. The whole bench took 31 s.

Run 148: the mended RTL as synthesis then kept it
-------------------------------------------------

``make gds views`` in the working tree of commit 984bfeb kept the best of
four synthesis builds at 81,781 cells, over the bar of 81,700. The layout
closed at the flow's +0.535 ns setup and +0.075 ns hold, and sign-off's
slack check (``--only slack,electrical``) gave +0.297 and +0.060 ns. Each
seed, built alone at medium effort, and two other builds gave:

=========================== ======== ============ ============================
build                       cells    area um2     sign-off setup, hold (ns)
=========================== ======== ============ ============================
medium, seed 0 (kept)       81,781   1,539,054    +0.297, +0.060 (run 148)
medium, seed 1              81,904   1,540,140    not laid out
medium, seed 2              82,121   1,540,963    not laid out
medium, seed 3              81,965   1,540,861    not laid out
medium, goal area, 4 seeds  81,792   1,537,495    not laid out
high effort                 80,758   1,528,700    +0.038, +0.015 (run 149)
=========================== ======== ============ ============================

The single builds ran the synthesis script with ``-tries 1`` and each seed
in place of ``-tries 4``, outside the repository's files. Release 2.3's
kept build was 81,574 cells, so the change of text moved every seed's
count, as the specification's Size section says it can. The high build
rates 0.7% better than the medium build that it also makes, and synthesis
now runs at high effort (commit d497479).

Run 149: synthesis at high effort
---------------------------------

A clean clone of commit 984bfeb with only the synthesis script at high
effort, and then the working tree of commit d497479, built the same final
layout byte for byte. The flow closed at +0.261 ns setup and +0.036 ns
hold, sign-off's slack check gave +0.038 ns setup at the slow corner and
+0.015 ns hold at the fast corner, and the placed netlist was proved equal
to the RTL. Global routing left 26 gcell edges over their capacity where
detailed routing starts (13 in run 148). The worst setup path runs in the
register file from ``state_q[0]`` through the read decode to
``response_data[9]``, in which a ``sg13g2_nand3_1`` and a
``sg13g2_a221oi_1`` take 1.15 and 1.00 ns to drive single loads over long
wires (56 and 44 fF)::

    Startpoint: u_registers.state_q[0]$_DFFE_PP0P_
    Endpoint: u_registers.response_data[9]$_DFF_P_
    Path Group: core_clk
                                        8.6602   data required time
                                       -8.6218   data arrival time
                                        0.0384   slack (MET)

Its views were released at commit d9c5ca2.

Run 150: the release run
------------------------

A clean clone of commit d9c5ca2, with ``build/`` linked to an empty
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` and then ``signoff run
signoff/dpd_adapt.toml --release``. ``make signoff`` took 54 minutes and
exited 0, and its final layout equals run 149's. The sign-off passed::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        16 of 16 items passed, 50 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  slack        39 of 39 items passed, 242 s
    PASS  mutants      2 of 2 items passed, 466 s
    PASS  gatesim      24 of 24 items passed, 479 s
    PASS  power        4 of 4 items passed, 522 s
    PASS  ir           2 of 2 items passed, 737 s
    PASS  rtl          7 of 7 items passed, 752 s
    PASS  lvs          12 of 12 items passed, 794 s
    PASS  drc          3 of 3 items passed, 2414 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_update_cycles=198 synth_cells=80753 die_area_um2=3.3866e+06 core_area_um2=3.3057e+06
    cell_area_um2=1.5782e+06 wire_length_um=6.2131e+06 power_mw=78.026 period_ns=7.14 setup_slack_ns=0.038409
    hold_slack_ns=0.015408 ...
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, levels, faults, record

The release bars then passed in the same clone, in 13 minutes, with every
check run again::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  drc          3 of 3 items passed, 775 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt: 31 passed; not applicable: frozen, levels, faults

``runs/signoff.csv`` holds run 150's figures under ``dpd_adapt``, written
by ``--record``. The sign-off command's own clock figures are a skew of
0.389 ns and a latency of 2.11 ns, and the static drop is 4.05 mV (0.34%)
on VDD and 3.86 mV (0.32%) on VSS.

The rtl check notes, as in earlier releases, that 1,146 of its 36,032
compare points rest on 20,000 random cycles rather than a proof. The own
checks' summary followed::

    check-spans                    failed, listed: the largest span of an accumulator clock gate's registers is 845 um ...
    check-route-overflow           failed, listed: 185 gcell edges over their adjusted capacity where detailed routing ...
    own checks: 31 passed, 2 failed and listed, 0 failed (logs in build/own_checks): PASS

The summary quotes the rows of ``signoff/pending`` as they stood at commit
d9c5ca2, which gave release 2.2's figures; the rows now give run 150's.
The span check measured 791 um for the accumulator gates (median 700 um)
and 897 um for the table gates (median 783 um), and global routing left 26
gcell edges over their capacity between the lane tiles, from x = 698 to
1,015 um, each over by one or two tracks. Every other own check passed:
floorplan and scan, the clock tree at 2.266 ns insertion and 0.531 ns skew,
the four-state runs of the RTL and of the routed netlist, the scan shift
simulation of all nine chains, equivalence of the placed netlist, layer
density, the unit testbenches, lane placement at 764 um, the spare cells
(77 clusters, 200 um from any register to a spare flop and 208 um from
any cell to a spare logic cell), drop-in, the power breakdown, the
held-register report, ``scan_en`` timing (setup +18.165 ns at the slow
corner, hold +0.353 ns at the fast corner, 12,142 scan-enable pins) and
the ECO stage's refusal of a missing spare type, each with its self-test,
and the self-test of the summary. No antenna diode was needed.

Release 2.3 against release 2.4
-------------------------------

======================================== ================ ================
figure                                   release 2.3      release 2.4
======================================== ================ ================
synthesized cells (sign-off's count)     81,569           80,753
cell area                                1,586,945 um2    1,578,174 um2
setup slack, slow corner                 +0.361 ns        +0.038 ns
hold slack, fast corner                  +0.051 ns        +0.015 ns
shift mode, worst setup (slow)           +14.123 ns       +13.732 ns
insertion delay, skew (own check)        2.485, 0.507 ns  2.266, 0.531 ns
power on the workload                    78.519 mW        78.026 mW
static drop, VDD and VSS                 0.30%, 0.28%     0.34%, 0.32%
route overflow where detailed routing    0 (ECO's route), 26 edges
starts                                   185 (2.2's)
largest span, accumulator and table      845, 816 um      791, 897 um
gates
======================================== ================ ================

Not checked: the new top-level cases run at LANES = 2 only, as sign-off's
bench does, while the datapath unit case runs at LANES = 1, 2 and 3; an
abort in the running cycle after a start and in the clear's first 26 cycles
is driven in the unit testbenches only, and the bench's aim at the last
cycle of capture is calibrated on this RTL (its sweep of seven cycles and
its check that the sweep brackets the last observation word would show a
shift of up to three cycles, but would not follow it).
