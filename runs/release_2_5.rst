Release 2.5: a start after an abort while halted, a new layout
==============================================================

Release 2.5 is a new layout of release 2.4's function with one fault of
the sequencer mended. It keeps release 2.2's floorplan, pins and flow, and
its targets were written before its first layout was read (specification,
Layout targets). Run 151 laid out the mended RTL with the flow unchanged
and missed the spare cell regions. Runs 152 and 153 placed a spare cluster
beside the port registers of the small units, and run 154 is the release
run from a clean checkout.

The fault and its cases
-----------------------

With the engine halted and idle, an abort and then a start (two ring
writes, or one write of COMMAND = 0x11) were both answered ok, but once the
halt cleared STATUS read 0x0300 (idle, aborted, factor_uninitialized), the
capture never armed and no block ran. The cases went into the testbench
first (commit 50332a4) and failed on release 2.4's RTL. Sign-off's bench
passed 15 of 16 items::

    FAIL  bench        15 of 16 items passed, 32 s
            fail run/test=halt,seed=4: BENCH FAIL at 801033.530 ns (halt): abort, then start, while halted, halt cleared: status 00000300, expected 00000301 under mask ffffffff

The halt run failed the same way at LANES = 1 and 3, built from a copy of
the testbench with the parameter set. The datapath unit testbench's abort
run, which sends starts and aborts to the sequencer while halted, failed at
LANES = 1, 2 and 3 and with the kit's models, at LANES = 2::

    BENCH FAIL: order as while halted, 0 cycles apart: 0 capture_start, phase 0, factor_uninitialized 1
    BENCH FAIL: order sas while halted, 4 cycles apart: 0 capture_start, phase 0, factor_uninitialized 1
    BENCH FAIL: order ass while halted, 0 cycles apart: 0 capture_start, phase 0, factor_uninitialized 1
    BENCH FAIL: abort while halted, start -2 cycles from the halt's release: 0 capture_start, phase 0
    BENCH FAIL: abort while halted, start 0 cycles from the halt's release: 0 capture_start, phase 0

The orders that end with an abort (sa, asa, saa) and a start one or two
cycles after the release passed, as they should.

The sequencer holds each event from the register file through a stall in
a register of its own (``start_seen``, ``initialize_seen``,
``abort_seen``), so the order in which they came was lost. In the first
running cycle the held abort took priority over every held start, the
phase stayed idle and ``capture_start`` was masked, and on the next edge
both registers cleared. The fix (commit 0681fa6) keeps a held start and
initialize for one more edge while ``abort_seen`` is high, and clears them
with an abort that arrives after them::

    start_seen <= start | (start_seen & (stall_q | abort_seen) & ~abort);

So the abort returns the engine to idle and sets factor_uninitialized in
the first running cycle, and the start arms the capture in the next, from
an initialized factor. The other events that the sequencer holds cannot
follow an abort in one stall: capture takes the abort directly and is then
idle, so neither capture done nor a capture error can come after it, and
binning holds in a stall, so binning done cannot come during one. Binning's
own held commands, a clear and an abort, give the same bins in either
order, since a clear runs to its end through an abort.

After the fix sign-off's bench passed 16 of 16 items, the halt run passed
at LANES = 1, 2 and 3, and every unit run passed. At LANES = 1 and 3 the
copy of the bench also fails its reset check of the ID register, which it
holds to the value at LANES = 2, before and after the fix alike. The halt
run at LANES = 1 needs a longer watchdog (6 ms) than sign-off gives it.

Run 151: the mended RTL with the flow unchanged
-----------------------------------------------

``make gds views`` in the working tree of commit 0681fa6 synthesized 80,703
cells and closed at the flow's +0.436 ns setup and +0.069 ns hold.
Sign-off's slack check gave +0.297 ns and +0.025 ns. Two own checks failed
that passed on release 2.4's layout::

    regions: no cluster in region capture
    regions: no cluster in region ring
    spare cells: FAIL, 1 of 7 rules missed (regions)
    route overflow check: FAIL, 194 gcell edges over their adjusted capacity where detailed routing starts

The flow had placed two clusters for capture and three for the ring on the
first global placement, each at a grid point where those units' registers
were the most numerous. The timing-driven placement then moved the
register file's registers to the middle of the block and capture's into
two groups at the stream pins, and in the final layout another unit
outnumbered them at every one of those points. The register file's
registers lie about the middle of the block, among the boundary cell's,
while the ring node's registers lie at the ring pins on the south edge,
where 63 of them stood within 100 um with no register of another unit.
Capture's observation registers similarly lead at the east pins (46
against 12 of the boundary cell's).

The flow now adds a cluster at the port registers of a unit that leads
there by 16 registers or more (commit 464f5ab). The pins hold those
registers, so the cluster's region does not depend on where the
timing-driven placement puts the rest of the unit. The same commit adds
the spare script to the placement stage's inputs, since a change of that
script alone did not redo the placement.

Run 152 was a first version of that rule, which took the supply pins for
signal ports. The supply nets reach every register, so every unit got a
cluster at its densest point (82 clusters). Its checks passed, with 2
edges of overflow, but the rule was not the one intended and the layout
was not kept.

Run 153: the layout of release 2.5
----------------------------------

The rule as committed placed clusters at the observation pins (capture,
lead 54), at the coefficient port (sequencer, lead 34) and at the ring
pins (ring, lead 67), 79 clusters in all. The flow closed at +0.267 ns
setup and +0.075 ns hold, and sign-off's slack check gave +0.121 ns setup
at the slow corner and +0.064 ns hold at the fast corner. The worst setup
path runs in the boundary cell from ``read_index[2]`` to ``sum_im[30]``,
and the worst hold path from capture's ``ref_write_data_q[10]`` into the
reference buffer. ``make check-spares`` passed with one cluster in each of
the capture and ring regions, and global routing left 6 gcell edges over
their capacity where detailed routing starts, each by one track, between
x = 792 and 900 um and y = 850 and 878 um, along the lower edge of lane
0's tile. A clean clone of commit 464f5ab built the same final DEF,
netlist, parasitics and five views byte for byte. Its GDS has the same
size and differs in 1,312 bytes, from the library's time stamp on; it was
not compared further. The views were released at commit 50d3f57.

Run 154: the release run
------------------------

A clean clone of commit 50d3f57, with ``build/`` linked to an empty
folder and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--record``
and then ``signoff run signoff/dpd_adapt.toml --release``. ``make signoff``
took 57 minutes and exited 0, and its final layout equals run 153's (the
rebuilt check compares the five views). The sign-off passed::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  bench        16 of 16 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 193 s
    PASS  slack        39 of 39 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 260 s
    PASS  gatesim      24 of 24 items passed, 440 s
    PASS  power        4 of 4 items passed, 495 s
    PASS  ir           2 of 2 items passed, 724 s
    PASS  rtl          7 of 7 items passed, 737 s
    PASS  lvs          12 of 12 items passed, 765 s
    PASS  drc          3 of 3 items passed, 2640 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_update_cycles=198 synth_cells=80698 die_area_um2=3.3866e+06 core_area_um2=3.3057e+06 cell_area_um2=1.5807e+06 wire_length_um=6.1582e+06 power_mw=77.622 period_ns=7.14 setup_slack_ns=0.12146 hold_slack_ns=0.064373 ...
    SIGNOFF PASS dpd_adapt: 29 passed; not applicable: lock, frozen, levels, faults, record
    own checks: 31 passed, 2 failed and listed, 0 failed (logs in build/own_checks): PASS

The two listed misses are the spans (907 and 951 um) and the route
overflow (6 edges). The release run then passed in 14 minutes, with the
record check comparing the figures that ``--record`` had written::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: lock, frozen, levels, faults

The lock check was not applicable in either run, because the clone had no
copy of the lock beside it. ``signoff lock`` passed on the same limits file
in the working tree. CI (``.ci/run``, empty home folder) passed on a clean
clone of commit 50d3f57 in 531 s while the release run shared the machine.

Before and after
----------------

=================================== ====================== ======================
figure                              release 2.4 (run 150)  release 2.5 (run 154)
=================================== ====================== ======================
halt run, abort then start          not in the bench       passes (fails on 2.4)
setup, slow corner                  +0.038 ns              +0.121 ns
hold, fast corner                   +0.015 ns              +0.064 ns
shift mode setup, slow corner       +13.732 ns             +13.388 ns
insertion delay, skew (own check)   2.266, 0.531 ns        2.318, 0.509 ns
static drop VDD, VSS                0.34%, 0.32%           0.34%, 0.30%
power on the workload               78.026 mW              77.622 mW
synthesized cells (sign-off)        80,753                 80,698
spare clusters                      77                     79
spans, accumulator and table gates  791, 897 um            907, 951 um
overflow at detailed routing        26 edges               6 edges
mutants caught, all and control     29 of 30, 19 of 20     29 of 30, 19 of 20
=================================== ====================== ======================

Not checked
-----------

* The halt run at LANES = 1 and 3 ran from a copy of the testbench with
  the parameter set, outside sign-off, which runs the bench at LANES = 2
  only.
* A start in the cycles around the halt's release, and the orders with a
  second start or a second abort, reach the sequencer only in the unit
  testbench. Two ring writes are at least nine ring cycles apart, and the
  register file's abort and start of one write five core cycles apart.
* A start written with an abort or after it while a halted block is in
  progress is answered busy, since the register file judges the start
  against the phase, which reads idle only when the halt clears. That
  outcome was read from the RTL and written into the interface
  specification after the release run, and no testbench drives it.
* The spare anchors were judged on this layout only. A unit whose port
  registers lead by fewer than 16 still depends on the grid's votes.
