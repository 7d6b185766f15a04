ECO 1: coefficient write-out disable and scan_out held low
===========================================================

ECO 1 turns release 1.0 into release 1.1 on release 1.0's routed layout.
Release 1.0's RTL, model, testbench and flow stages stay as they are: the
changes are patches here, applied by ``make eco-src`` to a copy in
``build/eco1/src``, and a change list that the flow's ECO stage
(``flow/eco.tcl``) applies to release 1.0's routed database.

The change request
------------------

1. CONTROL bit 1, ``hold_coefficients`` (interface specification, Registers
   section). The bit is copied at each accepted start; a block whose start
   saw it set runs every phase, but ``coef_valid`` stays low for the whole
   block and the port's registers hold. Reset value 0.
2. ``scan_out`` held at 0 outside test mode. The RTL ties it to 0, but the
   stitched netlist of release 1.0 drives each chain output from the last
   flop of its chain. Each chain output now passes through an AND gate with
   ``test_mode`` ahead of its port buffer, so that in functional mode the
   netlist equals the RTL.

Files
-----

================== ==========================================================
file               content
================== ==========================================================
1_rtl.patch        ``dpd_registers``: ``hold_coefficients_q`` written with
                   halt, read back as CONTROL[1], and
                   ``block_holds_coefficients_q``, its copy at each start;
                   ``dpd_adapt``: the coefficient port's ``weight_valid`` is
                   ``weight_valid & ~hold_coefficients``
2_model.patch      the reference model's block takes ``hold_coefficients``
                   and then sends no coefficients, with weights, factor and
                   block count as for a normal block
3_tb.patch         the testbench's ``hold_coefficients`` run, the ``ring``
                   run's CONTROL read-back for the new bit, and the run's
                   entry in the testbench README
4_design.patch     the new run in the design description's bench list
changes.tcl        the change list for the ECO stage
================== ==========================================================

The change list
---------------

It finds every object by register or port name and by the structure around
it, and fails if the structure is not the one expected:

* ``u_registers.hold_coefficients_q`` and
  ``u_registers.block_holds_coefficients_q``, scan flops named as the patched
  RTL's synthesis names them. The first loads ``data_q[1]`` through a
  multiplexer whose select is the active-low CONTROL write enable that
  already drives halt's load; the second loads the first when
  ``u_registers.start`` is high. Each takes its clock from the nearest
  ``core_clk`` leaf that has room under the fanout limit of 8, and its reset
  and scan enable from a nearby register of the same kind. Both are
  stitched into the chain after ``u_registers.halt_q`` (chain 4, now 1,431
  flops), so full scan stays true.
* The coefficient port's functional loads of ``u_sequencer.weight_valid``
  (the valid register's D and the data clock gate's enable logic) move to a
  NOR2B of ``weight_valid`` and the copy. The scan path that leaves
  ``weight_valid`` stays.
* ``response_data[1]``'s next value gains an OR term: a register read of
  address 0x001 in the DECODE state gives ``hold_coefficients_q``. In
  release 1.0 the next value of that bit is 0 in exactly that case, so the
  OR needs no other change. Seven gates decode the address, state and
  direction from the registers ``addr_q``, ``state_q`` and ``write_q``.
* One AND2 for each of the nine chains between the chain's end and its
  ``scan_out`` port buffer, with the buffered ``test_mode``.

The stage locks every start cell, places the new cells in the free sites
nearest their anchor cell (fill is taken out and put back), repairs with
every other cell and net marked untouchable, removes the wires of the nets
that it touched and routes them again incrementally. It writes the layout,
the netlist, the parasitics, a report of the cells added and where they
went (``build/eco1/flow/7_eco_report.txt``) and the scan chains as traced
from each scan input (``build/eco1/flow/scan_chains.txt``).

The ECO's record in ``runs/`` gives the synthesized difference, the figures
and the sign-off lines.
