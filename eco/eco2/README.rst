ECO 2: STATUS[13] from spare cells, scan_en timed
==================================================

ECO 2 turns release 2.2 into release 2.3 on release 2.2's routed layout, in
the metal layers alone. Its patches now stand in the RTL, model, testbench
and shift constraints, so no make target applies them any longer. The
patches, the change list, the ECO's sign-off configuration
(``dpd_adapt_eco2.toml`` here, in ``signoff/`` at that commit) and
``tools/eco.mk`` run at commit d41b155, whose ``make signoff`` rebuilds
release 2.2, applies ECO 2 and signs off both layouts. The rest of this
page describes them as they run there.

Release 2.2's RTL, model, testbench, constraints and flow stages stay as
they are. The changes are patches here, applied by ``make eco-src`` to a
copy in ``build/eco2/src``, and a change list that the flow's ECO stage
(``flow/eco.tcl``) applies to release 2.2's routed database with spare
cells of the ECO reserve.

The change request
------------------

1. STATUS[13], ``coefficients_held`` (interface specification, Registers).
   It takes the copy of CONTROL[1] that the start of a block made, when
   that block ends done and BLOCKS counts it, and reads 0 after the core
   reset.
2. ``scan_en`` timed in the shift mode, with the budget of the
   specification's Scan section, from its port to every scan-enable pin,
   setup and hold, at both corners.

Files
-----

=================== ==========================================================
file                content
=================== ==========================================================
1_rtl.patch         ``dpd_registers``: ``coefficients_held_q``, written with
                    BLOCKS on the count gate's clock from
                    ``block_holds_coefficients_q``, and read as STATUS[13]
2_model.patch       the reference model keeps whether the last block held
                    its coefficients
3_tb.patch          the testbench's ``held_status`` run, which runs at the
                    end of the ``hold_coefficients`` entry because the
                    sign-off command allows twelve bench entries, the STATUS
                    values after a held block in ``hold_coefficients`` and
                    ``hold_events`` with the new bit, and the testbench
                    README's rows
5_shift.patch       the shift constraints without the case analysis on
                    ``scan_en``, with its input budget against both clocks
changes.tcl         the change list for the ECO stage
=================== ==========================================================

The change list
---------------

It finds every object by register name and by the structure around it, and
fails if the structure is not the one expected. Each cell of the change is
mapped by ``eco_spare`` onto the nearest free spare of its master, which
must lie within 250 um of the cell that it joins, and its pins leave their
tie cells for the nets given.

* The register is a spare ``sg13g2_sdfrbpq_1`` that loads
  ``u_registers.block_holds_coefficients_q``. Its clock comes from its
  cluster's spare ``sg13g2_slgcp_1``, whose ``GATE`` is the enable of the
  BLOCKS count gate (checked to be the gate of ``blocks_q[0]``), whose
  ``CLK`` joins the nearest ``core_clk`` tree net that drives fewer than
  eight pins, and whose ``SCE`` takes a nearby ``scan_en`` net. The
  register's reset and scan enable come from nearby registers of the
  register file. It is stitched into the core chain of the nearest flop
  whose output feeds its chain's next flop directly.
* ``response_data[13]``'s next value is taken through a spare multiplexer
  that gives the new register in a register read of address 0x003 in the
  DECODE state, where release 2.2's next value of the bit is 0, and the
  old value otherwise. The request registers stand in two groups, one at
  the ring pins and one beside the response, so three spares decode the
  southern group (``addr_q[0]``, ``[1]``, ``[3]``, ``[7]``, ``[8]`` and
  ``write_q``) where it stands, and six decode the rest beside the
  response, with ``state_q[0]`` read from its inverted copy because it
  drives eight pins already.

The stage keeps every cell where it is, fill included, removes the wires of
the nets that the change touched and routes them again incrementally. It
writes the layout, the netlist, the parasitics, a report of the spares used
(``build/eco2/flow/7_eco_report.txt``), the used spares' pins
(``build/eco2/flow/7_eco_spares.tsv``, the input of ``make check-spares``
and ``make spare-table``) and the scan chains as traced from each scan
input (``build/eco2/flow/scan_chains.txt``).

The ECO's record in ``runs/`` gives the figures and the sign-off lines.
