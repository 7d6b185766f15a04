Integration notes
=================

``dpd_adapt`` is delivered as a hard macro for the SoC top. This document
gives what the top owner needs to place, connect, time and test it. The
figures come from the sign-off run recorded in runs/ (run 5) and are
slow-corner figures unless stated.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views``.

================================ ===========================================
file                             content
================================ ===========================================
dpd_adapt.gds                    merged layout, kit cells and SRAMs included
dpd_adapt.lef                    abstract with pins and obstructions
dpd_adapt_slow.lib               timing model, slow 1.08 V 125 C
dpd_adapt_fast.lib               timing model, fast 1.32 V -40 C
dpd_adapt.v                      routed netlist
dpd_adapt.spef                   parasitics of the routed block
dpd_adapt.sdc                    constraints of functional mode
================================ ===========================================

Each timing model is written in a session of its own with only its corner
loaded, from constraints without driving cells, so the fast model carries
the fast clock-to-output times.

Outline and pins
----------------

The die is 2,245.4 x 1,508.2 um. The reference stream and the coefficient
port are on the west edge in the actuator's order, the observation stream
on the east edge above the observation buffer, ``core_clk`` at the northeast
corner, and the ring, resets, ``ring_clk``, scan and test pins on the south
edge east of the reference buffer. Signals use Metal2 to Metal5.

Power
-----

The block's grid ends in VDD and VSS pins on TopMetal1, vertical straps
over the whole core. The top connects them from TopMetal2, which carries no
shape of the block, so the top's own TopMetal2 straps must keep 5 um from
each other where one is wider than 5 um and they run side by side for over
50 um. The block draws 92 mW on the workload run at the typical corner.
Its own static drop is 0.09% of the supply with ideal supplies at its pins,
so nearly all of the 3% budget is left to the top.

Clocks and timing
-----------------

======================= ============ ============ ==================================
clock                   period       latency      note
======================= ============ ============ ==================================
core_clk                7.14 ns      2.04 ns      0.90 ns at the fast corner
ring_clk                25 ns        0.55 ns      asynchronous to core_clk
======================= ============ ============ ==================================

The port budgets hold against the mean clock arrival at the block's port
registers: reference inputs 2.9 ns, observation inputs 3.6 ns, coefficient
outputs 3.2 ns, ring inputs and outputs 10 ns. The top's clock must reach
``core_clk`` with the latency that its own registers on these interfaces
see, less the latency above.

Resets and test
---------------

Both resets are active low, assert asynchronously and must be held for at
least 8 ``ring_clk`` cycles (200 ns). In scan shift (25 MHz on both clocks)
``scan_en`` and ``test_mode`` are high, and ``test_mode`` takes the resets
straight from the pins. ``scan_in[7:0]`` and ``scan_out[7:0]`` are eight
``core_clk`` chains of 1,429 or 1,430 flops, and ``scan_in[8]`` and
``scan_out[8]`` one ``ring_clk`` chain of 200 flops. In functional mode
``scan_out`` shows each chain's last flop and has no meaning.

Ring
----

The block is node 4'h1 of the register ring and forwards every other
packet two ``ring_clk`` cycles after it arrives. The interface
specification (*DPD adaptation engine interface*) gives the packets,
address map and registers.
