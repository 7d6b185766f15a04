Outline at RTL freeze
=====================

The RTL is frozen at commit fb75ab6. The outline follows from the
scan-inserted netlist of run 3 before placement, at the starting
utilization of 53% and an aspect ratio of 1.5:1 with the wide side
east-west.

=============================== ====================
figure                          value
=============================== ====================
standard-cell area (scan)       1,458,146 um2
macro area (five SRAMs)         291,166 um2
core                            2,225.28 x 1,485.54 um
core area                       3,305,700 um2
utilization of the core         52.92%
die                             2,245.4 x 1,508.2 um
=============================== ====================

The die adds about 10 um on each side for the pins and the grid's ends.
After the clock tree and repair the placed cells cover 1,554,400 um2, and
sign-off reads 55.8% utilization including the macros (run 5).
