Runs
====

One row for each run of the flow that decided something. Setup slack is at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns uncertainty, hold at
the fast corner, both with ideal clocks before the clock tree. Overflow is
the global placer's final overflow. Area is the standard-cell area of the
scan-inserted netlist, which sizes the core. The record of each run gives
the paths, the diagnosis and the fix.

=== ======== ================= ========= ======== ======== ======== ========= ===== =============== =========================
run commit   stage reached     cells     WNS ns   TNS ns   hold ns  overflow  DRC   cell area um2   record
=== ======== ================= ========= ======== ======== ======== ========= ===== =============== =========================
1   (04:00)  placement         87,340    +0.101   0        -0.376   0.0999    n/a   1,461,445       first_synthesis.rst
2   e0393c2  placement         87,107    -0.317   -0.540   -0.301   0.0995    n/a   1,459,910       placement_inner_sum.rst
3   fb75ab6  placement         86,934    +0.297   0        -0.360   0.0998    n/a   1,458,146       placement_inner_sum.rst
4   f88aa61  routed, GDS       86,929    +0.565   0        +0.083   0         0     1,554,400       first_full_pass.rst
5   f88aa61  sign-off          86,929    +0.503   0        +0.065   0         0     1,554,400       first_full_pass.rst
6   a7284c2  sign-off, clean   86,929    +0.503   0        +0.065   0         0     1,554,400       signoff_clean.rst
7   1e0a0e3  routed, partial   87,300    +0.411   0        +0.056   0         n/a   1,554,200       closure.rst
8   1e0a0e3  clock tree        87,300    -0.040   -0.082   +0.100   0.0988    n/a   n/a             closure.rst
9   cade10d  routed, partial   87,300    +0.279   0        +0.045   0         n/a   1,553,300       closure.rst
10  cdd1782  release, clean    87,300    +0.279   0        +0.045   0         0     1,553,313       release.rst
11  b6ae5e7  ECO 1, sign-off   87,300+29 +0.279   0        +0.045   0         0     1,553,700       eco1.rst
12  4b839ce  1.0 only, ECO err 87,300    +0.279   0        +0.045   0         0     1,553,313       release_1_1.rst
13  917cc2b  release 1.1       87,300+29 +0.279   0        +0.045   0         0     1,553,700       release_1_1.rst
14  2a07c5c  placement         87,001    -0.260   -3.103   n/a      0.0989    n/a   1,458,226       floorplan_2_0.rst
15  (19:00)  placement         87,001    -1.075   -66.183  n/a      0.0968    n/a   1,458,226       floorplan_2_0.rst
16  (19:05)  routed            87,001    +0.454   0        +0.068   0.0969    n/a   n/a             floorplan_2_0.rst
17  (19:15)  routed            87,001    +0.522   0        +0.067   n/a       n/a   n/a             floorplan_2_0.rst
18  (19:25)  routed            87,001    +0.586   0        +0.075   n/a       n/a   n/a             floorplan_2_0.rst
19  (19:40)  routed            87,001    +0.305   0        +0.068   n/a       n/a   n/a             floorplan_2_0.rst
20  (19:50)  routed            87,001    +0.128   0        +0.083   n/a       n/a   n/a             floorplan_2_0.rst
21  de435b6  routed, partial   87,001    +0.420   0        +0.066   n/a       n/a   n/a             floorplan_2_0.rst
22  (20:25)  routed, partial   87,001    +0.373   0        +0.073   n/a       n/a   n/a             floorplan_2_0.rst
23  d69c551  routed, partial   87,001    +0.251   0        +0.008   0.0976    n/a   n/a             floorplan_2_0.rst
24  915f0d9  sign-off, open    87,001    +0.251   0        +0.008   0.0976    0     1,584,420       release_2_0.rst
25  a11b33c  release 2.0, open 87,001    +0.251   0        +0.008   0.0976    0     1,584,420       release_2_0.rst
26  84525ef  routed            87,001    +0.290   0        +0.051   6,135     n/a   n/a             release_2_1_trials.rst
27  84525ef  routed            87,001    +0.083   0        -0.425   4         n/a   n/a             release_2_1_trials.rst
28  84525ef  routed            87,001    +0.364   0        +0.062   3,940     n/a   n/a             release_2_1_trials.rst
29  84525ef  routed            87,001    +0.497   0        +0.086   4,620     n/a   n/a             release_2_1_trials.rst
30  84525ef  clock tree        87,001    +0.341   0        +0.100   3,451     n/a   n/a             release_2_1_trials.rst
31  84525ef  clock tree        87,001    +0.306   0        +0.099   1,735     n/a   n/a             release_2_1_trials.rst
32  84525ef  detailed route    87,001    +0.463   0        +0.100   3         n/a   n/a             release_2_1_trials.rst
33  84525ef  clock tree        87,001    +0.266   0        +0.100   2,887     n/a   n/a             release_2_1_trials.rst
34  84525ef  routed            87,001    +0.394   0        +0.058   90        n/a   n/a             release_2_1_trials.rst
35  84525ef  routed            87,001    +0.413   0        +0.086   85        n/a   n/a             release_2_1_trials.rst
36  84525ef  routed            87,001    +0.163   0        +0.042   92        n/a   n/a             release_2_1_trials.rst
37  84525ef  routed            87,001    +0.105   0        +0.068   10        n/a   n/a             release_2_1_trials.rst
38  84525ef  routed            87,001    +0.072   0        -0.248   8         n/a   n/a             release_2_1_trials.rst
39  e2756d2  function          81,684    n/a      n/a      n/a      n/a       n/a   n/a             release_2_1_trials.rst
40  e2756d2  routed            81,684    +0.087   0        +0.069   1,493     n/a   n/a             release_2_1_trials.rst
41  4ac8bd9  routed            81,684    +0.083   0        -0.642   1,267     n/a   n/a             release_2_1_trials.rst
42  4ac8bd9  routed            81,684    +0.064   0        +0.067   1,005     n/a   n/a             release_2_1_trials.rst
43  4ac8bd9  routed            81,684    +0.064   0        +0.067   1,005     n/a   n/a             release_2_1_trials.rst
44  4ac8bd9  routed, partial   81,684    +0.501   0        +0.071   508       n/a   n/a             release_2_1_trials.rst
45  4ac8bd9  routed            81,684    +0.467   0        +0.048   1,228     n/a   n/a             release_2_1_trials.rst
46  4ac8bd9  routed            81,684    +0.238   0        -0.331   474       n/a   n/a             release_2_1_trials.rst
47  4ac8bd9  routed            81,684    +0.192   0        +0.048   424       n/a   n/a             release_2_1_trials.rst
48  (01:45)  routed            81,684    +0.110   0        -0.248   485       n/a   n/a             release_2_1_trials.rst
49  5e9eba9  routed, partial   81,684    +0.194   0        +0.069   500       n/a   n/a             release_2_1_trials.rst
50  f312517  sign-off, fail    81,679    +0.064   0        +0.044   500       0     1,564,900       release_2_1_trials.rst
51  201e8e4  function          n/a       n/a      n/a      n/a      n/a       n/a   n/a             release_2_1_trials.rst
52  201e8e4  routed            81,684    +0.320   0        +0.076   372       n/a   n/a             release_2_1_trials.rst
53  94c531c  routed, partial   81,684    +0.335   0        +0.065   328       n/a   n/a             release_2_1_trials.rst
54  (02:20)  routed            81,684    +0.335   0        +0.065   328       n/a   n/a             release_2_1_trials.rst
55  569df89  routed, partial   81,684    +0.579   0        +0.068   313       n/a   n/a             release_2_1_trials.rst
56  661fbdd  release 2.1, pass 81,679    +0.417   0        +0.044   313       0     1,567,200       release_2_1.rst
=== ======== ================= ========= ======== ======== ======== ========= ===== =============== =========================

Run 1 was made on the RTL as it stood before its first commit, so its
commit column gives the time instead. Runs 4 and 5 are timed with the tree
built and parasitics extracted: run 4 by the flow, which has one RC set for
both corners, and run 5 by the sign-off command with maximum RC at the slow
corner and minimum RC at the fast one. Their overflow is global routing's,
their DRC count the router's (run 4) and the DRC deck's (run 5), and their
area the placed standard cells after the tree and repair. The RTL of runs 4
and 5 is that of commit fb75ab6; later commits changed only the testbench,
documents and flow files. Run 6 repeats run 5 from a clean checkout.
Runs 7 and 9 were timed by sign-off on their routed layouts with only some
checks (``--only``). Run 8 is a trial with a placement region for each lane,
timed by the flow after the clock tree, and was not taken. Run 10 is the
release run, ``make signoff`` and ``signoff run --release`` from a clean
checkout of commit cdd1782, with RTL frozen at commit 9aa9e7a.
Runs 11 to 13 are ECO 1 on run 10's routed layout: its cell count is
release 1.0's synthesized netlist and the cells that the ECO added, and its
area the placed standard cells. Run 11 is the ECO's first whole sign-off,
in the working tree. Run 12, the first release run from a clean checkout
of commit 4b839ce, signed off release 1.0 but failed every check of the
ECO's configuration, because ``make signoff`` did not lay out the patched
copy; its figures are those of release 1.0's configuration. Run 13 is
the release run of release 1.1, ``make signoff`` on both configurations
and ``signoff run --release`` on the ECO's from a clean checkout of commit
917cc2b.
Runs 14 to 23 are the trials of release 2.0's floorplan, on the RTL with
ECO 1 folded in (commit 2a07c5c). Their commit column gives the commit that
holds the change or, for a trial made in the working tree, the time (UTC
on the day of commit 2a07c5c); their cell count is the synthesized netlist
as the synthesis report counts it, which is sign-off's count plus the five
SRAMs. Runs 14 and 15 are placed only, with ideal clocks; runs 16 to 22 are
timed by the flow on its extracted wires (WNS and hold), and run 23 by the
sign-off command's partial run (``--only``), with the placer's overflow. The
trials' records are in ``floorplan_2_0.rst``, and the cause that they start
from in ``lane_placement.rst``.

Runs 24 and 25 are release 2.0's release runs from clean checkouts;
both ended SIGNOFF OPEN on the power goal, run 24 also failing a unit
testbench and run 25 one self-test of the project's (``release_2_0.rst``).

Runs 26 to 38 are the trials of release 2.1 on the power goal, all made
from the flow of commit 84525ef with the trial's own values set in copies
of its scripts (``release_2_1_trials.rst``). Their slack is the flow's on
its extracted wires for routed runs and at the clock-tree stage for the
others, and their overflow is the number of gcell edges over their
adjusted capacity where detailed routing starts. No release 2.1 was cut.

Runs 39 to 49 are release 2.1's attempt that gates the held registers in
the RTL (``release_2_1_trials.rst``). Run 39 is the function run of the
gated RTL (the top-level testbench and sign-off's lock, design, coverage
and mutants checks). Runs 40 to 49 are layouts of it, with their slack
and overflow measured as for runs 26 to 38 and their power by the sign-off
command's power check. Runs 41 to 47 set their values in copies of the
scripts of commit 4ac8bd9, which holds each setting, and run 48 ran a
script of the working tree (UTC time given) whose fault run 49 mended.
Run 50 is the first release run of release 2.1, which failed sign-off's
RTL check, and its slack is sign-off's; run 51 is the function run of the
mended RTL, and runs 52 to 55 its layouts (runs 53 and 55 also with
sign-off's slack, clocks, electrical and power checks; run 54's setting
was committed with run 55's). Run 56 is release 2.1's release run
(``release_2_1.rst``).

``signoff.csv`` holds the main figures of run 56 under ``dpd_adapt`` and
those of release 1.1 from run 13 under ``dpd_adapt_eco1``, each written by
the sign-off command's ``--record``.
