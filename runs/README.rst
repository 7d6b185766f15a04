Runs
====

One row for each run of the flow that decided something. Setup slack is at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.2 ns uncertainty, hold at
the fast corner, both with ideal clocks before the clock tree. Overflow is
the global placer's final overflow (a share) up to run 25, and from run 26
the gcell edges over their adjusted capacity where detailed routing starts.
Area is the standard-cell area of the scan-inserted netlist, which sizes
the core. The record of each run gives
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
57  (03:51)  routed, partial   81,684    +0.512   0        +0.047   609       n/a   n/a             release_2_1_trials.rst
58  (03:51)  routed, partial   81,684    +0.432   0        +0.053   1,033     n/a   n/a             release_2_1_trials.rst
59  (03:51)  routed, partial   81,684    +0.055   0        +0.074   2,080     n/a   n/a             release_2_1_trials.rst
60  (03:56)  routed, partial   81,684    +0.204   0        +0.051   1,012     n/a   n/a             release_2_1_trials.rst
61  (03:56)  routed, partial   81,684    +0.328   0        +0.066   1,866     n/a   n/a             release_2_1_trials.rst
62  (03:56)  routed, partial   81,684    +0.131   0        +0.070   351       n/a   n/a             release_2_1_trials.rst
63  (04:05)  routed, partial   81,684    +0.344   0        +0.044   1,926     n/a   n/a             release_2_1_trials.rst
64  (04:08)  routed, partial   81,684    +0.423   0        +0.062   2,171     n/a   n/a             release_2_1_trials.rst
65  (04:08)  routed, partial   81,684    +0.002   0        +0.073   2,246     n/a   n/a             release_2_1_trials.rst
66  (04:11)  routed, partial   81,684    -0.144   -0.284   +0.068   2,652     n/a   n/a             release_2_1_trials.rst
67  (04:14)  routed, partial   81,684    +0.307   0        +0.060   458       n/a   n/a             release_2_1_trials.rst
68  (04:14)  routed, partial   81,684    +0.310   0        +0.070   4,529     n/a   n/a             release_2_1_trials.rst
69  (04:14)  routed, partial   81,684    +0.628   0        +0.062   470       n/a   n/a             release_2_1_trials.rst
70  (04:17)  routed, partial   81,684    +0.316   0        +0.061   556       n/a   n/a             release_2_1_trials.rst
71  (04:17)  routed, partial   81,684    +0.580   0        +0.067   400       n/a   n/a             release_2_1_trials.rst
72  806a951  routed, partial   81,684    +0.432   0        +0.053   1,033     n/a   n/a             release_2_1_trials.rst
73  806a951  routed, partial   81,684    +0.344   0        +0.044   1,926     n/a   n/a             release_2_1_trials.rst
74  806a951  routed, partial   81,684    +0.450   0        +0.051   335       n/a   n/a             release_2_1_trials.rst
75  2e14cb0  routed, partial   81,684    -0.144   -0.284   +0.068   2,652     n/a   n/a             release_2_1_trials.rst
76  (04:29)  routed, partial   81,684    +0.325   0        +0.070   160       n/a   n/a             release_2_1_trials.rst
77  (04:29)  routed, partial   81,684    +0.175   0        +0.067   1,383     n/a   n/a             release_2_1_trials.rst
78  (04:33)  routed, partial   81,684    +0.594   0        +0.070   103       n/a   n/a             release_2_1_trials.rst
79  (04:33)  routed, partial   81,684    +0.543   0        +0.072   960       n/a   n/a             release_2_1_trials.rst
80  (04:33)  routed, partial   81,684    +0.451   0        +0.080   148       n/a   n/a             release_2_1_trials.rst
81  (04:34)  placement         81,684    n/a      n/a      n/a      n/a       n/a   n/a             release_2_1_trials.rst
82  (04:34)  placement         81,684    n/a      n/a      n/a      n/a       n/a   n/a             release_2_1_trials.rst
83  (04:38)  routed, partial   81,684    +0.280   0        +0.063   148       n/a   n/a             release_2_1_trials.rst
84  (04:38)  routed, partial   81,684    +0.394   0        +0.059   123       n/a   n/a             release_2_1_trials.rst
85  (04:38)  routed, partial   81,684    +0.266   0        +0.076   65        n/a   n/a             release_2_1_trials.rst
86  (04:42)  routed, partial   81,684    +0.405   0        +0.065   56        n/a   n/a             release_2_1_trials.rst
87  (04:42)  routed, partial   81,684    +0.478   0        +0.069   48        n/a   n/a             release_2_1_trials.rst
88  (04:43)  routed, partial   81,684    +0.277   0        +0.067   52        n/a   n/a             release_2_1_trials.rst
89  (04:47)  routed, partial   81,684    +0.285   0        +0.065   55        n/a   n/a             release_2_1_trials.rst
90  (04:47)  routed, partial   81,684    +0.435   0        +0.067   50        n/a   n/a             release_2_1_trials.rst
91  (04:47)  routed, partial   81,684    +0.507   0        +0.071   30        n/a   n/a             release_2_1_trials.rst
92  (04:55)  routed, partial   81,684    +0.357   0        +0.030   75        n/a   n/a             release_2_1_trials.rst
93  (04:55)  routed, partial   81,684    +0.183   0        +0.061   25        n/a   n/a             release_2_1_trials.rst
94  (04:55)  global route      81,684    n/a      n/a      n/a      25        n/a   n/a             release_2_1_trials.rst
95  (05:01)  routed, partial   81,684    +0.273   0        +0.031   12        n/a   n/a             release_2_1_trials.rst
96  (05:01)  routed, partial   81,684    +0.577   0        +0.050   0         n/a   n/a             release_2_1_trials.rst
97  (05:02)  routed, partial   81,684    +0.326   0        +0.040   9         n/a   n/a             release_2_1_trials.rst
98  (05:06)  global route      81,684    n/a      n/a      n/a      10        n/a   n/a             release_2_1_trials.rst
99  (05:06)  routed, partial   81,684    +0.614   0        +0.060   14        n/a   n/a             release_2_1_trials.rst
100 (05:06)  routed, partial   81,684    +0.431   0        +0.013   9         n/a   n/a             release_2_1_trials.rst
101 (05:10)  global route      81,684    n/a      n/a      n/a      4         n/a   n/a             release_2_1_trials.rst
102 (05:10)  routed, partial   81,684    +0.525   0        +0.070   10        n/a   n/a             release_2_1_trials.rst
103 (05:10)  routed, partial   81,684    +0.282   0        +0.069   8         n/a   n/a             release_2_1_trials.rst
104 (05:15)  routed, partial   81,684    +0.572   0        +0.052   0         n/a   n/a             release_2_1_trials.rst
105 (05:15)  routed, partial   81,684    +0.282   0        +0.069   14        n/a   n/a             release_2_1_trials.rst
106 (05:15)  global route      81,684    n/a      n/a      n/a      11        n/a   n/a             release_2_1_trials.rst
107 (05:20)  routed, partial   81,684    +0.564   0        +0.056   5         n/a   n/a             release_2_1_trials.rst
108 (05:20)  routed, partial   81,684    +0.473   0        +0.030   5         n/a   n/a             release_2_1_trials.rst
109 (05:20)  routed, partial   81,684    +0.616   0        +0.022   50        n/a   n/a             release_2_1_trials.rst
110 (05:27)  routed, partial   81,684    +0.277   0        +0.037   2         n/a   n/a             release_2_1_trials.rst
111 (05:27)  routed, partial   81,684    +0.584   0        +0.062   1         n/a   n/a             release_2_1_trials.rst
112 (05:27)  routed, partial   81,684    +0.432   0        +0.056   2         n/a   n/a             release_2_1_trials.rst
113 (05:30)  routed            81,684    +0.549   0        +0.055   0         n/a   n/a             release_2_1_trials.rst
114 (05:33)  routed            81,684    +0.507   0        +0.061   4         n/a   n/a             release_2_1_trials.rst
115 ffee449  routed, partial   81,684    +0.548   0        +0.070   2         n/a   n/a             release_2_1_trials.rst
116 (05:39)  routed            81,684    +0.347   0        +0.066   3         n/a   n/a             release_2_1_trials.rst
117 (05:41)  routed            81,684    +0.598   0        +0.077   38        n/a   n/a             release_2_1_trials.rst
118 (05:44)  routed            81,684    +0.470   0        +0.070   5         n/a   n/a             release_2_1_trials.rst
119 d9e95d0  routed            81,684    +0.484   0        +0.076   3         n/a   n/a             release_2_1_trials.rst
120 19b0e7a  sign-off, stopped 81,679    n/a      n/a      n/a      2         n/a   n/a             release_2_1_trials.rst
121 a948a70  release 2.1, pass 81,679    +0.398   0        +0.056   3         0     1,557,800       release_2_1.rst
122 (07:37)  routed            81,684    +0.657   0        +0.054   16        n/a   n/a             release_2_2_trials.rst
123 (07:41)  routed            81,684    +0.498   0        +0.050   13        n/a   n/a             release_2_2_trials.rst
124 (07:49)  routed            81,684    +0.498   0        +0.050   13        n/a   n/a             release_2_2_trials.rst
125 (07:50)  routed            81,684    +0.498   0        +0.050   13        n/a   n/a             release_2_2_trials.rst
126 (07:52)  routed            81,684    +0.425   0        +0.047   10        n/a   n/a             release_2_2_trials.rst
127 (07:54)  routed            81,684    +0.250   0        +0.049   13        n/a   n/a             release_2_2_trials.rst
128 (07:56)  routed            81,684    +0.498   0        +0.050   13        n/a   n/a             release_2_2_trials.rst
129 (07:59)  routed            81,684    +0.498   0        +0.050   13        n/a   n/a             release_2_2_trials.rst
130 (08:02)  routed            81,684    +0.498   0        +0.015   13        n/a   n/a             release_2_2_trials.rst
131 (08:05)  routed            81,684    +0.552   0        +0.049   109       n/a   n/a             release_2_2_trials.rst
132 (08:05)  routed            81,684    +0.552   0        +0.049   109       n/a   n/a             release_2_2_trials.rst
133 620e609  synthesis         82,059    n/a      n/a      n/a      n/a       n/a   n/a             release_2_2_trials.rst
134 (08:22)  routed            81,608    +0.393   0        +0.066   164       n/a   n/a             release_2_2_trials.rst
135 (08:24)  routed            81,608    +0.393   0        +0.027   164       n/a   n/a             release_2_2_trials.rst
136 9812da9  routed            81,608    +0.590   0        +0.069   185       n/a   n/a             release_2_2_trials.rst
137 67b3b45  sign-off, failed  81,603    +0.337   0        +0.051   185       0     1,586,945       release_2_2.rst
138 77093a2  release 2.2, pass 81,603    +0.337   0        +0.051   185       0     1,586,945       release_2_2.rst
139 721ae34  ECO 2, sign-off    81,569    +0.361   0        +0.051   0         n/a   1,586,945       eco2.rst
140 f47f978  release, stopped   n/a       n/a      n/a      n/a      n/a       n/a   n/a             eco2.rst
141 5c108cc  release 2.3       81,569    +0.361   0        +0.051   0         0     1,586,945       eco2.rst
142 af7ed81  release 2.3, pass 81,569    +0.361   0        +0.051   0         0     1,586,945       eco2.rst
143 various  rebuilt views     n/a       n/a      n/a      n/a      n/a       n/a   n/a             eco2.rst
144 a234a0d  release 2.3, pass 81,569    +0.361   0        +0.051   0         0     1,586,945       eco2.rst
145 2c77541  release 2.1, pass 81,679    +0.398   0        +0.056   3         0     1,557,800       eco2.rst
146 8b1813f  release 2.2, pass 81,603    +0.337   0        +0.051   185       0     1,586,945       eco2.rst
147 917cc2b  1.0 pass, 1.1 cut 87,300    +0.279   0        +0.045   0         0     1,553,313       eco2.rst
148 984bfeb  routed, slack     81,781    +0.297   0        +0.060   13        n/a   n/a             release_2_4.rst
149 d497479  routed, slack     80,758    +0.038   0        +0.015   26        n/a   n/a             release_2_4.rst
150 d9c5ca2  release 2.4, pass 80,753    +0.038   0        +0.015   26        0     1,578,174       release_2_4.rst
151 0681fa6  routed, slack     80,703    +0.297   0        +0.025   194       n/a   n/a             release_2_5.rst
152 (16:28)  routed            80,703    +0.512   0        +0.068   2         n/a   n/a             release_2_5.rst
153 464f5ab  routed, slack     80,703    +0.121   0        +0.064   6         n/a   n/a             release_2_5.rst
154 50d3f57  release 2.5, pass 80,698    +0.121   0        +0.064   6         0     1,580,680       release_2_5.rst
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

Runs 122 to 136 are the trials of release 2.2 (``release_2_2_trials.rst``),
each made at 8 threads from a copy of the working tree or from the commit
given, with the flow's slack and overflow on its extracted wires as for
runs 26 to 38. Runs 122 to 132 use release 2.1's synthesized netlist (81,684
cells by the synthesis report, 81,679 by sign-off). Run 133 is the
synthesis of the fixed RTL in a single build (82,059 cells), beside a build
for area (81,867) and the best of four builds (81,608), which runs 134 to
136 use.

Run 137 is release 2.2's first release run, which failed sign-off's
antenna check, and run 138 its release run (``release_2_2.rst``); their
slack, cell area and DRC count are sign-off's.

Runs 139 and 140 are ECO 2 on release 2.2's routed layout (``eco2.rst``):
their cell count is the patched RTL's synthesis by sign-off's count, which
the metal-only change does not add to, their overflow the ECO's own global
route where its detailed routing starts, and their slack, area and DRC
count sign-off's. Run 139 is the ECO's first sign-off, in the working tree
of commit 721ae34, with every check but DRC; it failed the exception check
on two constraints of its shift mode. Run 140, the first release run of
release 2.3 from a clean checkout of commit f47f978, was stopped during
release 2.2's DRC, once its ECO layout had come out equal to run 139's
and the project's own proof of the ECO's netlist was seen to end without
an answer, which that commit did not list; its log was not kept. Run 141 is the release run of release
2.3, ``make signoff`` on both configurations and ``signoff run --release``
on the ECO's from a clean checkout of commit 5c108cc, which also signed
off release 2.2 again; its own-check summary failed on two listed misses
that it could not yet match to their rows, which commit 72e5407 mended.
Run 142 is the release run of release 2.3 from a clean checkout of commit
af7ed81: both configurations passed, the own-check summary showed no
unlisted failure, ``signoff run --release`` on the ECO's configuration
passed, and every figure that sign-off recorded equals run 141's. Run 143
rebuilt the layouts and views of releases 1.0 to 2.2 in clean checkouts of
their commits (917cc2b, a11b33c, a948a70 and 77093a2) and compared the
views with the released ones. It ran no sign-off.

Runs 144 to 147 were made after the machine's build folders were lost,
each from a clean checkout with an empty build folder. Run 144 repeats
run 142 from commit a234a0d, whose ECO 2 sign-off within ``make signoff``
was ended by the out-of-memory killer, so its row gives the ``signoff run
--release`` that followed. Runs 145 and 146 signed off releases 2.1 and
2.2 again, at the commits that record their release runs (2c77541 and
8b1813f). Run 145 first ran
``make signoff`` at release 2.1's commit a948a70, which failed only the
record check, since that commit holds run 56's figures.
Run 147, ``make signoff SIGNOFF_FLAGS=--record`` at commit 917cc2b,
signed off release 1.0 and was stopped during the DRC of release 1.1's
configuration, with every other check of it passed, so that the session's
work could land; its row gives release 1.0's figures.

Runs 148 to 150 are release 2.4 (``release_2_4.rst``). Run 148 is the
layout of the mended RTL in the working tree of commit 984bfeb, with the
best of four medium synthesis builds, and run 149 the same layout from
synthesis at high effort, in a clean clone and then in the working tree of
commit d497479. Their cell count is the synthesis report's, their slack
sign-off's from its slack and electrical checks alone, and their overflow
that of the route where detailed routing starts. Run 150 is the release
run from a clean checkout of commit d9c5ca2; its slack, cell count, cell
area and DRC count are sign-off's.

Runs 151 to 154 are release 2.5 (``release_2_5.rst``). Run 151 is the
layout of the mended RTL with the flow unchanged, in the working tree of
commit 0681fa6, and runs 152 and 153 add the spare cluster at the port
registers, run 152 with a first version of the rule that counted the
supply pins as ports. Run 152 came from a working tree that was never
committed, so its commit column gives the time. Their cell count is the
synthesis report's, the
slack of runs 151 and 153 sign-off's from its slack and electrical checks
alone, and run 152's the flow's own, since its layout was not kept. Run
154 is the release run from a clean checkout of commit 50d3f57.

``signoff.csv`` holds the main figures of run 154 under ``dpd_adapt``,
written by the sign-off command's ``--record``, beside the rows that the
configurations of ECO 2 (``dpd_adapt_eco2``, run 142) and ECO 1 wrote
earlier. Each release's own figures are in the file at the commit that
records its release run, not at its release commit: release 1.1's (run
13, under ``dpd_adapt_eco1``) at 10f349f, release 2.1's (run 121) at
2c77541, release 2.2's (run 138) at 8b1813f, release 2.3's (run 142)
at a234a0d and release 2.4's (run 150) at 39cfb48.
