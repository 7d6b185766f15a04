Lane placement in release 1.1: the cause
========================================

Release 1.1's layout (run 13) splits each lane across the die. The lane
placement check, run on release 1.1's routed layout, fails::

    lane placement check: fail, 2363 of 4214 lane registers over 1000 um from
    their bank (worst 2494.4 um, g_lane[1].u_lane.u_inner.g_column[12].imaginary_part[3]$_DFF_P_)

==== ============ ======= =========== ======== ==========
lane group         count  median um   max um   over 1 mm
==== ============ ======= =========== ======== ==========
0    read              80       521.9    608.9          0
0    accumulator     1080      1434.9   1822.3       1077
0    inner            277       315.6   1451.5         82
0    rotation         670       363.2   1158.4         30
1    read              80       555.9    616.4          0
1    accumulator     1080      2096.5   2494.4       1080
1    inner            277       869.7   2051.1         84
1    rotation         670       463.3   1155.8         10
==== ============ ======= =========== ======== ==========

The distances are Manhattan distances from each register to the nearest
point of its own lane's bank. The accumulator group is the 36 inner-product
accumulators of 30 bits, the inner group the rest of the inner-product unit,
and the rotation group every other lane register.

Links of a lane to the rest
---------------------------

``scripts/lane_nets.py`` follows every register of the routed netlist
through logic to the registers it feeds, and gathers the links between a
lane's register buses and the rest of the design, with the distance between
the buses' centres in the layout. Lane 0 (lane 1 is alike):

====== ========= ============================================ ============================================
bits   um        from                                         to
====== ========= ============================================ ============================================
48     1,786     ``u_registers.ring_wdata``                   lane 0 bank (ring write)
48     711       lane 0 bank                                  ``u_registers.g_bank_word[0].word_q`` (ring read)
60     261       ``g_lane[0].u_lane.u_inner.inner_sum``        ``u_boundary.inner_sum_q``
8      1,729     ``u_registers.ring_addr``                    lane 0 bank
48     479-515   ``u_boundary.repeat_param``                  ``param_re``, ``param_im``
40     241-333   ``read_q``                                   ``u_sequencer.weight_re``, ``weight_im``
16     577-590   ``u_sequencer.slot_address``                 ``access_address_q``, ``stage_address``
32     32        ``u_basis.g_lane_term[0].repeat_term``       ``term_q``
5      968-1,482 ``u_sequencer.sum_column``                   each accumulator column and its two clock gates
====== ========= ============================================ ============================================

The sequencer's remaining links into the lane are 563 bits of single-bit
and narrow control (slot, stall and valid lines).

The column selection is in the lane, not in the boundary cell. The lane's
inner-product unit selects the column that the boundary cell asks for with
a 36-to-1 multiplexer and registers it in ``inner_sum`` (60 bits), so only
that word crosses to the boundary cell, and in release 1.1 it is 261 um
long. The assumption that all 18 x 2 x 30 accumulator bits cross the die is
refuted by the netlist, and the lane-to-boundary interface needs no change.

What pulls the accumulators away
--------------------------------

Each lane has 20,126 cells in the synthesized netlist, counted by
``scripts/lane_members.py``: the lane's 2,145 registers, clock gates and
bank, and the logic cells whose loads are all registers of that lane.
Synthesis flattens the design and names only the registers after their
unit, so 17,981 of those cells (89%) carry no lane name.

The 1,080 accumulator registers of a lane, with their multiplexers and
adder, form about 7,000 cells that are joined to the rest of the lane by
the 37-bit rounded product, and to the rest of the design by the 60-bit
column sum and the sequencer's column select. In release 1.1, lane 0's
accumulator columns stand at x = 1,624 to 2,132 um and y = 1,240 to
1,270 um, east of every unit that they exchange data with: the lane's own
product registers (about x = 800 um), the sequencer's ``sum_column``
(1,128, 764 um) and the boundary cell's ``inner_sum_q`` (1,558, 949 um).
The only pins in that direction are those of the 36 clock gates of the
columns on ``core_clk``, whose port is at the northeast corner (2,185,
1,497 um); the gates' median place was (1,877, 1,194 um). The placer thus
put the accumulators, which no data net holds beside the bank, in the free
room near the clock pin. This last step is a reading of the placement, not
a separate experiment.

Run 8's regions
---------------

Run 8 held only the lanes' named registers in a region, 2,145 of about
20,100 cells a lane. The multipliers, adders and multiplexers between those
registers stayed free, so every register-to-register path in a lane ran
from the region to logic outside it and back. In the 800 um trial the worst
paths ran from the lane input registers into the inner-product multipliers
at the region's edge (-1.554 ns at placement), and with 1,000 um the
registers were drawn to the region's east edge, towards their logic, and
lost 0.53 ns after the tree.

Consequence for release 2.0
---------------------------

A region is given every cell of the lane, taken from the netlist as above,
not the registers alone. The interface between the lanes and the boundary
cell stays as it is, so the RTL does not change beyond ECO 1, and the
architecture review is not reopened. The floorplan that follows from this
is in the specification's Floorplan section, and its trials are in the
record of the 2.0 floorplan.
