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
