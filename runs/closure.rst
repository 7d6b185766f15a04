Register names, the fixed outline and the port buffers
======================================================

Runs 7 to 9 take the block from run 6 to the layout of the release. Each
was run in the working tree with ``make gds views`` into a build folder of
its own and a partial sign-off (``signoff run --only``) on that layout.

Binning's product registers (run 7)
-----------------------------------

Run 5 found binning's four product arrays unpaired: synthesis named their
bits by element and bit (``first_lower_q[0][10]``) while the sign-off's RTL
reader counted over the whole array (``first_upper_q[70]``). Run 6 passed
only because the arrays were listed under [[retimed]]. The arrays are now
packed vectors (``logic [2:0][23:0]``), which both name by the flat bit
index, and the [[retimed]] entry is gone. Bench, coverage and mutants
passed on the new RTL with the same four survivors, and the equivalence
target proved the placed netlist equal to it.

The rtl check before (run 6's layout and configuration) and after (run 7's
layout)::

    before  pass registers: 10421 of 11346 registers' next states proved equal to the RTL
            note: behind [[retimed]], and never changed in the random cycles: u_binning.bin_index_q[0] ... and 31 more
            note: not a full proof: 925 of 35150 compare points rest on 20000 random cycles
    after   pass registers: 10488 of 11634 registers' next states proved equal to the RTL
            note: not a full proof: 1146 of 36014 compare points rest on 20000 random cycles

==================================== ========= =========
registers of the RTL                 before    after
==================================== ========= =========
paired by name                       11,346    11,634
unpaired (binning's arrays)          288       0
next state proved                    10,421    10,488
next state on random cycles          925       1,146
==================================== ========= =========

The 288 registers now paired hold products, and the prover leaves their
next states undecided, as it does for the lanes' product registers, so they
rest on the 64 random runs of 20,000 cycles with the others (no
difference). The 36 registers that never changed in the random cycles
before are now proved or compared like the rest.

The netlist of the new RTL came out 3,112 um2 larger (87,305 cells against
86,934), from different restructuring of the same logic. The floorplan had
sized the core from each netlist's area, so the die would have grown past
the locked die-area goal of 3,386,620 um2. The core is now fixed at the
outline of the RTL freeze (2,225.28 x 1,485.54 um, die 2,245.44 x 1,508.22
um), at 53.01% utilization.

Run 7's pre-check passed rtl, equiv, gatesim, size, structure, crossings,
placement, macros, slack, clocks, corners, parasitics, sdc, constrained and
exceptions, with +0.411 ns of setup slack at slow and +0.056 ns of hold at
fast. It failed one item::

    FAIL  electrical   18 of 19 items passed, 204 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The tree stage's timing repair had removed the buffer that placement put
behind ``core_rst_n``, so the port drove the first stage of the reset
synchronizer straight.

Lane placement regions (run 8, not taken)
-----------------------------------------

The picture of run 7 shows both lanes' inner-product accumulators (1,393
registers each) in the northeast quadrant beside the boundary cell, about
1,300 um east of their banks, while the lanes' read and rotation registers
sit beside the banks (centroids at x = 433 and 399 um). Run 8 tried a
placement region for each lane's registers over the west part of its half
of the core.

=============================== ============ ============ ============== =============
layout                          WNS place    TNS place    WNS after tree lane registers x
=============================== ============ ============ ============== =============
run 7, no region                -0.214 ns    -1.2 ns      +0.490 ns      433 / 399 um
region 800 um wide              -1.554 ns    -175 ns      not run        n/a
region 1,000 um wide            -0.810 ns    -12.9 ns     -0.040 ns      885 / 853 um
=============================== ============ ============ ============== =============

In the 800 um trial the worst paths ran from the lanes' basis term registers
into the inner-product multipliers, packed at the region's east edge. The
1,000 um region drew the lanes' own registers away from the banks towards
the boundary cell. The regions were dropped. The accumulators stay beside
the boundary cell that reads them, which is listed as an open point in the
README.

Port buffers kept (run 9)
-------------------------

The nets of all ports but ``core_clk`` and ``ring_clk`` are now
``dont_touch`` during the tree stage's and global route's repairs, so each
port keeps the buffer that placement gave it (``core_rst_n`` drives one
buffer, ``rebuffer13297``). The partial sign-off of run 9 passed every
check it ran, ``rebuilt`` included against the views committed from this
layout::

    PASS  electrical   19 of 19 items passed, 188 s
    PASS  slack        39 of 39 items passed, 191 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    figures: synth_cells=87300 die_area_um2=3.3866e+06 cell_area_um2=1.5533e+06 setup_slack_ns=0.27886 hold_slack_ns=0.044857

============================== ============ ============
figure                         run 7        run 9
============================== ============ ============
setup slack, slow (sign-off)   +0.411 ns    +0.279 ns
hold slack, fast (sign-off)    +0.056 ns    +0.045 ns
placed cell area (mm2)         1.554        1.553
port_buffers                   fail         pass
============================== ============ ============

Run 9's worst setup path runs from the boundary cell's column register to
a parameter register (``u_boundary.column_q[0][3]`` to
``source_param[0][41]``), and its worst hold path into the observation
buffer's data input. Not run in runs 7 to 9: lock, design, bench, coverage
and mutants (run separately on the new RTL), grid, routing, antenna, power,
IR, DRC, LVS, goals and record, which the release run covers.
