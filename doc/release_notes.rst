Release notes
=============

Release 2.5
-----------

Release 2.5 of ``dpd_adapt`` is a new layout of release 2.4's function,
with one fault of the sequencer mended. It keeps release 2.2's floorplan,
pins and flow. Its release run (run 154 in runs/, a clean checkout of
commit 50d3f57) ended SIGNOFF PASS (29 checks passed, the lock check not
applicable in that folder) with no unlisted failure in the own checks'
summary, and ``signoff run --release`` passed in its checkout (30
checks). The span and route overflow targets are still missed and stand
in ``signoff/pending``.

What changed:

* With the engine halted and idle, a start written after an abort, in a
  write of its own or with the abort in one write, arms the capture when
  the halt clears, and the block runs from an initialized factor and ends
  done. In release 2.4 both writes were answered ok, but the start was
  dropped: STATUS read 0x0300 once the halt cleared and no block ran. A
  start written before the abort is still dropped, as before.
* The flow places a spare cluster beside the port registers of capture,
  the sequencer and the ring node, 79 clusters in all, so that every unit
  keeps spares in its region.
* New views in ``views/``. The timing arcs moved with the new layout
  (integration notes, Releases).

Figures of release 2.5 (run 154): setup +0.121 ns at the slow corner,
hold +0.064 ns at the fast corner, the shift mode's worst setup +13.388 ns
at the slow corner, insertion delay 2.318 ns and skew 0.509 ns (the
project's check), static drop 0.34% (VDD) and 0.30% (VSS), 77.622 mW on
the workload (release 2.4: 78.026 mW), DRC and LVS clean, 198 update
cycles, coverage 99.2% of lines and 98.2% of branches, 29 of 30 and 19 of
20 mutants caught, and 80,698 synthesized cells by sign-off's count. The
ECO reserve's 79 clusters are unused, with no register more than 197 um
from a spare flop and no cell more than 209 um from a spare logic cell.

Release 2.5 is delivered with the RTL, model, testbench, constraints and
flow of this checkout, the views in ``views/`` and the record of its runs
(``runs/release_2_5.rst``).

Release 2.4
-----------

Release 2.4 of ``dpd_adapt`` is a new layout of release 2.3's function,
with three faults of an abort mended. It keeps release 2.2's floorplan,
pins and flow. ECO 2's change, STATUS[13] and the timing of ``scan_en`` in
the shift mode, now stands in the RTL and the shift constraints, and
synthesis runs at high effort. Its release run (run 150 in runs/, a clean
checkout of commit d9c5ca2) ended SIGNOFF PASS (30 checks) with no
unlisted failure in the own checks' summary, and ``signoff run
--release`` passed in its checkout (31 checks). The span and
route overflow targets are still missed and stand in ``signoff/pending``.

What changed:

* An abort that the sequencer takes in the last cycle of capture ends the
  block with no binning. In release 2.3 binning then ran its 256 pairs
  behind an idle engine, so the bins changed after STATUS read idle, a
  clear bins accepted after the abort left bins nonzero, and a block
  started at once counted 447 pairs in the testbench's case, not 256.
* An abort while the bins clear, after the clear-bins command or in the
  first block after a core reset, leaves every bin zero once the clear is
  through. In release 2.3 the bin that the clear would have written in
  the abort's cycle kept its word, and after a core reset it kept what
  the memory held, with bins_uninitialized already clear.
* The boundary cell's source assertions no longer fire in simulation after
  two aborted blocks with no block ending done between them. No result
  was wrong, and the assertions are not synthesized.
* STATUS[13] and the ``scan_en`` budget of the shift mode are as in
  release 2.3. Every ``core_clk`` chain holds 1,429 or 1,430 flops again.
* Synthesis at high effort gives 80,758 cells by the synthesis report,
  where the best of four medium builds of the same RTL gave 81,781, over
  the bar of 81,700 (specification, Size).
* New views in ``views/``. The timing arcs moved with the new layout
  (integration notes, Releases).

Figures of release 2.4 (run 150): setup +0.038 ns at the slow corner,
hold +0.015 ns at the fast corner, the shift mode's worst setup +13.732 ns
at the slow corner, insertion delay 2.266 ns and skew 0.531 ns (the
project's check), static drop 0.34% (VDD) and 0.32% (VSS), 78.026 mW
on the workload (release 2.3: 78.519 mW), DRC and LVS clean, 198 update
cycles, coverage 99.2% of lines and 98.2% of branches, 29 of 30 and 19 of
20 mutants caught, and 80,753 synthesized cells by sign-off's count. The
ECO reserve's 77 clusters are unused, with no register more than 200 um
from a spare flop and no cell more than 208 um from a spare logic cell.

Release 2.4 is delivered with the RTL, model, testbench, constraints and
flow of commit d9c5ca2, its views and the record of its runs
(``runs/release_2_4.rst``). ECO 2's patches, change list and configuration
stay in ``eco/eco2/``, and run at commit d41b155.

Release 2.3
-----------

Release 2.3 of ``dpd_adapt`` is release 2.2's routed layout with ECO 2, a
change in the metal layers alone made from the spare cells of the ECO
reserve. It adds STATUS[13], ``coefficients_held``, which tells whether
the last block that ended done held its coefficients or sent them
(interface specification, Registers), and its shift mode times
``scan_en`` from its port to every scan-enable pin. No cell was added,
removed, moved or resized, and release 2.2's RTL, testbench, constraints
and flow are unchanged: the change is in ``eco/eco2/``. Its release run
(run 142 in runs/, a clean checkout of commit af7ed81) ended SIGNOFF PASS
on both configurations, release 2.2's (30 checks) and ECO 2's (32
checks), with no unlisted failure in the own checks' summary, and
``signoff run --release`` on ECO 2's configuration passed in its checkout
(33 checks). Run 141, the first release run of release 2.3, gave
the same figures, but its own-check summary could not match two listed
misses to their rows, which commit 72e5407 mended.

What changed:

* STATUS[13] takes the copy of CONTROL[1] that a block's start made, on
  the edge on which the block ends done and BLOCKS counts it, and reads 0
  after the core reset. Nothing else changes it. Every other register bit
  behaves as in release 2.2, and STATUS still reads 0x600 after reset.
* Twelve spare cells of the reserve are in use: a flop, its cluster's
  clock gate with the enable of BLOCKS, and ten logic cells that decode a
  read of STATUS and put the bit into the response
  (``runs/eco2_spare_cells.csv``). The flop is stitched into chain 5,
  which now holds 1,431 flops, so full scan stays true.
* The shift mode no longer holds ``scan_en`` at 1. It gives the port a
  budget of 10 ns latest and 0 ns earliest after the mean clock arrival,
  against both clocks, and every scan-enable pin has a setup and a hold
  check against its own clock. The shift models carry ``scan_en``'s
  setup and hold arcs (integration notes).
* New views in ``views/2.3/``. No arc of the functional models moved by
  more than 0.06 ns from release 2.2 (integration notes, Releases).

Figures of release 2.3 (runs 141 and 142): no cell added, removed, moved or resized,
46 nets routed again (bar 225), setup +0.361 ns at the slow corner, hold
+0.051 ns at the fast corner, the shift mode's worst setup +14.123 ns at
the slow corner on a ``scan_en`` path (sign-off) and ``scan_en``'s worst
hold +0.310 ns at the fast corner (the project's report), insertion delay 2.485 ns and skew 0.507 ns (the
project's check), static drop 0.30% (VDD) and 0.28% (VSS), 78.519 mW on
the workload (release 2.2: 78.513 mW), DRC and LVS clean, 198 update
cycles, coverage 99.2% of lines and 98.2% of branches, 29 of 30 and 19 of
20 mutants caught and three planted mutants of the new logic caught,
81,569 synthesized cells of the patched RTL.

The remaining reserve still meets its bars: no register is more than
197 um from an unused spare flop and no cell more than 208 um from an
unused spare logic cell. The span target stays missed on both layouts
and is listed for each. Release 2.3 is delivered with, at commit d41b155:

* release 2.2's RTL, model, testbench, constraints and flow, and ECO 2's
  patches and change list in ``eco/eco2/``, with the flow's metal-only ECO
  stage (``flow/eco.tcl``);
* the views in ``views/2.3/`` (abstract, and slow and fast timing models
  of both modes);
* the sign-off configuration ``signoff/dpd_adapt_eco2.toml`` with its
  ``[frozen]`` table on release 2.2's layout;
* the ECO's record (``runs/eco2.rst``).

Release 2.2
-----------

Release 2.2 of ``dpd_adapt`` keeps release 2.1's floorplan, pins and
function, fixes an abort in the coefficient write-out, and adds an ECO
reserve of spare cells for a metal-only change and timing models of the
scan shift mode. Its release run (run 138 in runs/, a clean checkout of
commit 77093a2) ended SIGNOFF PASS, with the power goal met at 78.51 mW,
and ``signoff run --release`` passed on it. The own checks' summary of
``make signoff`` shows no unlisted failure. The span and route overflow
targets of release 2.1 are still missed and stand in ``signoff/pending``.

What changed:

* An abort during the coefficient write-out now leaves done clear and
  BLOCKS unchanged, as the interface specification's row for it says,
  with or without CONTROL[1]. Before, the block was marked done and
  counted (design review, H-1). The top-level testbench covers the hold
  bit together with an abort in each phase, a capture error and a
  ring-only reset (``test=hold_events``, also run inside
  ``test=hold_coefficients``).
* ECO reserve: 77 clusters of 20 spare cells each (inverters, NAND and NOR
  gates of two and three inputs, AND-OR and OR-AND, XOR and XNOR,
  multiplexers, a buffer, three flops of the design's scan type with
  asynchronous reset and a clock gate), with every input tied low through
  the cluster's seven ``sg13g2_tielo`` cells and a spare ``sg13g2_tiehi``.
  The clusters stand on an 11 x 7 grid over the core, in every unit's
  region, and those in a lane tile belong to its placement group. They
  are 1.63% of the placed cells; no register is more than 197 um from a
  spare flop and no cell more than 208 um from a spare logic cell. The
  spare flops are not on the scan chains. ``runs/spare_cells.csv`` lists
  every spare cell with its place, and is the starting list of the next
  metal-only change (specification, ECO reserve).
* The clock trees have no copies of the lanes' accumulator gates and the
  boundary cell's table gates, which saves about 3 mW of clock power.
  After detailed routing a clock gate whose registers end more than
  0.55 ns after the earliest clock pin moves to a nearby earlier tree net,
  within the slack of its paths (two gates in run 138).
* Synthesis keeps the best of four builds, since a single build of the
  fixed RTL gave 82,059 cells; release 2.2 has 81,603.
* The final stage adds an antenna diode beside each gate pin that
  OpenROAD's antenna check, the one that sign-off runs, finds over its
  ratio, because the router's own check reads some pins lower (one pin of
  lane 0's bank in release 2.2).
* Timing models of the scan shift mode at both corners
  (``views/dpd_adapt_shift_slow.lib``, ``views/dpd_adapt_shift_fast.lib``),
  and timing arcs moved from release 2.1 (integration notes, Releases).
* ``make signoff`` ends with a table of the own checks and fails only on a
  failure that ``signoff/pending`` does not list.

Figures of release 2.2 (run 138): setup +0.337 ns at the slow corner, hold
+0.051 ns at the fast corner, insertion delay 2.48 ns and skew 0.51 ns (the
project's check; the sign-off command reports 0.453 ns of skew and holds it
to no limit), static drop 0.30% (VDD) and 0.28% (VSS), 78.51 mW on the
workload, DRC and LVS clean, 198 update cycles, coverage 99.2% of lines
and 98.2% of branches, 29 of 30 and 19 of 20 mutants caught, 81,603
synthesized cells. The release bars (``signoff run --release``) pass.

Known limits added or changed by release 2.2:

* A spare flop taken into use by a metal-only change is not scanned unless
  that change stitches it into a chain.
* The span of the accumulator and table clock gates (845 and 816 um) and
  the global-route overflow where detailed routing starts (185 gcell
  edges, against 3 in release 2.1) miss the own targets of 150 um and
  none.
* The ECO reserve's cost measured on release 2.1's flow (0.58 mW, run 122)
  was over the 0.40 mW that the specification bounded it by.
* The other limits of release 2.1 stand.

Release 2.1
-----------

Release 2.1 of ``dpd_adapt`` has release 2.0's function, floorplan and
pins, with the registers that hold their value in most cycles moved behind
clock gates of their own, and the cells that the flow adds for a lane
placed inside its tile. Its release run (run 121 in runs/, a clean
checkout of commit a948a70) ended SIGNOFF PASS, with the power goal met at
80.68 mW. Two of its own layout targets are missed and stand in
``signoff/pending``: the span of the accumulator and table clock gates and
the global-route overflow where detailed routing starts, whose own checks
fail. Release 2.1 is signed off on run 121's sign-off verdict, with these
two targets listed as misses; the power goal and the clean route that they
served are met.

Release 2.1's views were first cut from run 56's layout (commit 661fbdd,
SIGNOFF PASS, with the same two targets missed and 313 gcell edges over
capacity). They are replaced by run 121's, whose flow keeps the lanes'
added cells in their tiles (specification, Floorplan), and whose figures
this section gives.

What changed:

* The RTL gates 2,559 registers behind 73 new ``clock_gate`` instances in
  the boundary cell, binning, capture, basis generator, sequencer, register
  block and lanes (specification, Clock gating of held registers). Each
  gate's enable is its words' old load condition with the unit's run
  condition, so every word loads in the same cycles as before; the
  top-level testbench passes bit-exact, and the function is release 2.0's.
  Synthesis gives 81,679 cells, since the enable multiplexers go.
* Power on the workload falls from 95.75 to 80.68 mW. The registers
  that the workload clocks while they hold fall from 2,346 (12.6 mW of
  internal power) to 405 (2.24 mW).
* Repair and tree buffers, inverters, delay cells and clock gate copies
  that serve one lane join its placement group, so they are placed inside
  its tile; in run 56, 1,800 of them stood along the tile edges. Synthesis
  buffers are removed before placement and the nets buffered again from
  the places, and the placer judges congestion with the router's layer
  adjustments. Global-route overflow where detailed routing starts falls
  from 313 to 3 gcell edges.
* Clock tree: the root buffer of a gate of at most eight registers stands
  at their centre; a chain of two such root buffers is cut to one; the
  root of a larger gated tree stands beside its gate. The tree uses
  buffers of size 4 to 16 only, and timing repair on the global routes
  keeps a setup margin of 0.3 ns.
* Outline, pins and the views' names are release 1.1's. The timing arcs
  moved (integration notes, Releases).

The release contains:

* the RTL, its testbench (equal to the locked copy), unit testbenches and
  reference model;
* the abstract and the slow and fast timing models in ``views/``;
* the scripts that rebuild the GDS, routed netlist, parasitics and
  functional-mode SDC with ``make views``, and ``flow/eco.tcl`` as the ECO
  stage for changes to this layout;
* the records of the trials (``runs/release_2_1_trials.rst``) and of the
  release runs (``runs/release_2_1.rst``), and the power breakdown and
  held-register reports that ``make signoff`` writes.

Figures of release 2.1 (run 121): setup +0.398 ns at the slow corner,
hold +0.056 ns at the fast corner, insertion delay 2.22 ns and skew 0.48 ns
(the project's check; the sign-off command reports 0.394 ns of skew and
holds it to no limit), static drop 0.37% (VDD) and 0.32% (VSS), 80.68 mW
on the workload, DRC and LVS clean, 198 update cycles, coverage 99.2% of
lines and 98.2% of branches, 29 of 30 and 19 of 20 mutants caught, 81,679
synthesized cells. The release bars (``signoff run --release``) pass.

Known limits added or changed by release 2.1:

* Hold at the fast corner has 56 ps to spare (8 ps in release 2.0,
  45 ps in release 1.1).
* The span of the accumulator and table clock gates (879 and 804 um) and
  the global-route overflow where detailed routing starts (3 gcell edges)
  miss release 2.1's own targets of 150 um and none.
* The static drop is 0.37% (VDD) and 0.32% (VSS), against 0.38% in
  release 2.0 and 0.079% in release 1.1, in the lane tiles' rows next to
  the band between them.
* The surviving mutants are a new draw (testbench README).
* The other limits of release 2.0 stand.

Release 2.0
-----------

Release 2.0 of ``dpd_adapt`` has release 1.1's function, with ECO 1 in the
RTL, and is laid out again on a floorplan designed from the data flow. It
is not signed off: the release run (run 25 in runs/, a clean checkout of
commit a11b33c) ended SIGNOFF OPEN, with every sign-off check passing but
release 2.0's own power goal. Release 2.1 replaces it.

What changed:

* ECO 1 is folded into the RTL, model and design description, and the
  testbench equals the locked copy of release 1.1's. Nothing else in the
  function changed.
* Each lane is a placement region with its bank, on the west side (lane 0
  north, lane 1 south), holding every cell whose registers are the lane's.
  Every lane register lies within 758 um of its own bank, against up to
  2,494 um in release 1.1. The reference buffer moved to the north edge;
  the other SRAMs keep their edges.
* The clock tree copies each clock gate of 9 to 64 registers for every
  group of eight, and sets each SRAM's clock in a window before its read
  registers. Each tied SRAM input has its own tie cell, and each scan
  chain ends through an AND gate with ``test_mode`` in the scan stitching.
* Outline and pins are release 1.1's, and so are the views' names. The
  timing arcs moved (integration notes, Releases).

The release contains:

* the RTL with ECO 1, its testbench, unit testbenches and reference model;
* the abstract and the slow and fast timing models in ``views/``;
* the scripts that rebuild the GDS, routed netlist, parasitics and
  functional-mode SDC with ``make views``, and ``flow/eco.tcl`` as the ECO
  stage for changes to this layout;
* the record of the cause (``runs/lane_placement.rst``), of the floorplan
  trials (``runs/floorplan_2_0.rst``) and of the release run.

Figures of release 2.0 (run 25): setup +0.251 ns at the slow corner, hold
+0.008 ns at the fast corner, insertion delay 2.44 ns and skew 0.58 ns (the
project's check; the sign-off command reports 0.6005 ns of skew and holds
it to no limit), static drop 0.38%, 95.75 mW on the workload, DRC and LVS
clean, 198 update cycles, coverage 99.1% of lines and 98.2% of branches,
29 of 30 and 17 of 20 mutants caught, 86,996 synthesized cells.

Known limits added or changed by release 2.0:

* Power is 95.75 mW against the goal of less than release 1.1's 91.04 mW,
  because the clock network takes 4.4 mW more.
* Hold at the fast corner has 8 ps to spare, against 45 ps in release 1.1.
* Run 25's scan shift self-test stopped at the new ``scan_out`` gate; its
  fault injector was mended at commit 4e41a67 and passed there on run 25's
  layout, without a new whole run.
* Global routing left 13 tracks of overflow, which detailed routing
  cleared.
* The lanes' inner-product accumulators are no longer placed away from
  their banks.
* The other limits of release 1.1 stand.

Release 1.1
-----------

Release 1.1 of ``dpd_adapt`` is release 1.0's routed layout with ECO 1
applied, from commit 917cc2b. The release run (run 13 in runs/) rebuilt
release 1.0 and the ECO from a clean checkout, ended SIGNOFF PASS on both
sign-off configurations, passed every own check of the project on both
layouts, and the ECO's configuration passed the sign-off's release bars.

What changed:

* CONTROL[1], ``hold_coefficients`` (interface specification, Registers
  section). A block whose start saw the bit set runs every phase, but
  ``coef_valid`` stays low for the whole block; STATUS done, BLOCKS and the
  weights in the banks end as after a normal block, so the firmware can
  read the weights over the ring before the actuator gets any. Reset value
  0, which keeps release 1.0's behaviour.
* ``scan_out`` is 0 whenever ``test_mode`` is low, as the RTL ties it;
  in test mode the chains shift as before, chain 4 two flops longer
  (1,431).
* The change was made as an ECO: 29 cells added (2 scan flops, 20 gates,
  7 buffers), 78 nets routed again, no cell of release 1.0 moved, removed
  or resized, and ports, pins and outline unchanged.

The release contains:

* release 1.0's RTL, model and testbench, and ECO 1's patches to them in
  ``eco/eco1/`` with its change list and the flow's ECO stage
  (``flow/eco.tcl``);
* the abstract and the slow and fast timing models of release 1.1 in
  ``views/1.1/``, beside release 1.0's in ``views/``;
* the scripts that rebuild both layouts, and release 1.1's GDS, netlist,
  parasitics and SDC with ``make eco-views``;
* the ECO's record (``runs/eco1.rst``) and the release run's.

Figures of release 1.1 (run 13): setup +0.279 ns at the slow corner, hold
+0.045 ns at the fast corner, insertion delay 2.18 ns and skew 0.38 ns,
static drop 0.079% on VDD and 0.078% on VSS, 91.0 mW on the workload, DRC
and LVS clean, 198 update cycles, coverage 99.1% of lines and 98.1% of
branches, 29 of 30 and 17 of 20 mutants caught. The worst paths are
release 1.0's; the worst through the ECO's cells has 0.92 ns of setup
slack (flow's figure).

Known limits added or changed by release 1.1:

* ``scan_out`` in functional mode is closed: it is 0, and the sign-off's
  RTL and equivalence checks compare it.
* The timing models give ``scan_out`` no arcs, and a few arcs of
  ``ring_out_*``, ``scan_in[6]`` and ``scan_in[8]`` moved by up to 0.15 ns
  where the router rerouted neighbouring nets (integration notes,
  Releases).
* The hold bit together with an abort, a capture error or a ring-only reset
  is not tested.
* The other limits of release 1.0 below stand.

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
