Release 2.1: trials on the power goal
=====================================

Release 2.0 (run 25) misses its power goal of less than release 1.1's
91.04 mW by 4.72 mW, and the power breakdown (record *Power by unit and
share*) puts 4.42 mW of that in the clock network: the copies of the clock
gates of 9 to 64 registers, which turned the boundary cell's 55 table gates
into 368 and each lane's 36 accumulator gates into 144, and the longer
trees of the lanes' pipeline registers. Runs 26 to 38 tried three lines of
attack on the release 2.0 floorplan and RTL. None met the power goal
together with the clock limits, so release 2.1 was not cut, and release 1.1
stays the signed-off release.

How the trials were judged
--------------------------

Each trial ran the flow from the scan-inserted placement to the final
layout (about four minutes at five threads), and was judged on the
placement's and the clock tree's slack, the global-route overflow where
detailed routing starts, the lanes' distance from their banks, the span of
the clock gates, the own clock check on the final layout, and power at two
stages. Power comes from ``scripts/stage_power.tcl`` (``make stage-power``):
the typical corner, with the workload's activity of run 25 applied by pin
name, on wires estimated from the placement of the clock-tree stage, or on
the flow's extraction of the final layout. Cells that run 25 does not have
(new buffers and copies) take the activity propagated from their drivers.
On run 25's own final layout the script gives 95.86 mW against sign-off's
95.754 mW, and at its clock-tree stage 97.70 mW, so the stage figure reads
about 1.8 mW above the final one. Each power table was split by
``scripts/power_breakdown.py``.

The commit column of the run table gives 84525ef for every trial: the flow
of that commit holds every change tried, and each trial set its own values
after ``flow/setup.tcl`` in copies of the place, clock-tree and route
scripts. Run 26 used the tile height of release 2.0 (657 um), the
others a tile of whole rows (657.72 um). Run 26 ran before the lane groups were
written, which equals leaving them out. One further trial,
whose route stage ran a script that was edited while it ran, and one that
was stopped for the same reason, are not counted.

Results
-------

Power is in mW (clock-tree stage / final layout), slack and the clock
figures in ns, the lanes' figure in um, overflow in gcell edges over their
adjusted capacity where detailed routing starts (after the repair on the
global routes), and the span is the largest span of an accumulator or
table gate in um (lanes / tables).

==== ============================================ ============== =============== ============= ========= ======= =========
run  trial                                        power          setup / hold    insertion /   overflow  lanes   span
                                                                 (final)         skew
==== ============================================ ============== =============== ============= ========= ======= =========
25   release 2.0 (reference)                      97.70 / 95.86  +0.251 / +0.008 2.441 / 0.583 66        758     734 / 619
26   arrays, no copies                            98.47 / 99.23  +0.290 / +0.051 2.895 / 1.136 6,135     712     110 / 104
27   2.0, tree cells join lane groups             98.43 / 96.56  +0.083 / -0.425 2.768 / 0.883 4         739     739 / 630
28   arrays, no copies, lane groups               96.05 / 95.09  +0.364 / +0.062 2.728 / 0.985 3,940     714     110 / 104
29   arrays with copies, lane groups              99.29 / 98.85  +0.497 / +0.086 2.546 / 0.774 4,620     716     110 / 104
30   arrays at wide pitch, no copies              98.09 / n/a    n/a             n/a           3,451     676     110 / 104
31   lane arrays only, wide pitch                 98.63 / n/a    n/a             n/a           1,735     686     110 / 638
32   no copies, lane groups                       94.20 / n/a    n/a             n/a           3         741     739 / 630
33   arrays of word blocks, no copies             97.25 / n/a    n/a             n/a           2,887     687     86 / 92
34   no copies, skew bound 0.15 ns                95.61 / 93.96  +0.394 / +0.058 2.563 / 0.686 90        748     739 / 630
35   copies for the accumulators only             96.50 / 94.95  +0.413 / +0.086 2.586 / 0.708 85        748     739 / 629
36   2.0 on tiles of whole rows                   98.20 / 96.39  +0.163 / +0.042 2.459 / 0.685 92        748     739 / 629
37   no copies, lane groups (run 32 again)        94.21 / 92.22  +0.105 / +0.068 2.656 / 0.697 10        737     739 / 630
38   as run 37, skew bound 0.15 ns                95.75 / 93.87  +0.072 / -0.248 2.645 / 0.703 8         739     739 / 630
==== ============================================ ============== =============== ============= ========= ======= =========

Runs 30, 31 and 33 stopped ahead of detailed routing on their overflow,
and run 32 in the clock rounds after detailed routing, where the flow found
no register behind the lane 1 bank's read data: repair had put an inverter
pair on that path, and the flow and the own clock check followed buffers
only. Both now follow inverters too, and run 37 repeats run 32. The
lanes' figure of the runs that stopped is that of the clock-tree stage.

Register files as arrays (runs 26, 28 to 31 and 33)
----------------------------------------------------

The first attempt placed each lane's accumulator file, and the boundary
cell's parameter, gain and diagonal tables, as arrays of upright words, each
word beside its clock gate and with bit positions in rows, centred between
the registers that feed the file and those it feeds (specification at
commit 7c6ef4b). It met its span bar with 110 um for a lane word and 104 um
for a table word (86 and 92 um as word blocks), against 734 and 619 um in
run 25. Without copies, the clock network at the clock-tree stage fell by
4.6 mW (run 28 against run 25):

========================= ======== ======== =========
share (clock-tree stage)  run 25   run 28   run 37
========================= ======== ======== =========
clock buffers             21.63    18.13    18.57
clock gates               1.67     0.48     0.37
flops                     46.33    46.54    46.32
logic                     16.41    16.81    16.57
repair buffers            5.72     8.11     6.43
SRAMs                     5.95     5.95     5.95
total                     97.70    96.05    94.21
========================= ======== ======== =========

The arrays give back most of it in data wiring. Every accumulator output
drives the first cells of the two read multiplexers, which synthesis built
from ``a22oi`` cells that pair words of one bit, and in an array those
cells stand 100 to 200 um from the register (for example
``g_lane[0]...g_column[5].real_part[7]`` at (654, 983) into two cells at
(802, 975) and (856, 968) in run 33). The placer's own arrangement, bit by
bit across words, keeps these nets short, which is why it chose it. The
repair buffers rose by 2.4 to 3.7 mW, and global routing overflowed by
1,700 to 6,100 gcell edges in every array layout: a wider word pitch
(run 30), the lanes alone (run 31) and compact word blocks with channels
between them (run 33) all overflowed. The dense arrays also left the
legalizer no room near a word for the buffers behind its gate: in run 28
the buffers of one lane word stood 350 um away, and its registers came
0.7 ns after the median. With copies (run 29) the clock network's saving
was lost and power rose to 98.85 mW. The arrays were not kept.

The clock tree (runs 32, 34, 35, 37 and 38)
-------------------------------------------

The breakdown's own cause is the copies, and the arrays showed that taking
them away recovers the clock power whatever the placement. Runs 32 and 37
built the tree with no copies and with the tree's and repair's cells
joining their lane's group, so that the lanes' trees are built inside the
tiles, the cause of both the skew and the static drop of release 2.0
(record *Release 2.0: the skew figure, the hold margin and the static
drop*). Run 37 has the lowest power of every layout, 92.22 mW on the
flow's extraction, 3.6 mW below run 25 on the same measure. At the
clock-tree stage its clock network is 4.4 mW smaller and its repair
buffers 0.7 mW larger. It misses
the skew limit: 0.697 ns against 0.6 ns, from the clock pin of lane 1's bank
at 1.959 ns to accumulator registers at 2.656 ns behind their gates' own
buffer trees. A tighter skew bound for
the tree builder (runs 34 and 38) did not narrow the spread and cost hold.
Copies for the accumulators alone (run 35) kept the tables' saving and
gave 94.95 mW, with a skew of 0.708 ns.

Tree cells in the lane groups, with the copies of release 2.0 and tiles of
whole rows (run 27), raised the skew to 0.883 ns and broke hold, and tiles of whole
rows alone (run 36) gave 0.685 ns where run 25 gave 0.583 ns on the same
flow. Release 2.0's skew margin is therefore narrow enough that a change of
two rows moves it over the limit, and no trial of this record meets the
skew limit.

Where this leaves the goal
--------------------------

No layout that meets the clock limits came below run 25's 95.75 mW, and
the best layout (run 37, 92.22 mW on the flow's measure) is still 1.2 mW
over the goal and misses the skew limit. The goal stays open in
``signoff/pending``. The three lines tried are the arrays (attempt 1) and
two changes to the tree (no copies, and copies for the accumulators
alone), so the two further attempts are both of one kind, the tree, and
the goal is not yet a miss under the rule of three different attempts.

The breakdown points to the next attempt. On run 25's workload, 2,771
registers are clocked in more than half of the cycles while their outputs
change in less than 2% of them, and their own internal power is 14.8 mW:
the boundary cell's ``alpha_history``, ``negated_re``, ``negated_im`` and
``mantissa_history`` (408 registers, 2.0 mW), binning's four
``*_lower_q`` and ``*_upper_q`` words with ``memory_data_q``,
``left_q`` and ``right_q`` (448 registers, 2.4 mW), the basis generator's
``next_terms`` and the register block's held words. Gating these in the RTL
is the attempt that differs from the tree, and it was not made here.

Two of release 2.1's targets are also unmet in every trial without arrays:
the span of the accumulator and table gates (734 and 630 um against 150 um),
which only the arrays met, and the overflow where detailed routing starts,
which is 66 to 94 gcell edges with release 2.0's tree and 3 to 10 with the
lanes' trees inside their tiles. A full second global route after the
repair did not clear it (80 to 94 edges in runs 34 to 36). Both stand in
``signoff/pending``.

Not run: no trial had a whole sign-off run, so the static drop, the
sign-off command's timing and its power were not measured on any of them;
the power figures are the project's stage script on the flow's own
extraction. The flow of main is release 2.0's again, with the inverter fix
of the clock rounds and of the own clock check, which changes nothing on
run 25's layout.
