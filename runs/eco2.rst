ECO 2: STATUS[13] from spare cells, scan_en timed (release 2.3)
================================================================

ECO 2 adds STATUS[13], ``coefficients_held``, to release 2.2 in the metal
layers alone, from spare cells of the ECO reserve, and times ``scan_en`` in
the shift mode (``eco/eco2/`` gives the patches and the change list). Run 139
is the ECO's first sign-off, in the working tree of commit 721ae34 with the
ECO built by ``make eco-gds eco-views``, with every check but DRC. Run 140,
the first release run from a clean checkout of commit f47f978, was stopped
during release 2.2's DRC once the project's own proof of the ECO's netlist
was seen to end without an answer, which that commit did not list (Tests,
below). Run 141 is the first release run of release 2.3 from a clean
checkout of commit 5c108cc (``make signoff SIGNOFF_FLAGS=--record``, then
``signoff run signoff/dpd_adapt_eco2.toml --release``), and run 142 the
same from commit af7ed81, the release run that release 2.3 is released
from. The ECO's layout in runs 140 and 141 is byte for byte run 139's; run
142's views are byte for byte the released ones, and every figure that it
recorded equals run 141's.

Order of the work
-----------------

The interface rows of STATUS[13] and the specification's targets came
first (commit bd497df). The testbench's ``held_status`` run was written
from the interface rows alone and failed on release 2.2's RTL before the
RTL patch was applied to it (commit 6e0548f)::

    FAIL  bench        15 of 16 items passed, 33 s
            fail run/test=hold_coefficients,seed=12: BENCH FAIL at 372754.880 ns (hold_coefficients): status 00000010 after a held block, expected 2010, ...
    BENCH FAIL at 767535.330 ns (held_status): held block after its halt: status 00000050, coefficients_held should be 1 with done
    BENCH FAIL at 768285.330 ns (held_status): clear status after a held block: status 00000000, expected 00002000 under mask ffffffff
    BENCH FAIL at 770835.330 ns (held_status): block without the bit aborted in phase 1: status 00000300, expected 00002300 under mask ffffffff

Two steps did not keep the asked order. The RTL patch was written while
the test was being written, though it was applied to the test's copy only
after the failure above, and it was committed after the test (57e57ce). The
ECO stage ran three times in the working tree before the goals were
written into the ECO's configuration: two runs stopped on the change
list's structure checks (``state_q[0]`` already drives eight pins; the
clock of ``blocks_q[0]`` reaches it through a tree buffer), and the third
completed with 45 nets touched. The goals were then written, before any
sign-off run of the ECO's layout, and the bar on rerouted nets follows
ECO 1's rule from the change list's count, not from a run's figure.

The change list and its derivation
----------------------------------

The patched RTL adds one register, written with BLOCKS on the BLOCKS
count gate's clock from ``block_holds_coefficients_q``, and bit 13 of the
STATUS word. In the layout this needs the register, a clock gate with the
BLOCKS enable, and a source for ``response_data[13]`` in a read of STATUS.
Release 2.2 gives that bit the value 0 in exactly that case, so a
multiplexer in front of the response register's data, selected by a
decode of the read, keeps every other case as it was. The decode is the
DECODE state (``state_q`` = 1), a read (``write_q`` = 0) and address
0x003 from ``addr_q[11:0]``: 13 inputs that must be 0 and 3 that must be 1,
which the reserve's NOR3, NAND3, NOR2 and NAND2 cells cover in nine cells.
The request registers stand in two groups about 650 um apart (six at the
ring pins, ten beside the response), so each group is decoded where it
stands and one wire joins them.

Each spare that the change list took, with the cell of the release that it
joins (the ECO stage's report; distances between cell centres)::

    coefficients_held_gate   spare_53_gate     sg13g2_slgcp_1    (1513.20, 969.57)   78.7 um from u_registers.u_count_gate.u_cell
    coefficients_held        spare_53_flop1    sg13g2_sdfrbpq_1  (1521.36, 965.79)   90.6 um from u_registers.u_count_gate.u_cell
    read_south_zeros         spare_49_nor3     sg13g2_nor3_1     (1527.60, 111.51)  130.0 um from u_registers.write_q
    read_south_ones          spare_49_nand3    sg13g2_nand3_1    (1521.36, 111.51)  136.2 um from u_registers.write_q
    read_south               spare_49_nor2_1   sg13g2_nor2_1     (1525.44, 111.51)  132.1 um from u_registers.write_q
    read_north_a             spare_52_nor3     sg13g2_nor3_1     (1527.60, 746.55)  134.2 um from u_registers.addr_q[2]
    read_north_b             spare_59_nor3     sg13g2_nor3_1     (1730.64, 746.55)  186.4 um from u_registers.addr_q[9]
    read_north_c             spare_53_nor3     sg13g2_nor3_1     (1527.60, 958.23)  215.0 um from u_registers.state_q[1]
    read_north               spare_52_nand3    sg13g2_nand3_1    (1521.36, 746.55)  157.8 um from u_registers.response_data[13]
    read_decode              spare_52_nor2_1   sg13g2_nor2_1     (1525.44, 746.55)  153.7 um from u_registers.response_data[13]
    read_select              spare_52_nand2_1  sg13g2_nand2_1    (1519.20, 746.55)  160.0 um from u_registers.response_data[13]
    response_data13_load     spare_52_mux1     sg13g2_mux2_1     (1519.68, 750.33)  155.7 um from u_registers.response_data[13]

The clock gate's ``CLK`` joined ``clknet_8_5__f_core_clk_trunk2`` (one
load before, 27 um away), its ``SCE`` a ``scan_en`` net with six loads,
and the register's reset and scan enable nets of nearby register file
flops with seven loads each. ``state_q[0]`` is read from its inverted
copy. The register is stitched after ``u_capture.elapsed_q[8]`` (16 um
away) and ahead of ``u_binning.bin_obs_read_addr[3]``, so chain 5 holds
1,431 flops. ``runs/eco2_spare_cells.csv`` marks the twelve spares and
``runs/eco2_layout.png`` shows them.

A change list that asks for a cell type that the reserve lacks stops the
stage, naming the cell (``make eco-selftest``, with a NAND4)::

    refused as expected (eco: no free sg13g2_nand4_1 within 250 um of u_registers.response_data\[13\]$_DFF_P_ for read_four_inputs)

The ECO's targets
-----------------

Set in the specification (ECO 2) and in ``signoff/dpd_adapt_eco2.toml``
before the ECO's first sign-off run, and not changed since:

============== ========= ==============================================================
figure         bound     derivation
============== ========= ==============================================================
cells_added    0         the change request: metal only
cells_removed  0         the change request
cells_moved    0         the change request
cells_resized  0         the change request
nets_rerouted  225       45 nets that the change list creates or rewires, ties
                         included, and four neighbours of each (ECO 1's rule)
power_mw       78.55     release 2.2's 78.51 mW (run 138) and at most 0.04 mW for
                         the new clock pin and the nets that the change adds
synth_cells    81,700    release 2.2's bar, for the patched RTL's synthesis
============== ========= ==============================================================

Every limit of the locked file applies as in release 2.2.

What the ECO stage did
----------------------

``make eco`` takes about 10 s on 8 threads. It read release 2.2's routed
DEF with its parasitics, mapped the twelve cells, and removed and routed
again the wires of the 45 nets that it touched. The incremental global
route left no gcell edge over its adjusted capacity, and detailed routing
and the router's antenna check ended clean. The DEF's nets differ from
release 2.2's in 46 nets: the 45 touched and the tie net
``spare_53_low4``, which the router moved beside them. Every one of the
227,986 start cells, fill included, is where it was, with the same master
and orientation.

================================== ============== ==============
figure (sign-off, run 139)         bound          ECO 2
================================== ============== ==============
cells added and removed            0              0, 0
cells moved and resized            0              0, 0
nets rerouted                      at most 225    46
router violations                  0              0
================================== ============== ==============

Timing before and after
-----------------------

Worst slack of each mode and corner, by the sign-off command (release 2.2:
run 138; release 2.3: run 141, equal to run 139 after the exception fix
below):

=============== ====================== ======================
mode, corner    release 2.2 (run 138)  release 2.3 (run 141)
=============== ====================== ======================
func, slow      +0.337 / +0.214        +0.361 / +0.213
func, typical   +2.423 / +0.116        +2.423 / +0.116
func, fast      +2.800 / +0.051        +2.799 / +0.051
shift, slow     +15.273 / +0.214       +14.123 / +0.213
shift, typical  +17.099 / +0.116       +17.099 / +0.116
shift, fast     +18.126 / +0.051       +18.126 / +0.051
=============== ====================== ======================

Each cell gives setup / hold in ns. Release 2.2's shift mode holds
``scan_en`` at 1 and does not time it; release 2.3's does. The worst path
of the functional mode at the slow corner is the same in both, from
``u_registers.ring_target[2]`` to ``response_data[6]``, 0.019 ns faster in
release 2.3, where the ECO's rerouted request nets changed its neighbours'
coupling. The worst paths at each corner, first release 2.2 (a run of the
slack check on its layout) and then release 2.3 (run 141)::

    release 2.2:
    func, slow corner, setup:
        Startpoint: u_registers.ring_target[2]$_DFF_P_
        Endpoint: u_registers.response_data[6]$_DFF_P_
        Path Group: core_clk
          8.3527   data arrival time
          8.6896   data required time
          0.3369   slack (MET)
    func, slow corner, hold:
        Startpoint: u_capture.ref_read_data[29]$_DFF_P_
        Endpoint: u_registers.reference_word_q[31]$_DFF_P_
        Path Group: core_clk
          2.4711   data arrival time
          2.2573   data required time
          0.2138   slack (MET)
    func, fast corner, setup:
        Startpoint: obs_q[12] (input port clocked by core_clk)
        Endpoint: u_capture.obs_word_q[12]$_DFF_P_
        Path Group: core_clk
          4.9253   data arrival time
          7.7255   data required time
          2.8002   slack (MET)
    func, fast corner, hold:
        Startpoint: u_capture.obs_write_data_q[1]$_DFF_P_
        Endpoint: u_capture.u_obs_buffer.u_macro
        Path Group: core_clk
          1.2956   data arrival time
          1.2443   data required time
          0.0514   slack (MET)
    shift, slow corner, setup:
        Startpoint: core_rst_n (input port)
        Endpoint: u_binning.forward_bin_q[2]$_DFFE_PP_
        Path Group: path delay
          4.3913   data arrival time
          19.6642   data required time
          15.2729   slack (MET)
    shift, slow corner, hold:
        Startpoint: u_capture.ref_read_data[29]$_DFF_P_
        Endpoint: u_registers.reference_word_q[31]$_DFF_P_
        Path Group: core_clk
          2.4711   data arrival time
          2.2573   data required time
          0.2138   slack (MET)
    shift, fast corner, setup:
        Startpoint: core_rst_n (input port)
        Endpoint: u_binning.forward_bin_q[2]$_DFFE_PP_
        Path Group: path delay
          1.7434   data arrival time
          19.8694   data required time
          18.1261   slack (MET)
    shift, fast corner, hold:
        Startpoint: u_capture.obs_write_data_q[1]$_DFF_P_
        Endpoint: u_capture.u_obs_buffer.u_macro
        Path Group: core_clk
          1.2956   data arrival time
          1.2443   data required time
          0.0514   slack (MET)

    release 2.3:
    func, slow corner, setup:
        Startpoint: u_registers.ring_target[2]$_DFF_P_
        Endpoint: u_registers.response_data[6]$_DFF_P_
        Path Group: core_clk
          8.3341   data arrival time
          8.6946   data required time
          0.3605   slack (MET)
    func, slow corner, hold:
        Startpoint: u_capture.ref_read_data[29]$_DFF_P_
        Endpoint: u_registers.reference_word_q[31]$_DFF_P_
        Path Group: core_clk
          2.4704   data arrival time
          2.2579   data required time
          0.2125   slack (MET)
    func, fast corner, setup:
        Startpoint: obs_q[12] (input port clocked by core_clk)
        Endpoint: u_capture.obs_word_q[12]$_DFF_P_
        Path Group: core_clk
          4.9254   data arrival time
          7.7247   data required time
          2.7993   slack (MET)
    func, fast corner, hold:
        Startpoint: u_capture.obs_write_data_q[1]$_DFF_P_
        Endpoint: u_capture.u_obs_buffer.u_macro
        Path Group: core_clk
          1.2948   data arrival time
          1.2434   data required time
          0.0514   slack (MET)
    shift, slow corner, setup:
        Startpoint: scan_en (input port clocked by ring_clk)
        Endpoint: g_lane[1].u_lane.u_inner.g_column[6].real_part[28]$_DFF_P_
        Path Group: path delay
          25.4094   data arrival time
          39.5328   data required time
          14.1235   slack (MET)
    shift, slow corner, hold:
        Startpoint: u_capture.ref_read_data[29]$_DFF_P_
        Endpoint: u_registers.reference_word_q[31]$_DFF_P_
        Path Group: core_clk
          2.4704   data arrival time
          2.2579   data required time
          0.2125   slack (MET)
    shift, fast corner, setup:
        Startpoint: core_rst_n (input port)
        Endpoint: u_binning.forward_bin_q[2]$_DFFE_PP_
        Path Group: path delay
          1.7434   data arrival time
          19.8694   data required time
          18.1261   slack (MET)
    shift, fast corner, hold:
        Startpoint: u_capture.obs_write_data_q[1]$_DFF_P_
        Endpoint: u_capture.u_obs_buffer.u_macro
        Path Group: core_clk
          1.2948   data arrival time
          1.2434   data required time
          0.0514   slack (MET)

``scan_en``
-----------

The shift mode of release 2.3 times ``scan_en`` from its port to every
scan-enable pin with the specification's budget (10 ns latest and 0 ns
earliest after the mean clock arrival, against both clocks). ``make
scan-en-timing`` reads the same constraints on both layouts, one corner a
session, and requires a setup and a hold check against the pin's own clock
on every scan-enable pin in use::

    release 2.2's layout:
    scan_en timing: PASS at the slow corner, setup 15.557 ns, hold 0.806 ns, 12140 of 12140 scan-enable pins checked
    scan_en timing: PASS at the fast corner, setup 24.108 ns, hold 0.310 ns, 12140 of 12140 scan-enable pins checked
    release 2.3's layout:
    scan_en timing: PASS at the slow corner, setup 15.557 ns, hold 0.806 ns, 12142 of 12142 scan-enable pins checked
    scan_en timing: PASS at the fast corner, setup 24.108 ns, hold 0.310 ns, 12142 of 12142 scan-enable pins checked

Release 2.3 adds the two used spares' pins. The tree from the port is a
chain of small buffers and inverters that repair built, about 13.4 ns to
the farthest lane at the slow corner, which the 29.8 ns of the budget
covers. The worst setup is of ``scan_en`` launched against ``ring_clk``
and taken at a ``core_clk`` flop (``g_lane[1].u_lane.u_inner.g_column[6].real_part[28]``),
bounded by one shift period; the worst against the pin's own clock is
+15.62 ns. Sign-off's shift mode at the slow corner gives that path
+14.123 ns with its maximum RC (run 139). Its self-test refuses a budget of
39.5 ns (setup -13.943 ns) and constraints without the ``ring_clk`` delay,
under which the 200 ring chain pins are seen only across the crossing.

The first form of the constraints failed run 139's exception check, while
the timer applied it::

    FAIL  exceptions   2 of 3 items passed, 399 s
            fail paths: 2 of 17 exceptions match no path in any mode: set_max_delay at .../shift.sdc:72, set_max_delay at .../shift.sdc:74

Those two bounds named the paths ``-through [get_ports scan_en]``. Without
them, the crossing's half-period bound applied to ``scan_en`` launched
against the other clock and failed by 4.443 ns at the slow corner. They
now name the scan-enable pins of each clock (11,942 on ``core_clk``, 200 on
``ring_clk``), and the exception, slack, constraint and SDC checks pass on
them.

Power
-----

The workload draws 78.519 mW on release 2.3's layout (run 139) against
78.513 mW on release 2.2's (run 138), 0.006 mW more, within the 0.04 mW
that the goal allows. The ECO's nets add 0.53 pF by the extraction, but
only the clock gate's ``CLK`` (3.3 fF more on its tree net) switches in
every cycle; the rest follow ring requests and block ends.

Tests
-----

On the patched copy (``make bench-eco``, the ECO configuration's function
checks in CI): every bench entry passes, ``held_status`` included; coverage
99.16% of lines and 98.20% of branches; mutants 29 of 30 and 19 of 20
caught, with the survivors of release 2.2. No drawn mutant fell on the new
lines, so the configuration plants three of its own (``[[fault]]``): the
register loading the live CONTROL[1], its reset value 1, and bit 13 left
out of STATUS. The bench catches all three (faults, 3 of 3, run 139).
While the test was written, eight wrong versions of the bit made by hand
on release 2.2's RTL (copied at an abort, a start, a capture error, the
write-out, a refused start, cleared by clear status, taken from the live
CONTROL[1], without reset) were each caught, and a correct one passed.

On the ECO's netlist: sign-off's gate-level simulation of every bench entry
passes (gatesim, 24 of 24); the four-state runs (``make eco-sim4-netlist``)
pass with no unknown output, ``held_status`` among them; sign-off's equiv
proves the ECO's netlist equal to the patched RTL's synthesis and rtl
matches it with the patched RTL; and the scan shift passes through all
nine chains::

    chain 5 core_clk: 1431 flops, 1447 bits checked, 0 mismatches, 0 unknown
    SCAN PASS

The project's own proof of the ECO's netlist against the patched RTL
(``make eco-equiv``) ends without an answer and is listed as a miss. The
checker pairs no RTL register with the used spare flop, which keeps its
spare's name::

    diagnosis: registers without partner (none found): golden _5858_[0], candidate spare_53_flop1
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget; no-proof no relation between the registers was found; ...

With the flop renamed to its register's name in a copy, the registers
pair but 416 points stay undecided, since the proof's hints come from the
patched RTL's synthesis and the netlist from release 2.2's. With release
2.2's hints and the renamed copy, the proof reached its budget of 540 s
without an answer. Neither variant is in the Makefile.

The spare check on the ECO's layout takes the used spares as its input::

    ties: 4200 spare inputs not listed as used, each on a low tie of its own cluster with at most 8 pins a tie
    outputs: 1605 spare outputs not listed as used, 0 of them loaded
    reach is measured to the unused spares only, and the 12 used spares count among the registers and cells
    flop reach: 196.6 um from g_lane[1].u_lane.product_ir[19]$_DFF_P_ to spare_08_flop2 (bar 250 um), 196.6 um with every spare
    logic reach: 208.4 um from u_capture.u_ref_buffer.u_macro_tie_A_BIST_DIN_31 to spare_47_mux0 (bar 250 um), 208.4 um with every spare
    spare cells: PASS

The own clock check gives 2.485 ns of insertion delay and 0.507 ns of
skew (2.484 and 0.507 ns on release 2.2); the new register is not the
latest sink.

Layout checks on both layouts
-----------------------------

The span and route overflow checks run on both layouts. On release 2.3's,
the spans are release 2.2's, since no cell moved: 845 um for the lanes'
accumulator gates and 816 um for the table gates, against 150 um (listed
as ``eco-check-spans``). The ECO's own global route, on the final
placement, leaves no gcell edge over its capacity where its detailed
routing starts, so ``make eco-check-route-overflow`` passes; release 2.2's
185 edges, where its own detailed routing started, stay listed.

Release run
-----------

Run 141, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit 5c108cc, took 125 minutes on 15 cores. It rebuilt release 2.2's
layout (equal to run 138's), applied ECO 2 (equal to run 139's layout) and
signed off both configurations::

    PASS  drc          3 of 3 items passed, 2846 s
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, levels, faults, record
    PASS  frozen       5 of 5 items passed, 431 s
    PASS  drc          3 of 3 items passed, 2897 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 37 s
    SIGNOFF PASS dpd_adapt_eco2: 32 passed; not applicable: levels, record

Its own-check summary failed, although every own check failed only where
``signoff/pending`` lists it::

    eco-check-spans                FAILED, listed but its failures are never matched to a row: clock gate spans: FAIL (127 gates)
    eco-equiv                      FAILED, listed but its failures are never matched to a row: [tools/eco.mk:25: eco-equiv] Error 1
    own checks: 38 passed, 2 failed and listed, 2 failed (logs in build/own_checks): FAIL

The summary matches a failure to its row only for checks whose normal
failing verdict it knows, and ECO 2's span check and own proof were not
among them. Commit 72e5407 adds both (the proof only for its no-answer
verdict) with two self-test cases. Read again with that script, run 141's
logs give::

    own checks: 38 passed, 4 failed and listed, 0 failed (logs in .../own_checks): PASS

``signoff run signoff/dpd_adapt_eco2.toml --release`` in run 141's
checkout passed (16 minutes)::

    PASS  drc          3 of 3 items passed, 911 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt_eco2: 33 passed; not applicable: levels

Run 142 is the release run of release 2.3: ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit af7ed81, which
holds the mended summary, took 122 minutes on 15 cores, its first 15
beside run 143. The views of both layouts came out byte for byte the
released ones (sign-off's rebuilt check), every figure that sign-off
recorded in ``signoff.csv`` equals run 141's, and both configurations and
the own checks passed::

    PASS  drc          3 of 3 items passed, 2759 s
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, levels, faults, record
    PASS  frozen       5 of 5 items passed, 368 s
    PASS  drc          3 of 3 items passed, 2742 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 35 s
    SIGNOFF PASS dpd_adapt_eco2: 32 passed; not applicable: levels, record
    check-spans                    failed, listed: the largest span of an accumulator clock gate's registers is 845 um ...
    check-route-overflow           failed, listed: 185 gcell edges over their adjusted capacity where detailed routing ...
    eco-check-spans                failed, listed: the largest span of an accumulator clock gate's registers is 845 um ...
    eco-equiv                      failed, listed: the project's own proof of ECO 2's netlist against the patched RTL ...
    own checks: 38 passed, 4 failed and listed, 0 failed (logs in build/own_checks): PASS

``signoff run signoff/dpd_adapt_eco2.toml --release`` in run 142's
checkout then passed (15 minutes)::

    PASS  drc          3 of 3 items passed, 853 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt_eco2: 33 passed; not applicable: levels

Run 144 repeated run 142 from a clean checkout of commit a234a0d, with an
empty build folder after the machine's build folders were lost. ``make
signoff SIGNOFF_FLAGS=--record`` took 157 minutes. Release 2.2's
configuration passed, and the figures that ``--record`` wrote under
``dpd_adapt`` are byte for byte the committed ones. ECO 2's sign-off was
ended by the out-of-memory killer after its LVS check, while two other
sign-off runs (runs 145 and 146) shared the machine's
47 GB, so ``make signoff`` exited with an error. The own checks' summary
passed as in run 142::

    PASS  drc          3 of 3 items passed, 3454 s
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, levels, faults, record
    Killed
    own checks: 38 passed, 4 failed and listed, 0 failed (logs in build/own_checks): PASS

``signoff run signoff/dpd_adapt_eco2.toml --release`` in the same
checkout then ran every check of ECO 2's configuration and passed in 31
minutes, with every figure within run 142's record::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 668 s
    PASS  drc          3 of 3 items passed, 1718 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 91 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt_eco2: 33 passed; not applicable: levels

No more than two sign-off runs share the machine since.

Rebuilds of the earlier releases
--------------------------------

Run 143 rebuilt the layouts and views of releases 1.0 to 2.2 with the
targets that the README's ``make signoff`` builds ahead of sign-off
(``make gds views``, and for release 1.1 also ``make eco-src eco-synth
eco-gds eco-views``) in clean checkouts
of commits 917cc2b, a11b33c, a948a70 and 77093a2. Every released view of
those commits, the abstract and the timing models of each mode, is equal
byte for byte to the one rebuilt: three each for releases 1.0, 1.1, 2.0 and
2.1, and five for release 2.2. Each rebuild took 4 to 7 minutes.
Run 143 made no sign-off run. Release 2.2's
``make signoff`` is covered by run 142: commit af7ed81 holds release
2.2's RTL, constraints, layout scripts, released views and sign-off
configuration unchanged from commit 77093a2 (only the ECO stage and the
Makefile's ECO and own-check targets differ), and run 142 rebuilt that
layout, with its views equal to the released ones, and signed it off
under that configuration.
Runs 145 to 147 signed the earlier releases off again, each from a clean
checkout with an empty build folder. A release run's figures are committed
after it, so ``runs/signoff.csv`` at a release commit holds the figures of
the release before it. Run 145 found this: ``make signoff`` at release
2.1's commit a948a70 failed only the record check, against run 56's
figures, while every figure that it measured equals run 121's, the one
that release 2.1 was released from::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 5.985e+06, recorded as 6.1727e+06 (within 1.23e+05)
    figures: ... wire_length_um=5.985e+06 power_mw=80.683 period_ns=7.14 setup_slack_ns=0.3983 hold_slack_ns=0.055639 ...
    SIGNOFF FAIL dpd_adapt (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Its own checks failed only the span and route overflow checks (3 gcell
edges), as in run 121. Commit 2c77541 records run 121 and changes no
design, flow, configuration or view file, only records, ``signoff/pending``
and a picture script. With it checked out over the same build,
``signoff run signoff/dpd_adapt.toml --release`` passed::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt: 31 passed; not applicable: frozen, levels, faults

Run 146 built release 2.2's layout and views at commit 8b1813f, which
records run 138 and changes only documents and records from 77093a2 (``make gds
views``, 6 minutes), and ``signoff run signoff/dpd_adapt.toml --release``
passed (27 minutes) with the figures of run 138::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt: 31 passed; not applicable: frozen, levels, faults

Release 2.2's own checks were run on the same layout by runs 142 and 144,
not at commit 8b1813f.

Run 147 ran ``make signoff SIGNOFF_FLAGS=--record`` at commit 917cc2b.
Release 1.0's configuration passed, and the figures that ``--record``
wrote under ``dpd_adapt`` are byte for byte those of release 1.1's record
commit 10f349f (run 13)::

    PASS  drc          3 of 3 items passed, 4550 s
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, levels, faults, record

Release 1.1's configuration, ``signoff/dpd_adapt_eco1.toml``, had passed
29 checks, frozen (5 of 5) and LVS (12 of 12) among them, when the run
was stopped about 20 minutes after that configuration's run began. DRC
and the checks after it had not ended. The DRC had taken 76 minutes on
release 1.0's layout, and the session's work had to land within its time.
Release 1.1 has no verdict from run 147, and its own checks and
``--release`` run were not reached.

The README's commands for the earlier releases now name these checkouts.
Release 2.0, which is not signed off, was rebuilt to its views only (run
143), and its sign-off run was not repeated.

Not checked
-----------

* The spec's 250 um bar is measured from each spare to one cell that it
  joins, named in the change list; a spare's other connections can be
  longer (the wire from the southern decode to the response is about
  650 um, as the registers stand).
* The project's own equivalence proof of the ECO's netlist, as above.
  Sign-off's proofs take the response register's clock gate as its
  enable: outside the DECODE, COMMAND and FORMAT states the multiplexer's
  input differs from the RTL's next value, but the register does not load
  then.
* Halts were tested in binning and in the coefficient write-out, not in
  every phase, and an abort or a core reset on the edge where done sets is
  not tested (testbench README).
