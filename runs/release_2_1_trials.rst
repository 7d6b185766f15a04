Release 2.1: trials on the power goal
=====================================

Release 2.0 (run 25) misses its power goal of less than release 1.1's
91.04 mW by 4.72 mW, and the power breakdown (record *Power by unit and
share*) puts 4.42 mW of that in the clock network: the copies of the clock
gates of 9 to 64 registers, which turned the boundary cell's 55 table gates
into 368 and each lane's 36 accumulator gates into 144, and the longer
trees of the lanes' pipeline registers. Runs 26 to 38 tried three lines of
attack on the release 2.0 floorplan and RTL, and none met the power goal
together with the clock limits. Runs 39 to 49 then gated the registers that
hold their value in most cycles, in the RTL, and met it with 9 mW to spare
(section *Gating the held registers*). Release 2.1 is built from the
layout of run 55 (record *Release 2.1*).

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

Gating the held registers (runs 39 to 49)
-----------------------------------------

The third attempt changes the RTL. The power breakdown of run 25, with
``scripts/held_registers.py`` (``make held-registers``) on sign-off's pin
activity and instance power, finds 2,346 registers that the workload clocks
in more than half of the cycles while their output changes in less than 2%
of them, with 12.60 mW of internal power. They sit on their unit's run
clock, which is gated only by ``~stall_q``, and hold through an enable
multiplexer. The specification (Clocks and resets, Clock gating of held
registers, commit dab86ed) was written before the first run: a word with a
load condition of its own is clocked through a ``clock_gate`` whose enable
is that condition with the unit's run condition, and synthesis may give up
to 87,200 cells for it. Design review row G-1 gives its tests.

The RTL of commit e2756d2 puts 2,559 registers behind 73 new gates in
the boundary cell, binning, capture, basis generator, sequencer, register
block and lanes. Words without a load condition of their own (the capture
port registers, ``product``, ``stage_address``) and groups of fewer than
eight registers stay on their unit's clock. The gates of four register
block words with a reset also open while the reset is low, so that a reset
held from power-up still clears them in simulation, where a closed gate
gives no edge. Run 39 is the function run of that commit: all 12 runs of
the top-level testbench bit-exact (``bench_update_cycles=198``), the unit
testbenches, and sign-off's lock, design, coverage (99.16% of lines,
98.20% of branches) and mutants checks (93.3% of all mutants and 90.0% of
control mutants caught) passing. Synthesis gives 81,684 cells by its own
count (87,001 for release 2.0), since the enable multiplexers go. On the
first layout the held registers fall to 405 with 2.24 mW.

Runs 40 to 49 laid the gated RTL out. Each is judged as above, and also by
the sign-off command's power check (``--only power``, about four minutes)
on its final layout, which reproduces run 25's 95.754 mW on run 25's
layout. The stage script's activity is now that of run 40's sign-off power
check, since run 25's would clock every gated register in every cycle.
Setup and hold are the flow's on its extraction.

==== ============================================ ============== ======== =============== ============= ========= ======= =========
run  trial                                        power (stage)  sign-off setup / hold    insertion /   overflow  lanes   span
                                                                 power    (final)         skew
==== ============================================ ============== ======== =============== ============= ========= ======= =========
40   gated RTL, flow of release 2.0               n/a            82.42    +0.087 / +0.069 2.689 / 0.825 1,493     761     814 / 642
41   copies for the accumulators and tables only  82.38 / 81.31  81.02    +0.083 / -0.642 2.720 / 0.802 1,267     757     814 / 642
42   small gates drive their registers directly   83.61 / 82.14  81.97    +0.064 / +0.067 2.407 / 0.589 1,005     759     814 / 642
43   as run 42, levels balanced                   83.61 / 82.14  81.97    +0.064 / +0.067 2.407 / 0.589 1,005     759     814 / 642
44   as run 42, routability-driven placement      84.62 / 83.00  82.62    +0.501 / +0.071 2.364 / 0.521 508       768     894 / 653
45   as run 42, placement density 0.56            84.84 / 83.56  83.08    +0.467 / +0.048 2.496 / 0.553 1,228     764     867 / 685
46   as run 44, cells padded by one site          87.00 / 84.84  83.53    +0.238 / -0.331 2.921 / 1.018 474       764     894 / 695
47   as run 44, stronger cell inflation           83.58 / 81.82  81.53    +0.192 / +0.048 2.343 / 0.589 424       768     887 / 658
48   root buffers moved (faulty selection)        n/a            n/a      +0.110 / -0.248 2.824 / 0.860 485       n/a     n/a
49   root buffers moved to their registers        n/a            82.90    +0.194 / +0.069 2.404 / 0.556 500       768     894 / 653
==== ============================================ ============== ======== =============== ============= ========= ======= =========

Run 40 took release 2.0's flow unchanged and came in at 82.42 mW, 13.3 mW
below run 25, but missed the clock limits. The tree builder put a root
buffer behind every new gate and copy and legalized it wherever there was
room. Lane 1's ``u_data_gate`` stood at (540, 234) beside its six
registers, and its buffer at (589, 684), outside the tile that keeps out
every cell of no group, so those registers came at 2.689 ns. The
sequencer's ``slot_column`` gates hung three leaf levels deep. Hold repair
doubled to 980 buffers, and the first global route overflowed along the
tiles' inner edges. Copying only the accumulator and table gates (run 41)
made it worse.

Run 42 removed the single root buffer of every gate or copy of at most
eight registers and let the gate drive them. The own clock check passed
(2.407 / 0.589 ns), and balancing the tree's levels (run 43) changed
nothing. It failed sign-off's clock slew limit, though: run 44's partial
sign-off run found 3,470 clock pins over 0.150 ns at the typical corner,
up to 0.354 ns. The kit's only clock gate is a size 1, and a group of eight
registers spans 25 to 450 um, so even the closest groups read 0.15 to
0.22 ns at the slow corner on the flow's extraction.

The overflow followed the placement, not the tree. Without the enable
multiplexers, 120 of the boundary cell's ``inner_sum_q`` registers moved
west into the band between the tiles, and the global route's hot spots lay
on the tiles' inner edges, where Metal2 carries the lanes' read
multiplexers (``a22oi`` cells) down to their outputs. Routability-driven
placement (run 44) halved the overflow and added 0.44 ns of setup slack. A
lower density (run 45), padding (run 46) and stronger inflation (run 47)
did no better on the sum of overflow, skew and slack.

Run 48 moved root buffers to their registers instead of removing them,
but the script's selection also took the root buffers of trees whose loads
were further buffers, and the lanes' pipeline registers came up to 0.4 ns
late. Run 49 takes only buffers whose loads are all registers, moves each to
the centre of its registers, and puts it in its gate's placement group, so
that inside a lane's tile it is legalized beside them. It passed the own
clock check (2.404 / 0.556 ns), and the sign-off command's slack, clocks
and electrical checks (``--only``, setup +0.064 ns, hold +0.044 ns, clock
skew figure 0.450 ns, clock slew 0.123 ns) and power check (82.90 mW).
Run 49 is the flow of commit 5e9eba9, and ``make`` at eight threads gave
the identical layout.

Not run on runs 40 to 48: the whole sign-off, and on run 49 every check
but slack, clocks, electrical and power.

The first release run and what it found (runs 50 to 55)
-------------------------------------------------------

Run 50, ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
commit f312517 (run 49's layout), ended SIGNOFF FAIL: 29 checks passed,
DRC and LVS among them, with 82.90 mW on the workload, but the RTL check
stopped with an error. Its reading of the RTL kept cells of kind
``$mem_v2`` that no flop mapping takes: the boundary cell's history, issue
and source arrays, which the gating had made arrays written entry by entry
on four or two clocks of their own. Of the own checks, the floorplan check
failed too (the scan netlist fills 51.75% of the core, not 53%) and the
span check failed as listed; the others passed.

Commit 201e8e4 makes each such entry a register inside its generate block,
with the array a net. Its function run (run 51) passed the lock, design,
bench, coverage, mutants (29 of 30, 19 of 20) and RTL checks. Commit
94c531c holds the floorplan check to the frozen outline (the die of
release 1.0's freeze and at most 53% utilization), since the outline was
sized from the frozen RTL and kept since, and adds a case that grows the
die, which the self-test sees refused. The utilization bound itself was not
shown failing on a bad input.

==== ============================================ ============== ======== =============== ============= ========= ======= =========
run  trial                                        power (stage)  sign-off setup / hold    insertion /   overflow  lanes   span
                                                                 power    (final)         skew
==== ============================================ ============== ======== =============== ============= ========= ======= =========
52   registers of their own, flow of run 49       n/a            n/a      +0.320 / +0.076 2.514 / 0.645 372       n/a     n/a
53   as run 52, tree of buffers of size 4 to 16   83.81 / 82.08  81.22    +0.335 / +0.065 2.360 / 0.489 328       768     776 / 1,000
54   as run 53, setup margin 0.2 ns               as run 53      n/a      as run 53       as run 53     328       768     776 / 1,000
55   as run 53, setup margin 0.3 ns               83.81 / 82.54  81.77    +0.579 / +0.068 2.337 / 0.473 313       768     776 / 1,000
==== ============================================ ============== ======== =============== ============= ========= ======= =========

The renamed registers moved the layout (run 52), and the own clock check
failed at 0.645 ns: a gate copy of the register block's bank words hung
behind a leaf ``sg13g2_buf_2`` that drove five loads at 0.42 ns of slew,
0.3 ns later than the median. With the tree's buffers limited to sizes 4,
8 and 16 (run 53) the skew fell to 0.489 ns, and the overflow to 328 edges.
Sign-off's partial run then failed setup at -0.100 ns on a register block
path (``ring_target`` to ``response_data``) that the flow read at
+0.335 ns: an ``sg13g2_a22oi_1`` and an ``sg13g2_buf_1`` of the read
multiplexer drove 83 and 184 fF with over 1 ns of slew, which sign-off's
maximum RC at the slow corner makes 0.44 ns slower than the flow's single
set of wire values. A setup margin of 0.2 ns on the global routes left
every path as it was (run 54). A margin of 0.3 ns (run 55) repaired it:
sign-off's slack, clocks and electrical checks passed with setup
+0.417 ns, hold +0.044 ns, a clock skew figure of 0.463 ns and a clock
slew of 0.109 ns, and its power check gave 81.77 mW. Run 55 is the flow of
commit 569df89, and ``make`` at eight threads gave the identical layout;
release 2.1 is built from it (record *Release 2.1*).

Two targets stay unmet. The span of the accumulator and table gates is 776
and 1,000 um against 150 um, since only the arrays met it. Global routing
still has 313 gcell edges over capacity where detailed routing starts,
which detailed routing cleared. Both are listed in ``signoff/pending``.

The span and overflow targets after release 2.1 (runs 57 to 75)
----------------------------------------------------------------

Runs 57 to 75 tried two further lines on the span of the accumulator and
table gates, and three placements against the overflow, on release 2.1's
RTL and flow. Each was judged as runs 40 to 55, with the sign-off
command's power check on its final layout. None met either target
together with the other limits, and release 2.1's layout stays as it is.
Runs 57 to 71 and 74 ran as settings inserted after ``flow/setup.tcl`` in
copies of the place, clock-tree and route scripts (the commit column gives
their start time). Commits 806a951 and 2e14cb0 hold the two span lines as
settings that are off by default, and runs 72, 73 and 75 repeat runs 58,
63 and 66 from them with the same figures. Spans are the largest of the
accumulator and of the table gates in um, on the final layout.

==== ============================================ ============== ======== =============== ============= ========= ======= ===========
run  trial                                        power (stage)  sign-off setup / hold    insertion /   overflow  lanes   span
                                                                 power    (final)         skew
==== ============================================ ============== ======== =============== ============= ========= ======= ===========
55   release 2.1 (reference)                      83.81 / 82.54  81.77    +0.579 / +0.068 2.337 / 0.473 313       768     776 / 1,000
57   clock nets of the array gates weighted 10    85.87 / 84.39  83.68    +0.512 / +0.047 2.343 / 0.494 609       768     234 / 341
58   weight 30                                    85.16 / 84.19  84.11    +0.432 / +0.053 2.374 / 0.498 1,033     768     142 / 179
59   weight 100                                   85.84 / 84.73  84.27    +0.055 / +0.074 2.441 / 0.621 2,080     768     139 / 226
60   weight 30, tables 60                         86.88 / 85.51  85.00    +0.204 / +0.051 2.403 / 0.523 1,012     768     170 / 196
61   as run 60, no copies of the array gates      82.02 / 81.00  80.36    +0.328 / +0.066 2.687 / 0.769 1,866     768     166 / 186
62   weight 20, tables 40, density 0.56           85.66 / 83.75  82.84    +0.131 / +0.070 2.380 / 0.481 351       768     241 / 264
63   lane arrays in two tiers, 35 um pitch        89.39 / 88.72  85.54    +0.344 / +0.044 2.385 / 0.595 1,926     768     110 / 1,046
64   as run 63, 42 um pitch                       87.43 / 86.95  85.26    +0.423 / +0.062 2.327 / 0.577 2,171     768     110 / 987
65   as run 63, 48 um pitch                       90.92 / 90.61  87.56    +0.002 / +0.073 2.326 / 0.629 2,246     768     110 / 960
66   lane arrays of four-word groups, shared      89.51 / 89.05  86.28    -0.144 / +0.068 2.529 / 0.583 2,652     764     110 / 985
     cells fixed, 30 um pitch
67   weight 30, tables 60, density 0.56           85.95 / 84.35  84.03    +0.307 / +0.060 2.253 / 0.428 458       768     159 / 166
68   weight 40, tables 150, density 0.56          85.23 / 84.97  83.81    +0.310 / +0.070 2.482 / 0.646 4,529     768     134 / 204
69   density 0.56                                 84.95 / 83.29  82.64    +0.628 / +0.062 2.245 / 0.447 470       764     817 / 658
70   read multiplexer cells padded by one site    84.51 / 82.76  82.38    +0.316 / +0.061 2.351 / 0.510 556       768     822 / 724
71   padded by two sites                          85.08 / 83.50  82.79    +0.580 / +0.067 2.388 / 0.583 400       768     934 / 655
74   no copies of the array gates                 80.83 / 79.44  78.83    +0.450 / +0.051 2.346 / 0.506 335       768     770 / 1,000
==== ============================================ ============== ======== =============== ============= ========= ======= ===========

Clock nets weighted (runs 57 to 62, 67 and 68)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer minimizes the sum of each net's length times its weight.
Before the tree is built, an array gate's clock net joins the gate to its
30 or 48 registers, so a weight on that net alone pulls one word together
while every data net keeps a weight of one. At a weight of 30 (run 58)
every accumulator gate met the bar (142 um at most, 99 um median) and the
table gates came to 179 um (137 um median), with the clock limits met and
84.11 mW on the workload. No weight met the table bar as well: doubled
weights for the 48-bit table words (runs 60, 67) and more (run 68) left
them at 166 to 204 um, and a weight of 100 (run 59) broke the skew limit.

The weights cost what the arrays of the first attempt cost. The pictures
below show lane 0's file on the placed layouts of run 55, run 72 (run
58 repeated) and run 66, with the accumulator registers coloured by bit and
every other cell in grey (``scripts/register_file_picture.py``, window
340 to 1,010 um by 840 to 1,250 um). Run 55's placer lays the file
out bit by bit. With the weights, each word is a compact upright block and
the 36 blocks form a ring around the read multiplexer cells, which the
placer gathers in the middle of the file. Each register's output then runs
to the centre, and the vertical congestion sits inside the file: at the flow's density the overflow rose from 313 to
between 609 and 2,080 edges, and sign-off's power by 1.9 to 3.2 mW, from
the longer data nets (runs 57 to 60). A lower density (runs 62 and 67)
brought the overflow down to 351 and 458 edges, with the lanes' gates over
the bar again (241 and 159 um), and a heavier table weight at that density
(run 68) raised it to 4,529. Without copies of the array gates (run 61) the
power fell to 80.36 mW, the lowest of all layouts, but the gates' buffer
trees left the accumulator registers 0.77 ns apart.

.. image:: register_file_2_1.png
   :width: 32%
.. image:: register_file_weights.png
   :width: 32%
.. image:: register_file_bit_rows.png
   :width: 32%

Bit-row arrays (runs 63 to 66)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third line builds the layout that the placer did not find. After the
first placement, each lane's 36 accumulator words are fixed as upright
columns, bit b of every word in row b, centred where that placement put the
file, so that the read multiplexers can run along the rows. In runs 63 to
65 the real words formed one tier and the imaginary words the other, with
the columns in index order (synthesis pairs columns 1 and 2, 3 and 4, and
so on in its ``a22oi`` cells), and the logic cells fed by the registers
started at the centre of their inputs. Every accumulator gate met the bar
at 110 um. The logic did not stay: each register's input gate and
multiplexer cells ended a median 93 and 96 um away, against 7 and 36 um in
release 2.1, and overflow was 1,926 to 2,246 edges at pitches of 35 to
48 um. Two causes were found. The fixed registers filled half of every row
of the array, more than the placer's density target of 0.62 leaves for the
logic that they need. And synthesis shares each input gate
(``clear ? 0 : total``, one ``nor2``) between a column's real and imaginary
bit, which the two tiers placed 128 um apart, so 540 short nets per lane
became vertical ones.

Run 66 therefore placed each pair of columns as a group of its four words
(real, imaginary, imaginary, real), with each column's input gates between
its real and imaginary bit and the four multiplexer cells that take the
same bit of both columns in the middle, all fixed in every row for the
placement and free again for repair. The input gates then stood 14 um and
the multiplexer cells 22 um from their registers, but the overflow rose to
2,652 edges and setup to -0.144 ns. The array covers 605 x 238 um of the
tile's 1,000 x 657 um, the lane's multipliers, bank registers and input
registers were placed around it, and the congestion moved to the rows between
the array and the tile's inner edge, which the lane's nets to the boundary
cell now cross. The table arrays were not built on this line, since
the lane arrays alone missed the overflow, power and setup.

The overflow (runs 69 to 71 and 74)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's remaining overflow lies along lane 0's inner tile edge
(x 400 to 800 um, y 780 to 900 um) and in a smaller patch on lane 1's,
284 of its 313 edges vertical, in gcells that carry the accumulator
registers' outputs, the read multiplexer cells (anonymous nets, 2,682 of
the 3,480 net crossings there), the bank's access data and read registers,
and the leaf nets of the accumulator gates' copies. The first global route
already ends with 94 edges over capacity before any repair, so the
placement, not the router, is short of vertical tracks there. A lower
density (run 69) and padding the 2,826 read multiplexer cells by one or two
sites (runs 70 and 71) moved the overflow to 470, 556 and 400 edges.
Without copies of the array gates (run 74) the clock network shrank by
about 3 mW at the clock-tree stage, sign-off's power check gave 78.83 mW
and the clock limits held, but the overflow stayed at 335 edges.

The span bar after these runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three different attempts have now missed the span bar: register arrays
without their logic (runs 26 to 33), weighted clock nets (runs 57 to 62,
67 and 68) and bit-row arrays with their shared cells (runs 63 to 66).
Each met it for the lanes' gates, and none for the table gates together
with the clock limits. Every layout that met it for the lanes overflowed
global routing by 1,000 edges or more and cost 2.0 to 5.8 mW on sign-off's
power check. The bar stays in ``signoff/pending``.

Not run: the whole sign-off on any of runs 57 to 75, table arrays on the
bit-row line, and a bit-row array whose tile is enlarged to give the lane's
other logic room, which would change the frozen floorplan.

The overflow at its cause (runs 76 to 118)
------------------------------------------

Release 2.1's first layout (run 56) had 313 gcell edges over their
adjusted capacity where detailed routing started, along the lane tiles'
edges. Three causes were read from that layout. The band between the
tiles was filled with the boundary cell's table registers. Every cell that
the flow adds and that serves a lane (repair and tree buffers, inverters,
delay cells) belongs to no placement group, so legalization kept it out of
the tile: 1,300 repair and 499 clock buffers of run 56 stood along the tile
edges, with their nets crossing them. And the 3,005 buffers that synthesis
chose before the cells had places stayed in the netlist, which the placer
itself points out.

Runs 76 to 112 ran at four threads as settings inserted after
``flow/setup.tcl`` (start times in the run table), runs 113 to 118 as
``make`` at eight threads on the flow of main, whose last state is commit
ffee449. Overflow is counted on the route after the repair; runs 96 and 104
read 2 edges at the time, because an incremental route that leaves no edge
over writes no congestion report and the first route's report was still in
place. The route stage now moves the first report aside and counts the
second (commit ffee449).

==== ============================================ ============== ======== =============== ============= =========
run  trial                                        power (stage)  sign-off setup / hold    insertion /   overflow
                                                                 power    (final)         skew
==== ============================================ ============== ======== =============== ============= =========
56   release 2.1, first layout (reference)        83.81 / 82.54  81.77    +0.579 / +0.068 2.337 / 0.473 313
76   soft blockage over the band                  84.17 / 82.47  82.34    +0.325 / +0.070 2.251 / 0.481 160
77   hard blockage over the band                  84.97 / 84.04  83.50    +0.175 / +0.067 2.664 / 0.721 1,383
78   band, and strips east of the tiles           85.04 / 83.56  82.73    +0.594 / +0.070 2.374 / 0.550 103
79   band, clock nets weighted 30 and 60          85.40 / 84.42  84.26    +0.543 / +0.072 2.326 / 0.482 960
80   band, no copies of the array gates           81.06 / 79.38  79.24    +0.451 / +0.080 2.604 / 0.779 148
83   run 78, tiles 700 um high                    84.47 / 82.66  82.32    +0.280 / +0.063 2.252 / 0.514 148
84   run 78, tiles 680 um high                    85.23 / 83.62  82.85    +0.394 / +0.059 2.321 / 0.494 123
85   run 78, tiles 1,050 um wide                  86.04 / 84.27  83.00    +0.266 / +0.076 2.380 / 0.524 65
86   run 78, tiles 1,100 um wide                  84.97 / 83.26  82.74    +0.405 / +0.065 2.241 / 0.471 56
87   run 85, strips 70 um wide                    84.51 / 82.58  82.29    +0.478 / +0.069 2.339 / 0.496 48
88   run 85, full global route after repair       86.04 / 84.27  83.00    +0.277 / +0.067 2.379 / 0.521 52
89   added cells join their lane                  83.46 / 81.81  80.64    +0.285 / +0.065 2.489 / 0.676 55
90   run 89 and the band                          84.66 / 83.07  82.51    +0.435 / +0.067 2.513 / 0.645 50
91   run 89 and run 87's floorplan                85.14 / 83.59  83.08    +0.507 / +0.071 2.630 / 0.674 30
92   run 89, two-buffer roots cut                 83.43 / 81.67  80.51    +0.357 / +0.030 2.444 / 0.618 75
93   run 92 and the band                          84.67 / 83.11  82.83    +0.183 / +0.061 2.508 / 0.541 25
94   run 92 and run 87's floorplan                85.35 / n/a    n/a      n/a             n/a           25
95   run 93, synthesis buffers removed            85.24 / 83.31  82.07    +0.273 / +0.031 2.565 / 0.718 12
96   run 92, synthesis buffers removed            84.57 / 82.69  81.92    +0.577 / +0.050 2.422 / 0.562 0
97   run 95, strips east of the tiles             84.50 / 82.23  81.50    +0.326 / +0.040 2.540 / 0.624 9
98   run 96, tiles' inner two rows kept free      83.48 / n/a    n/a      n/a             n/a           10
99   run 96, tiles' inner row kept free           84.15 / 82.63  81.49    +0.614 / +0.060 2.406 / 0.551 14
100  run 96, band blocked east of 500 um          84.66 / 82.46  81.58    +0.431 / +0.013 2.531 / 0.674 9
101  run 96, tree roots beside their gates        84.19 / n/a    n/a      n/a             n/a           4
102  run 100, tree roots beside their gates       84.81 / 82.81  81.73    +0.525 / +0.070 2.433 / 0.574 10
103  run 95, tree roots beside their gates        85.11 / 82.99  81.92    +0.282 / +0.069 2.346 / 0.505 8
104  run 96, cells at the edges over padded       84.57 / 82.68  81.90    +0.572 / +0.052 2.421 / 0.552 0
105  run 103, cells at the edges over padded      85.11 / 83.01  81.93    +0.282 / +0.069 2.337 / 0.503 14
106  run 101, cells at the edges over padded      84.19 / n/a    n/a      n/a             n/a           11
107  run 96, placement density 0.60               84.17 / 82.07  81.23    +0.564 / +0.056 2.349 / 0.513 5
108  run 96, placement density 0.58               85.07 / 83.08  81.94    +0.473 / +0.030 2.392 / 0.526 5
109  run 103, placement density 0.60              83.77 / 81.97  81.55    +0.616 / +0.022 2.399 / 0.554 50
110  run 96, placement with the router's          83.90 / 81.96  80.87    +0.277 / +0.037 2.421 / 0.671 2
     adjustments
111  run 96, placement aims at 0.9 of capacity    84.08 / 82.02  81.42    +0.584 / +0.062 2.355 / 0.557 1
112  runs 110 and 111                             83.75 / 81.35  80.91    +0.432 / +0.056 2.302 / 0.534 2
113  run 96 as make                               n/a            n/a      +0.549 / +0.055 2.408 / 0.621 0
114  run 113, tree roots beside their gates       n/a            n/a      +0.507 / +0.061 2.249 / 0.545 4
115  run 114, placement with the router's         n/a            80.68    +0.548 / +0.070 2.222 / 0.489 2
     adjustments
116  run 115, placement aims at 0.9 of capacity   n/a            n/a      +0.347 / +0.066 2.178 / 0.545 3
117  run 115 and the band                         n/a            n/a      +0.598 / +0.077 2.330 / 0.476 38
118  run 115, placement density 0.60              n/a            n/a      +0.470 / +0.070 2.238 / 0.453 5
119  run 115 with the scan port fix               n/a            n/a      +0.484 / +0.076 2.220 / 0.482 3
==== ============================================ ============== ======== =============== ============= =========

Runs 81 and 82 placed only (clock nets weighted, with the nets into the
accumulators' input gates weighted 5 and 15 as well): the accumulator gates
met the span bar (143 and 142 um) and the table gates came to 151 and
162 um, with the files in the same ring as run 58. Runs 94, 98, 101 and 106
stopped at global route on their setup slack (-0.586, -0.505, -0.612 and
-0.634 ns, against the flow's floor of -0.1 ns).

The band and the tile edges (runs 76 to 88)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft blockage over the band (run 76) moved the boundary cell's tables
east of the tiles and halved the overflow to 160 edges, at the same power.
A hard one (run 77) left no room for the repair's buffers on the lanes'
paths and broke the skew limit. Strips kept free east of the tiles (run 78)
and wider tiles (runs 85 to 87) brought it to 48 edges. What remained
stood inside the tiles near their east edge, at x 1,000 to 1,044 um
whatever the tile's width, and the layout showed why: in run 87, 543 clock
buffers that drive only lane registers stood outside the tiles, many of
them in the columns just east of the edge, and their nets ran back into the
lane.

Added cells in their lane (runs 89 to 118)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Letting every added cell whose loads all lie in one lane join that lane's
group before each legalization (run 89) brought the overflow from 313 to
55 edges on release 2.1's floorplan, and 2,633 cells joined at placement
alone. It broke the skew limit at 0.676 ns, from eight accumulator
registers at 2.489 ns behind a copy whose tree had two buffers in a chain
(0.38 ns). Cutting such chains to one buffer (run 92) removed that stage
but left 0.618 ns, from lane 0's ``inner_sum`` registers. Removing
synthesis's buffers before placement (runs 95 and 96)
took the overflow to 12 and to none, and the lane groups, the cut chains
and the removed buffers together (run 96) met every clock limit, with
81.92 mW on sign-off's power check.

From there the overflow moved between none and 14 edges with every change
(runs 97 to 112), each time at a few gcell edges over by one track, about
half of them in the columns of the TopMetal1 straps, whose via stacks down
to the Metal1 rails leave 11 vertical tracks against 17 elsewhere. Route
stage experiments did not remove them. From run 115's clock-tree layout
(2 edges), routing again every net near those edges, 150 congestion
rounds, and a route without timing weights left 2, 2 and 6 edges. From
run 114's (4 edges), routing again the nets through those edges, with or
without padding the cells there, left 4 or 5. Padding the cells at those
edges in the trials (runs 104 to 106) left the count where it was or
raised it.

At eight threads (runs 113 to 118) the same flow gave no overflow (run 113)
but a skew of 0.621 ns, from lane 1's run gate, whose tree's root buffer
stood 367 um away, and from lane 0's bank clock, which the move on the
global routes placed 0.135 ns earlier than its estimate. Moving the root of
each larger gated tree beside its gate (run 114) met the skew limit with
4 edges over, and letting the placer judge congestion with the router's
layer adjustments (run 115) gave 2 edges, an own clock check of 2.222 and
0.489 ns, setup +0.548 ns and hold +0.070 ns on the flow's extraction, and
sign-off's slack, clocks, electrical and power checks passing with
80.68 mW. Runs 116 to 118, with a lower aim for the placer's routing
demand, the band blocked and a lower density, gave 3, 38 and 5 edges.

The first release run of this flow (run 120, commit 19b0e7a) was stopped
when sign-off's structure check failed: ``scan_out[0]`` had two drivers
that can fight. Synthesis drives each ``scan_out`` port through a buffer
from the constant that the RTL ties it to, and the same constant feeds
other logic. With the synthesis buffers removed, the port's net became
that constant, and when scan stitching moved the port to its chain's AND
gate, the constant kept the net named ``scan_out[0]``, which the netlist
joins to the port. Commit d9e95d0 renames such a net. Run 119 is ``make``
at eight threads with that fix (so numbered before the run that found the
fault): 3 edges over, an own clock check of 2.220 and 0.482 ns, setup
+0.484 ns and hold +0.076 ns on the flow's extraction, and sign-off's
structure and routing checks passing on it.

Run 119 is release 2.1's layout from now on (record *Release 2.1*). The
overflow target is still missed, by 3 gcell edges where detailed routing
starts, after three different attempts: spreading the cells (routability,
inflation, density, padding and blockages), the flow's added cells in
their tiles with synthesis buffers replaced from the places, and more
routing effort (a second full route, rerouting the nets through the edges,
more congestion rounds). It stays in ``signoff/pending`` with that figure.
The span bar is unchanged by these runs (879 and 804 um on run 119).

Not run: the whole sign-off on runs 76 to 119, but for four of its checks
on run 115 and three on run 119;
a power grid with fewer via stacks in the strap columns; and run 74's
finding on release 2.1's first flow, that without copies of the array gates
sign-off's power falls to 78.83 mW, was not tried on this flow.
