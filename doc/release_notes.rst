Release notes
=============

Release 1.0
-----------

Release 1.0 of ``dpd_adapt`` is the block signed off at 140 MHz in IHP
SG13G2 from commit cdd1782. The release run (run 10 in runs/) rebuilt
the layout from a clean checkout, ended SIGNOFF PASS with nothing pending,
passed the release bars of the sign-off command, and passed every check of
the project's own.

The release contains:

* the RTL, frozen at commit 9aa9e7a, with its testbench, unit testbenches
  and reference model;
* the abstract (``views/dpd_adapt.lef``) and the timing models at the slow
  and fast corners (``views/dpd_adapt_slow.lib``, ``views/dpd_adapt_fast.lib``);
* the scripts that rebuild the GDS, routed netlist, parasitics and
  functional-mode SDC with ``make views``;
* the specification, the interface specification, the integration notes
  and the record of every deciding run.

Figures
-------

All figures come from run 10 unless the table says otherwise.

=================================== =============== =========================
figure                              limit           release
=================================== =============== =========================
core_clk setup, slow                7.14 ns         +0.279 ns slack
hold, fast                          0 ns            +0.045 ns slack
insertion delay, slow               2.7 ns          2.18 ns
skew, slow                          0.6 ns          0.38 ns
static IR drop, VDD and VSS         3%              0.079%, 0.078%
DRC, LVS                            clean           clean
update cycles at LANES = 2          at most 213     198
die area                            3,386,620 um2   3,386,618 um2
synthesized cells                   at most 99,000  87,300
line and branch coverage            90%, 90%        99.1%, 98.1%
power, workload run, typical        none            91.0 mW
=================================== =============== =========================

Known limits
------------

* The sign-off does not check glitches on clocks and resets, the inside of
  the kit's SRAMs (black boxes in DRC and LVS), or ``scan_out`` in
  functional mode, where it shows the unreset last flop of each chain.
* The block carries no metal fill. Activ, Metal1 to Metal5 and TopMetal1
  lie below the kit's density minimums, and the top's fill must add what
  the integration notes list.
* The timing models cover functional mode only. Scan shift is timed on the
  block's netlist with its shift constraints.
* Each lane's inner-product accumulators are placed beside the boundary
  cell, about 1,300 um east of the lane's bank (runs 7 and 8).
* Four mutants survive, for the reasons given in the testbench's README.
* The planned size of about 33,000 cells was corrected to 87,000 in the
  specification's Size section.
