Integration notes
=================

``dpd_adapt`` is delivered as a hard macro for the SoC top. This document
gives what the top owner needs to place, connect, time and test it. The
current release is 2.5, a new layout of release 2.4's function with one
fault of the sequencer mended. The figures come from the release runs
recorded in runs/ (run 154 for release 2.5, run 150 for release 2.4) and
are slow-corner figures unless stated.

Views
-----

The abstract and the timing models of both modes of release 2.5 are
released in ``views/``. Sign-off compares each with the one just built
from the routed layout by ``make views``. The GDS, netlist, parasitics and
constraints are build products in ``build/flow/views``. Each released view
starts with a comment line that names the target that wrote it.

================================ ======== ===========================================
file                             where    content
================================ ======== ===========================================
dpd_adapt.lef                    views/   abstract with pins and obstructions
dpd_adapt_slow.lib               views/   timing model, slow, 1.08 V, 125 C
dpd_adapt_fast.lib               views/   timing model, fast, 1.32 V, -40 C
dpd_adapt_shift_slow.lib         views/   timing model of scan shift, slow
dpd_adapt_shift_fast.lib         views/   timing model of scan shift, fast
dpd_adapt.gds                    build    merged layout, kit cells and SRAMs included
dpd_adapt.v                      build    routed netlist
dpd_adapt.spef                   build    parasitics of the routed block
dpd_adapt.sdc                    build    constraints of functional mode
================================ ======== ===========================================

The abstract is 2,245.44 x 1,508.22 um. Every one of the 232 signal pins
lies on the die edge, on Metal2 (south and north edges) or Metal3 (west and
east edges). One obstruction on each of Metal1 to Metal5 and TopMetal1
covers the whole die, so the top must not route over the block below
TopMetal2. TopMetal2 carries no shape. The VDD and VSS pins are the 87 and
90 TopMetal1 straps, each 2.2 um wide and running the full height of the
die, and the TopMetal1 obstruction overlaps them. In a trial top that placed
the abstract in an empty die with TopMetal2 straps and a macro grid holding
only a TopMetal1 to TopMetal2 connection, the grid generator put 1,505 vias
onto the block's pins, so the obstruction does not keep the top's grid from
them (release 1.0's record in runs/).

Each timing model is one cell with all 232 signal ports, the VDD and VSS
supply pins, ``core_clk`` and ``ring_clk`` as clock pins with their
insertion delays (``min_clock_tree_path`` and ``max_clock_tree_path``),
clock-to-output arcs for every output, setup and hold checks for every
data input, and its corner's operating conditions. The area is the
outline's. Each model was written in a session of its own with only its
corner loaded, from the functional mode's constraints without driving
cells, so the fast model carries the fast corner's delays.

The functional models (``dpd_adapt_slow.lib`` and ``dpd_adapt_fast.lib``)
hold ``scan_en`` and ``test_mode`` low, and serve the top's functional
timing. The shift models (``dpd_adapt_shift_slow.lib`` and
``dpd_adapt_shift_fast.lib``, from release 2.2) hold ``test_mode`` high, as
the block's shift constraints do, and serve the top's scan shift mode.
From release 2.3 the shift models also time ``scan_en``, with setup and
hold arcs against both clocks, so the top can time its switching between
shift and capture. Release 2.2's held ``scan_en`` at 1 and had no arc on
it. Only the shift models have clock-to-output arcs on ``scan_out``, which
is 0 outside test mode. Both sets name the cell ``dpd_adapt``, so a
session or scene of the top reads one set only. ``test_mode`` has no arc
in either set. The resets have a
setup check against their clock and no hold check, because the functional
constraints time them with a maximum delay of one ``core_clk`` period and
no hold requirement; both release through the block's own synchronizers.
Paths inside the block, the crossings between ``core_clk`` and ``ring_clk``
among them, do not appear. The flops' data and scan data setup checks carry
no condition on ``scan_en``, so the functional arcs appear in the shift
models as well, and both sets give the same minimum periods.

================================= ============ ============
shift model figure                slow         fast
================================= ============ ============
``scan_in[7:0]`` setup, worst     -0.548 ns    -0.286 ns
``scan_in[7:0]`` hold, worst      1.529 ns     0.643 ns
``scan_in[8]`` setup              0.524 ns     0.179 ns
``scan_in[8]`` hold               -0.276 ns    -0.080 ns
``scan_out[7:0]`` clock to output 4.233 ns     1.816 ns
``scan_out[8]`` clock to output   1.412 ns     0.590 ns
``core_rst_n`` setup              2.517 ns     0.965 ns
``ring_rst_n`` setup              1.203 ns     0.491 ns
``scan_en`` setup, ``core_clk``   12.771 ns    5.070 ns
``scan_en`` hold, ``core_clk``    1.024 ns     0.492 ns
``scan_en`` setup, ``ring_clk``   11.545 ns    4.632 ns
``scan_en`` hold, ``ring_clk``    -1.222 ns    -0.480 ns
================================= ============ ============

Figures are those of release 2.5's models (run 154), at the first point of
each table (smallest slew and load),
the larger of rise and fall and the worst bit, read with the parser of
``scripts/view_arcs.py``. In shift mode ``test_mode`` takes the resets past
their synchronizers to every flop, so their setup figures differ from the
functional models'; every other arc of the functional models is the same
in the shift models. Against the 40 ns shift period and the 10 ns budgets
of the scan ports, every figure leaves more than 17 ns. The ``scan_en``
setup against ``core_clk`` is the delay of its buffer tree to the farthest
scan-enable pin less the clock's insertion delay there.

Releases
--------

Release 2.5 is a new layout of release 2.4's function with one fault of
the sequencer mended, with release 2.2's floorplan and pins. Its views are
in ``views/``.

What changes for the top from release 2.4 to 2.5:

* Nothing at the pins or in the outline (``make check-drop-in`` compares
  the abstract with release 1.1's).
* The function is release 2.4's but for one case: with the engine halted
  and idle, a start written after an abort now arms the capture when the
  halt clears, and the block runs from an initialized factor (interface
  specification, Requests that meet). In release 2.4 the start was
  dropped although it was answered ok.
* Timing arcs moved, because the netlist, the placement and the clock
  trees are new. Taking each arc at the first point of its tables and the
  larger of rise and fall, 250 of the slow model's 354 arcs moved by more
  than 0.1 ns from release 2.4, and 84 of the fast model's. The largest at
  the slow corner:

  ==================================== ============ ============ ===========
  arc (slow corner)                    release 2.4  release 2.5  change
  ==================================== ============ ============ ===========
  ``ring_clk`` minimum period          6.092 ns     7.376 ns     +1.284 ns
  ``coef_valid`` clock to output       4.216 ns     4.608 ns     +0.392 ns
  ``obs_valid`` setup                  -0.998 ns    -0.617 ns    +0.381 ns
  ``ring_out_data`` clock to output    1.805 ns     1.464 ns     -0.341 ns
  ``ref_q`` hold, worst                1.638 ns     1.306 ns     -0.331 ns
  ``obs_valid`` hold                   1.392 ns     1.072 ns     -0.320 ns
  ``ref_valid`` setup                  -0.713 ns    -1.010 ns    -0.297 ns
  ``scan_in[8]`` setup                 0.246 ns     0.524 ns     +0.278 ns
  ``ref_valid`` hold                   1.152 ns     1.407 ns     +0.254 ns
  ``ring_in_cmd`` setup                0.520 ns     0.292 ns     -0.228 ns
  ==================================== ============ ============ ===========

  The ``core_clk`` tree is about 0.05 ns later at the block's pin (clock
  tree paths 1.669 to 2.153 ns), and every port still meets its budget in
  sign-off. In the shift models the ``scan_en`` setup against
  ``core_clk`` grows by 3.4 ns to 12.8 ns at the slow corner (Views).
* Every ``core_clk`` chain holds 1,429 or 1,430 flops, as in release 2.4.
* Power on the workload falls from 78.026 to 77.622 mW.

Release 2.4 is a new layout of release 2.3's function, with release 2.2's
floorplan and pins. Its views are at commit d9c5ca2.

What changes for the top from release 2.3 to 2.4:

* Nothing at the pins or in the outline (``make check-drop-in`` compares
  the abstract with release 1.1's).
* The function is release 2.3's but for three cases of an abort, in which
  the block now keeps the interface specification: an abort in the last
  cycle of capture ends the block with no binning, and an abort while the
  bins clear leaves every bin zero once the clear is through (release
  notes).
* Timing arcs moved, because the netlist, the placement and the clock
  trees are new. Taking each arc at the first point of its tables and the
  larger of rise and fall, 197 of the slow model's 354 arcs moved by more
  than 0.1 ns from release 2.3, and 55 of the fast model's. The largest at
  the slow corner:

  ==================================== ============ ============ ===========
  arc (slow corner)                    release 2.3  release 2.4  change
  ==================================== ============ ============ ===========
  ``ref_valid`` hold                   1.495 ns     1.152 ns     -0.343 ns
  ``core_clk`` minimum period          6.550 ns     6.879 ns     +0.329 ns
  ``ref_valid`` setup                  -1.035 ns    -0.713 ns    +0.322 ns
  ``coef_valid`` clock to output       3.921 ns     4.216 ns     +0.296 ns
  ``ref_q`` setup, worst               -0.852 ns    -0.585 ns    +0.267 ns
  ``ring_out_data`` clock to output    1.542 ns     1.805 ns     +0.263 ns
  ``core_clk`` min clock tree path     1.847 ns     1.600 ns     -0.246 ns
  ``ring_clk`` minimum period          6.310 ns     6.092 ns     -0.218 ns
  ``core_clk`` max clock tree path     2.312 ns     2.104 ns     -0.209 ns
  ``core_rst_n`` setup                 -1.581 ns    -1.384 ns    +0.197 ns
  ==================================== ============ ============ ===========

  The ``core_clk`` tree is about 0.21 ns earlier at the block's pin, which
  the top's tree must allow for; every port still meets its budget in
  sign-off, which times the ports against the clock as the tree delivers
  it.
* Every ``core_clk`` chain holds 1,429 or 1,430 flops again, since the
  register that ECO 2 stitched into chain 5 is now stitched with the rest.
* Power on the workload falls from 78.519 to 78.026 mW.

Release 2.3 is release 2.2's routed layout with ECO 2, a change in the
metal layers alone. Its views are in ``views/2.3/`` at commit d41b155.

What changes for the top from release 2.2 to 2.3:

* Nothing at the pins or in the outline (``make eco-check-drop-in``
  compares the abstract with release 1.1's).
* STATUS[13], ``coefficients_held``: whether the last block that ended
  done held its coefficients (interface specification, Registers). It
  reads 0 in release 2.2 and after the core reset.
* ``scan_en`` has a budget in the shift mode, 10 ns latest and 0 ns
  earliest after the mean clock arrival against each clock, and the
  shift models carry its arcs (Views). The top's scan timing must meet
  them.
* Chain 5 holds 1,431 flops, one more than in release 2.2, since the new
  register is stitched into it.
* Timing arcs: only ``ring_in_data[10]``'s moved by more than 5 ps, by
  0.055 ns at the slow corner (setup 0.568 to 0.623 ns, hold -0.315 to
  -0.367 ns) and 0.024 ns at the fast, next to a wire that the ECO added.
  The clock tree paths are unchanged.
* Power on the workload rises from 78.513 to 78.519 mW.

Release 2.2 keeps release 2.1's floorplan and pins, fixes an abort in the
coefficient write-out and adds the ECO reserve and the shift models. Its
abstract and timing models are in ``views/`` of commit 8b1813f. Release
2.1's views are in
``views/`` of its release commit, a948a70. Release 2.0 (commit a11b33c) is
not signed off. Releases 1.0 and 1.1 are rebuilt from their release
commit, 917cc2b (local tag v1.1), where ``make signoff`` lays out both and
``views/`` and ``views/1.1/`` hold their views.

What changes for the top from release 2.1 to 2.2:

* Nothing at the pins. The outline and every pin equal release 1.1's
  abstract (``make check-drop-in``), as in release 2.1.
* The function is release 2.1's but for one case: an abort during the
  coefficient write-out leaves done clear and BLOCKS unchanged (interface
  specification, Requests that meet). Indices sent before the abort stay
  sent.
* New timing models of the scan shift mode (Views). The top times its
  scan shift mode with them in place of the block's netlist.
* The block carries 77 clusters of spare cells inside its outline, with
  their inputs tied low and no load. They add nothing at the pins and no
  switching power. A later metal-only change of the block can use them,
  with new views then.
* Timing arcs moved, because the clock trees and the placement changed.
  Taking each arc at the first point of its tables and the larger of rise
  and fall, 206 of the slow model's 354 arcs moved by more than 0.1 ns
  from release 2.1, and 55 of the fast model's. The largest at the slow
  corner:

  ==================================== ============ ============ ===========
  arc (slow corner)                    release 2.1  release 2.2  change
  ==================================== ============ ============ ===========
  ``ring_clk`` minimum period          8.998 ns     6.310 ns     -2.688 ns
  ``ref_valid`` setup                  0.244 ns     -1.035 ns    -1.279 ns
  ``ref_valid`` hold                   0.394 ns     1.495 ns     +1.101 ns
  ``core_rst_n`` setup                 -1.261 ns    -1.581 ns    -0.319 ns
  ``obs_valid`` setup                  -0.745 ns    -1.031 ns    -0.286 ns
  ``obs_valid`` hold                   1.154 ns     1.437 ns     +0.283 ns
  ``core_clk`` max clock tree path     2.060 ns     2.312 ns     +0.252 ns
  ``core_clk`` min clock tree path     1.601 ns     1.846 ns     +0.245 ns
  ``ring_out_addr`` clock to output    0.985 ns     1.159 ns     +0.174 ns
  ``coef_valid`` clock to output       4.040 ns     3.920 ns     -0.119 ns
  ``ring_rst_n`` setup                 0.051 ns     0.046 ns     -0.004 ns
  ==================================== ============ ============ ===========

  The ``core_clk`` tree is about 0.25 ns later at the block's pin, which
  the top's tree must allow for; every port still meets its budget in
  sign-off, which times the ports against the clock as the tree delivers
  it. The minimum period of ``ring_clk`` is set by the ring node's output
  select path (18.69 ns of slack at 25 ns).
* Power on the workload falls from 80.68 to 78.51 mW.

What changed for the top from release 1.1 to 2.1:

* Nothing at the pins. The outline and every pin's name, layer, shape and
  place equal release 1.1's abstract (``make check-drop-in``), and so do the
  supply pins on TopMetal1. The obstructions still cover the whole die on
  Metal1 to Metal5 and TopMetal1, so the abstract differs from release
  1.1's only in its first line and in the pins' antenna figures.
* The function is release 1.1's: CONTROL[1] ``hold_coefficients``, and
  ``scan_out`` at 0 whenever ``test_mode`` is low. Each chain ends through
  an AND gate with ``test_mode`` that the scan stitching puts in. The
  chains keep nine ports and their clocks, but their lengths and order
  differ (1,429 or 1,430 flops on each ``core_clk`` chain, 200 on
  ``ring_clk``).
* Timing arcs moved, because the port registers and the clock tree moved.
  Taking each arc at the first point of its tables (smallest slew and
  load) and the larger of rise and fall, 210 of the slow model's 354 arcs
  moved by more than 0.1 ns from release 1.1 (``scripts/view_arcs.py``),
  and 191 from the views first released as 2.1 (run 56). The largest moves
  from release 1.1 by group:

  ==================================== ============ ============ ===========
  arc (slow corner)                    release 1.1  release 2.1  change
  ==================================== ============ ============ ===========
  ``coef_valid`` clock to output       3.181 ns     4.040 ns     +0.859 ns
  ``coef_index`` clock to output       2.548 ns     2.667 ns     +0.119 ns
  ``ring_out_addr`` clock to output    1.658 ns     0.985 ns     -0.673 ns
  ``ring_in_data`` setup, worst        0.337 ns     0.723 ns     +0.386 ns
  ``ref_valid`` setup                  -0.011 ns    0.244 ns     +0.256 ns
  ``ref_i`` hold, worst                1.396 ns     1.519 ns     +0.123 ns
  ``obs_valid`` setup                  -0.591 ns    -0.745 ns    -0.154 ns
  ``ring_rst_n`` setup                 0.737 ns     0.051 ns     -0.686 ns
  ``core_rst_n`` setup                 -1.136 ns    -1.261 ns    -0.125 ns
  ``core_clk`` max clock tree path     2.030 ns     2.060 ns     +0.030 ns
  ``core_clk`` min clock tree path     1.677 ns     1.601 ns     -0.076 ns
  ``ring_clk`` minimum period          5.305 ns     8.998 ns     +3.694 ns
  ==================================== ============ ============ ===========

  At the fast corner 48 arcs moved by more than 0.1 ns; the largest is
  ``coef_valid`` clock to output, from 1.378 to 1.713 ns. The models'
  minimum period of ``ring_clk`` stays far below its 25 ns. Every port
  still meets its budget in sign-off, which times the ports against the
  clock as the tree delivers it. The top's tree should allow for the
  latency that the new models give.
* Release 2.1's views were first cut from run 56's layout (commit
  661fbdd). They are replaced by those of run 121's layout, with the lanes'
  added cells placed inside their tiles (release notes). Run 121's views
  are signed off: its sign-off run ended SIGNOFF PASS, with two of the
  project's own layout targets listed as misses (release notes).
* Power on the workload falls from 91.04 to 80.68 mW (run 121).

=================================== ============ ================================
file                                release      content
=================================== ============ ================================
views/dpd_adapt.lef                 2.5          abstract
views/dpd_adapt_slow.lib            2.5          timing model, slow
views/dpd_adapt_fast.lib            2.5          timing model, fast
views/dpd_adapt_shift_slow.lib      2.5          timing model of scan shift, slow
views/dpd_adapt_shift_fast.lib      2.5          timing model of scan shift, fast
=================================== ============ ================================

Outline and pins
----------------

The die is 2,245.44 x 1,508.22 um. The reference stream and the coefficient
port are on the west edge in the actuator's order, the observation stream
on the east edge above the observation buffer, ``core_clk`` at the northeast
corner, and the ring, resets, ``ring_clk``, scan and test pins on the south
edge from 1,093 um east of the southwest core corner. Signals use Metal2 to
Metal5. The
specification's Floorplan section gives the macro places.

Power
-----

The block's grid ends in VDD and VSS pins on TopMetal1, vertical straps
over the whole core. The top connects them from TopMetal2, which carries no
shape of the block, so the top's own TopMetal2 straps must keep 5 um from
each other where one is wider than 5 um and they run side by side for over
50 um. The block draws 77.62 mW on the workload run at the typical corner
(78.03 mW in release 2.4, 78.51 mW in release 2.2, 80.68 mW in release
2.1, 91.0 mW in release 1.1). Its own static drop is 0.34% of the supply
on VDD and 0.30% on VSS with ideal supplies at its pins (run 154), so
nearly all of the 3% budget is left to the top.

Metal fill and density
----------------------

The block carries no fill, and the sign-off DRC deck does not check density.
``make check-density`` measures each layer over the die of the final GDS
against the kit's density rules (global, and windows of 800 x 800 um at a
step of 400 um where the kit has window rules).

=========== ========== ============ ================== =====================
layer       density    kit limits   lowest window      rules
=========== ========== ============ ================== =====================
Activ       33.5%      35 to 55%    32.0% (25 to 65)   AFil.g, AFil.g1-g3
GatPoly     21.5%      15% min      no window rule     GFil.g
Metal1      27.0%      35 to 60%    25.7% (25 to 75)   M1.j, M1.k, M1Fil.h
Metal2      11.0%      35 to 60%    8.2%  (25 to 75)   M2.j, M2.k, M2Fil.h
Metal3      14.8%      35 to 60%    12.3% (25 to 75)   M3.j, M3.k, M3Fil.h
Metal4      14.0%      35 to 60%    10.8% (25 to 75)   M4.j, M4.k, M4Fil.h
Metal5      12.3%      35 to 60%    8.2%  (25 to 75)   M5.j, M5.k, M5Fil.h
TopMetal1   5.8%       25 to 70%    no window rule     TM1.c, TM1.d
TopMetal2   0%         25 to 70%    no window rule     TM2.c, TM2.d
=========== ========== ============ ================== =====================

The top's fill must bring Activ, Metal1 to Metal5 and TopMetal1 inside the
block's outline up to the kit's minimum, which means about 0.05 mm2 of
Activ, 0.27 mm2 of Metal1, 0.68 to 0.81 mm2 on each of Metal2 to Metal5
and 0.65 mm2 of TopMetal1 (``make check-density`` on release 2.5's GDS,
run 154), spread so that every 800 um window of Metal1 to Metal5 reaches
25%. No layer is over its maximum, and GatPoly already meets its
minimum. Fill on Metal1 to Metal5 inside the outline must keep the kit's
spacing to the block's wires, which the abstract covers with obstructions,
so it is placed on the merged GDS rather than from the abstract.

Clocks and timing
-----------------

======================= ============ ============ ==================================
clock                   period       latency      note
======================= ============ ============ ==================================
core_clk                7.14 ns      2.05 ns      0.89 ns at the fast corner
ring_clk                25 ns        0.56 ns      asynchronous to core_clk
======================= ============ ============ ==================================

The port budgets hold against the mean clock arrival at the block's port
registers: reference inputs 2.9 ns, observation inputs 3.6 ns, coefficient
outputs 3.2 ns, ring inputs and outputs 10 ns. The top's clock must reach
``core_clk`` with the latency that its own registers on these interfaces
see, less the latency above.

Corners and SRAM models
-----------------------

The kit characterises the SRAMs at 1.08 V and 125 C (slow), 1.20 V and 25 C
(typical) and 1.32 V and -55 C (fast), while the cells' fast corner is
1.32 V and -40 C. No SRAM model exists at -40 C, so every fast-corner run
of the flow and of sign-off pairs the cells' -40 C models with the SRAMs'
-55 C models, and the block's fast timing model inherits that pairing.

=========== ================================== ==============================
corner      cells                              SRAMs
=========== ================================== ==============================
slow        ``sg13g2_stdcell_slow_1p08V_125C`` ``*_slow_1p08V_125C``
typical     ``sg13g2_stdcell_typ_1p20V_25C``   ``*_typ_1p20V_25C``
fast        ``sg13g2_stdcell_fast_1p32V_m40C`` ``*_fast_1p32V_m55C``
=========== ================================== ==============================

The flow repairs at the slow and fast corners and writes the timing
models there. Sign-off times all three corners, with maximum RC extraction
at the slow corner and minimum RC at the fast one, and takes power and
clock slew at the typical corner. The flow reads the Liberty of all three
SRAMs from the SRAM kit. Sign-off reads the kit's 256x32 models and the
platform's copies of the 256x48 and 64x64 models, which differ from the
kit's only in a maximum capacitance on ``A_DOUT`` given in the wrong unit.
Sign-off holds those pins to the constraints' limits instead
([[timing.macro_pin]] in the sign-off configuration).

Timing modes
------------

The functional timing models and the released SDC are those of functional mode:
``core_clk`` at 7.14 ns, ``ring_clk`` at 25 ns, ``scan_en`` and
``test_mode`` at 0. Scan shift runs at 40 ns on both clocks with
``scan_en`` and ``test_mode`` at 1, and the block's shift constraints
(``constraints/shift.sdc``) give its port delays: 10 ns in and out on every
scan port and ring port, and the functional budgets on the streams and the
coefficient port. The shift models (Views) carry this mode for the top,
and sign-off timed shift on the block at all three corners with no
violation (run 154).

Resets and test
---------------

Both resets are active low, assert asynchronously and must be held for at
least 8 ``ring_clk`` cycles (200 ns). In scan shift (25 MHz on both clocks)
``scan_en`` and ``test_mode`` are high, and ``test_mode`` takes the resets
straight from the pins. ``scan_in[7:0]`` and ``scan_out[7:0]`` are eight
``core_clk`` chains of 1,429 or 1,430 flops, and ``scan_in[8]`` and
``scan_out[8]`` one ``ring_clk`` chain of 200 flops. In release 1.0,
``scan_out`` shows each chain's last flop in functional mode and has no
meaning there. From release 1.1 it is 0 while ``test_mode`` is low. In
release 1.1 chain 4 holds 1,431 flops, and in release 2.3 chain 5 does.
In releases 2.4 and 2.5 every ``core_clk`` chain holds 1,429 or 1,430 flops.
From release 2.3 ``scan_en`` is timed in the shift mode with a budget of
10 ns latest and 0 ns earliest after the mean clock arrival, against both
clocks (specification, Scan).

Ring
----

The block is node 4'h1 of the register ring and forwards every other
packet two ``ring_clk`` cycles after it arrives. The interface
specification (*DPD adaptation engine interface*) gives the packets,
address map and registers.
