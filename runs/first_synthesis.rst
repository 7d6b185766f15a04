First synthesis and the choice of LANES
=======================================

Run 1 synthesized the full design at LANES = 2 for the first time and placed
it on the floorplan of the plan. Synthesis reported 87,340 cells, 11,634
registers and 1,583,278 um2 including 291,166 um2 of SRAM macros, far above
the plan's estimate of about 33,000 cells.

Trial syntheses of each unit alone (slightly older RTL, areas include the
unit's SRAMs) show where the cells are.

================ ======= ========== ========== ===========
unit             cells   registers  area um2   plan cells
================ ======= ========== ========== ===========
capture          599     251        114,339    1,200
basis generator  6,141   1,168      104,272    6,000
boundary cell    27,676  4,115      426,177    7,000
lane (each)      20,099  2,107      345,700    5,500
binning          6,927   657        142,413    5,000
sequencer        1,321   275        22,540     1,000
register file    1,796   556        38,526     1,600
coefficient port 156     38         2,988      (with the register file)
ring node        608     198        13,392     1,000
================ ======= ========== ========== ===========

Each lane holds four 24 x 24 real multipliers for its complex rotation (about
8,000 cells), 18 column accumulators of 2 x 30 bits (about 3,500) and the
inner-product multiply-add (about 2,000). The boundary cell holds four shared
multipliers (about 10,000) and the 1,776-bit parameter table with a 37-way
selection for each lane (about 5,000). The plan's estimates did not count
multipliers at their size in this library.

LANES = 1 would remove one lane (about 20,000 cells) and come nearer 33,000,
but it also removes one bank, and the requirements ask for five SRAMs, so
LANES stays 2. The specification's Size section corrects the planned size
to 87,000 cells. The locked limits give a planned size of 66,000 cells, and
sign-off allows 1.5 times that (99,000) in the synthesized netlist, which
this count meets.

Placement of run 1: core 2,227.20 x 1,485.54 um at 52.97% utilization,
slow-corner WNS +0.101 ns with TNS 0, fast-corner hold -0.376 ns before the
tree (about -0.16 ns of it into the SRAM data inputs, as the plan expected),
final placement overflow 0.0999, no slew, capacitance or fanout violation.
