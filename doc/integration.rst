Integration notes
=================

``dpd_adapt`` is delivered as a hard macro for the SoC top. This document
gives what the top owner needs to place, connect, time and test it. The
figures come from the release run recorded in runs/ (run 10) and are
slow-corner figures unless stated.

Views
-----

The abstract and both timing models are released in ``views/``, and sign-off
compares them with the ones that ``make views`` has just built from the
routed layout. The GDS, netlist, parasitics and constraints are build
products of ``make views`` in ``build/flow/views``. Each released view
starts with a comment line that names the target that wrote it.

================================ ======== ===========================================
file                             where    content
================================ ======== ===========================================
dpd_adapt.lef                    views/   abstract with pins and obstructions
dpd_adapt_slow.lib               views/   timing model, slow, 1.08 V, 125 C
dpd_adapt_fast.lib               views/   timing model, fast, 1.32 V, -40 C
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
them (runs/, release record).

Each timing model is one cell with all 232 signal ports, the VDD and VSS
supply pins, ``core_clk`` and ``ring_clk`` as clock pins with their
insertion delays (``min_clock_tree_path`` and ``max_clock_tree_path``),
clock-to-output arcs for every output, setup and hold checks for every
data input, and its corner's operating conditions. The area is the
outline's. Each model was written in a session of its own with only its
corner loaded, from the functional mode's constraints without driving
cells, so the fast model carries the fast corner's delays (``coef_valid``
clock-to-output 1.17 ns at the smallest load, against 2.71 ns in the slow
model).

The models describe functional mode only, with ``scan_en`` and
``test_mode`` held low, so these two inputs have no arcs. The resets have a
setup check against their clock and no hold check, because the functional
constraints time them with a maximum delay of one ``core_clk`` period and
no hold requirement; both release through the block's own synchronizers.
Paths inside the block, the crossings between ``core_clk`` and ``ring_clk``
among them, do not appear. Scan shift is not modeled (see Timing modes).

Releases
--------

Release 1.1 is release 1.0's routed layout with ECO 1 applied, and both are
kept: ``make views`` rebuilds release 1.0's views and ``make eco-views``
release 1.1's, and each sign-off configuration compares its own committed
set (``signoff/dpd_adapt.toml`` with ``views/``, ``signoff/dpd_adapt_eco1.toml``
with ``views/1.1/``). Release 1.1's GDS, netlist, parasitics and SDC are
build products in ``build/eco1/final/views``.

================================ ============ =========================================
file                             release      content
================================ ============ =========================================
views/dpd_adapt.lef              1.0          abstract
views/dpd_adapt_slow.lib         1.0          timing model, slow
views/dpd_adapt_fast.lib         1.0          timing model, fast
views/1.1/dpd_adapt.lef          1.1          abstract, identical to 1.0's but its
                                              first line
views/1.1/dpd_adapt_slow.lib     1.1          timing model, slow
views/1.1/dpd_adapt_fast.lib     1.1          timing model, fast
================================ ============ =========================================

What changes for the top from release 1.0 to 1.1:

* CONTROL[1], ``hold_coefficients``, is a new register bit (interface
  specification, Registers section). With its reset value of 0 the block
  behaves as release 1.0, so firmware that never sets it needs no change.
* ``scan_out`` is 0 whenever ``test_mode`` is low, as the RTL ties it. In
  test mode each chain's last flop reaches its pin through one AND gate
  ahead of the port buffer. Chain 4 is two flops longer (1,431), because
  the two new registers are stitched into it.
* Outline, pins, pin order, obstructions and supply pins are unchanged:
  the two abstracts differ only in their first line.
* In the timing models ``scan_out`` has no arcs, because it is constant in
  functional mode. The router rerouted a few nets beside the ECO's cells at
  the south edge, which moves these arcs (smallest slew and load):
  ``ring_out_addr[13]`` clock-to-output +0.118 ns slow and +0.047 ns fast,
  ``ring_out_data[0]`` -0.103 ns and -0.039 ns, ``ring_out_data[14]``
  -0.027 ns slow, the setup and hold of ``scan_in[8]`` by up to 0.15 ns and
  of ``scan_in[6]`` by up to 0.06 ns. Every other arc moves by less than
  0.02 ns (``ring_out_addr[6]``, ``ring_out_data[2]`` and
  ``ring_out_data[24]`` have tables on other load indices), and the ring's
  10 ns budgets leave these changes far inside their margin.

Outline and pins
----------------

The die is 2,245.44 x 1,508.22 um. The reference stream and the coefficient
port are on the west edge in the actuator's order, the observation stream
on the east edge above the observation buffer, ``core_clk`` at the northeast
corner, and the ring, resets, ``ring_clk``, scan and test pins on the south
edge east of the reference buffer. Signals use Metal2 to Metal5. The
specification's Floorplan section gives the macro places.

Power
-----

The block's grid ends in VDD and VSS pins on TopMetal1, vertical straps
over the whole core. The top connects them from TopMetal2, which carries no
shape of the block, so the top's own TopMetal2 straps must keep 5 um from
each other where one is wider than 5 um and they run side by side for over
50 um. The block draws 91.0 mW on the workload run at the typical corner.
Its own static drop is 0.079% of the supply on VDD and 0.078% on VSS
with ideal supplies at its pins, so nearly all of the 3% budget is left to
the top.

Metal fill and density
----------------------

The block carries no fill, and the sign-off DRC deck does not check density.
``make check-density`` measures each layer over the die of the final GDS
against the kit's density rules (global, and windows of 800 x 800 um at a
step of 400 um where the kit has window rules).

=========== ========== ============ ================== =====================
layer       density    kit limits   lowest window      rules
=========== ========== ============ ================== =====================
Activ       33.5%      35 to 55%    32.6% (25 to 65)   AFil.g, AFil.g1-g3
GatPoly     21.8%      15% min      no window rule     GFil.g
Metal1      26.8%      35 to 60%    26.4% (25 to 75)   M1.j, M1.k, M1Fil.h
Metal2      10.7%      35 to 60%    8.7%  (25 to 75)   M2.j, M2.k, M2Fil.h
Metal3      14.5%      35 to 60%    12.2% (25 to 75)   M3.j, M3.k, M3Fil.h
Metal4      12.4%      35 to 60%    9.6%  (25 to 75)   M4.j, M4.k, M4Fil.h
Metal5      10.7%      35 to 60%    8.0%  (25 to 75)   M5.j, M5.k, M5Fil.h
TopMetal1   5.8%       25 to 70%    no window rule     TM1.c, TM1.d
TopMetal2   0%         25 to 70%    no window rule     TM2.c, TM2.d
=========== ========== ============ ================== =====================

The top's fill must bring Activ, Metal1 to Metal5 and TopMetal1 inside the
block's outline up to the kit's minimum, which means about 0.05 mm2 of
Activ, 0.28 mm2 of Metal1, 0.8 mm2 on each of Metal2 to Metal5 and 0.65 mm2
of TopMetal1, spread so that every 800 um window of Metal2 to Metal5
reaches 25%. No layer is over its maximum, and GatPoly already meets its
minimum. Fill on Metal1 to Metal5 inside the outline must keep the kit's
spacing to the block's wires, which the abstract covers with obstructions,
so it is placed on the merged GDS rather than from the abstract.

Clocks and timing
-----------------

======================= ============ ============ ==================================
clock                   period       latency      note
======================= ============ ============ ==================================
core_clk                7.14 ns      2.11 ns      0.93 ns at the fast corner
ring_clk                25 ns        0.47 ns      asynchronous to core_clk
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

The timing models and the released SDC are those of functional mode:
``core_clk`` at 7.14 ns, ``ring_clk`` at 25 ns, ``scan_en`` and
``test_mode`` at 0. Scan shift runs at 40 ns on both clocks with
``scan_en`` and ``test_mode`` at 1, and the block's shift constraints
(``constraints/shift.sdc``) give its port delays: 10 ns in and out on every
scan port and ring port, and the functional budgets on the streams and the
coefficient port. The top times shift from the block's netlist and
parasitics under those constraints, or holds the scan ports to these
budgets, because the models carry no shift arcs. Sign-off timed shift on
the block at all three corners with no violation (run 10).

Resets and test
---------------

Both resets are active low, assert asynchronously and must be held for at
least 8 ``ring_clk`` cycles (200 ns). In scan shift (25 MHz on both clocks)
``scan_en`` and ``test_mode`` are high, and ``test_mode`` takes the resets
straight from the pins. ``scan_in[7:0]`` and ``scan_out[7:0]`` are eight
``core_clk`` chains of 1,429 or 1,430 flops, and ``scan_in[8]`` and
``scan_out[8]`` one ``ring_clk`` chain of 200 flops. In release 1.0,
``scan_out`` shows each chain's last flop in functional mode and has no
meaning there. From release 1.1 it is 0 while ``test_mode`` is low, and
chain 4 holds 1,431 flops.

Ring
----

The block is node 4'h1 of the register ring and forwards every other
packet two ``ring_clk`` cycles after it arrives. The interface
specification (*DPD adaptation engine interface*) gives the packets,
address map and registers.
