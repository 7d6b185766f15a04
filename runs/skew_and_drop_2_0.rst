Release 2.0: the skew figure, the hold margin and the static drop
==================================================================

Three figures of run 25 (release 2.0) were thin or had grown without a
recorded cause: the sign-off command's ``clock_skew_ns`` of 0.6005 ns
(0.169 ns in run 13, release 1.1), the hold margin of 8 ps at the fast
corner, and a static drop of 0.38% (0.079% in run 13). This record explains
each from the reports of runs 13 and 25. Nothing in it was measured on a
new layout except where a trial run is named.

What clock_skew_ns measures
---------------------------

The figure is no launch and capture skew. The sign-off command's timing
script writes the clock arrival of every register clock pin, leaving out
SRAM clock pins and clock gates, as the mean of the early and the late
arrival with the 5% derates, and the figure is the largest spread of those
arrivals over every clock, mode and corner. No path, uncertainty or
reconvergence credit enters it, and no limit is applied to it. In both runs
the largest spread is that of ``core_clk`` at the slow corner, on the
command's own extraction. Arrivals were checked in a timing session of our
own on the same database and parasitics, and agree within 0.1 ps.

===== ========== =========================================================== ===================== ============
run   role       clock pin                                                   place (um)            arrival (ns)
===== ========== =========================================================== ===================== ============
25    latest     ``g_lane[1]...g_column[14].imaginary_part[17]``             (757, 208)            2.513
25    earliest   ``g_lane[1]...g_column[17].real_part[10]``                  (763, 646)            1.913
13    latest     ``u_sequencer.sum_column[0]``                               (1128, 764)           2.198
13    earliest   ``u_boundary.g_entry[7].param_entry[1]``                    (1204, 321)           2.029
===== ========== =========================================================== ===================== ============

Both registers of run 25's pair lie in lane 1's tile. The early one is 22 um
inside the tile's north edge, fed by a gate copy and a buffer that stand on
the rows just north of the tile. The late one is 460 um inside the tile,
behind an accumulator gate whose buffer tree runs about 240 um east and
back twice. In run 25 no clock buffer and no gate copy lies inside either
lane tile: all 2,080 clock buffers and all 216 copies of lane gates are
outside, because placement keeps every cell that is not in a lane's group
out of that lane's tile, and cells that the tree adds join no group. Lane
registers up to 650 um from a tile edge are therefore clocked from buffers
on that edge, and the deeper a register lies, the later it is. In run 13
there were no tiles, and 590 clock buffers stood among the lane registers.

The project's own clock check reads 0.583 ns on the same layout. It takes
the late arrival on the flow's extraction and includes the SRAM clock pins;
its earliest pin in run 25 is the bin memory's clock at 1.858 ns, and in
run 13 the lane 0 bank's at 1.804 ns, which is why run 13's own figure
(0.375 ns) is more than twice the command's. The command's extraction
makes every arrival 0.10 to 0.20 ns later than the flow's.

The hold margin
---------------

The 8 ps are not on the skew pair, whose own hold slack at the fast corner
is 0.736 ns. The worst hold paths of run 25 are the reference inputs:

===================================================== ==============
path                                                  hold slack ns
===================================================== ==============
``ref_q[6]`` to ``u_capture.ref_word_q[6]``           0.0075
``ref_q[7]`` to ``u_capture.ref_word_q[7]``           0.0197
``ref_q[1]`` to ``u_capture.ref_word_q[1]``           0.0240
===================================================== ==============

The input delay counts from the clock arrival of the mean register
(0.873 ns, early), while the capture register is clocked at 0.981 ns
(late), and the data path is one input buffer of 0.060 ns. The clock side
was the same in run 13, but there timing repair had left a delay cell of
0.163 ns or two hold buffers on these inputs (slack 0.146 ns and more). In
run 25 the flow's own timing gave these paths 0.07 ns after repair, on its
own extraction, and the command's extraction takes most of that.

The static drop
---------------

Both runs have the same grid: Metal1 rails and TopMetal1 straps at
75.6 um, which the command feeds over their whole length. Every rail span
of run 25 has a full via stack at each end, and no strap or via is missing
at the worst points. The drop is almost all in the via stack from Metal1
to TopMetal1 (about 18 ohm at the command's cut resistances), so it follows
the current that one stack carries.

===== ===== ============= ============= ===========================================================
run   net   worst drop    at (um)       cells there
===== ===== ============= ============= ===========================================================
25    VDD   4.53 mV       (405, 673)    17 clock buffers of lane 1's pipeline tree in one 75.6 um span
25    VSS   4.22 mV       (510, 835)    17 clock buffers of lane 0's pipeline tree in one span
13    VDD   0.95 mV       (243, 930)    a trunk buffer and lane 0 registers
13    VSS   0.93 mV       (650, 1342)   the end of a rail at the lane 0 bank's halo corner
===== ===== ============= ============= ===========================================================

The worst stack of run 25 carries 235 uA against 49 uA in run 13, a ratio
of 4.8 that equals the ratio of the drops, while the mean stack current is
about the same (15.5 and 14.3 uA). The cause is the same as that of the
skew: the clock buffers of the lanes' trees cannot enter the tiles, so the
legalizer packs them into the first free rows outside them. The three rows
above lane 1's tile and the three below lane 0's hold 393 of the 2,080
clock buffers at 87 to 93% occupancy, and the row that each tile edge cuts
(the tiles were 657 um, 173.8 rows, high) stays empty beside them.

Fixes tried
-----------

Two changes follow from the cause, and both were tried in release 2.1's
trials (record *Release 2.1: trials on the power goal*). Tiles of whole
rows (657.72 um) alone gave a skew of 0.685 ns (run 36), where run 25 gave
0.583 ns on the same flow. Letting each buffer, delay cell and gate copy
that the tree and repair add join its lane's group, when everything it
drives is in that lane, brought the clock buffers into the tiles, but with
release 2.0's gate copies and tiles of whole rows it raised the skew to
0.883 ns and broke hold (run 27). Without the copies it gave the lowest power of the trials
(run 37) and still missed the skew limit. Neither change was kept, and the
drop was not measured after either, since only a whole sign-off run
measures it. The hold margin of the reference inputs was not changed.
