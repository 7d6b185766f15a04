Sign-off from a clean checkout
==============================

Run 6 is ``make gds views`` on a fresh clone of commit a7284c2, followed by
``signoff run signoff/dpd_adapt.toml --record`` and the project's own
checks, as ``make signoff`` runs them. It took 51 minutes on 12 cores, 45 of
them in the sign-off command and most of those in DRC. The layout is the
same as in runs 4 and 5: the flow repeats exactly at its pinned thread
counts.

The verdict::

    PASS  rtl          7 of 7 items passed, 1230 s
            pass registers: 10421 of 11346 registers' next states proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  drc          3 of 3 items passed, 2679 s
    PASS  ir           2 of 2 items passed, 654 s
            pass drop/VDD: 0.088917 % (at most 3), 1.07 mV
            pass drop/VSS: 0.079167 % (at most 3), 0.95 mV
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpd_adapt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Of the 29 checks, run 6 differs from run 5 only in ``rtl``, which passes now
that binning's four register arrays are listed under [[retimed]], and in
``record``, which wrote ``runs/signoff.csv`` (written by the sign-off
command, not by hand). The rtl check notes that 36 registers behind those
arrays (``u_binning.bin_index_q`` and others) never changed in its random
cycles, so for them the check rests on the flow's equivalence proof, which
covers the whole placed netlist.

The project's own checks all passed: floorplan and scan targets, clock tree
(core_clk insertion 2.096 ns, skew 0.372 ns; every SRAM clocked before the
registers that capture its data), four-state runs of the RTL and of the
routed netlist with no unknown control output after reset, scan shift
through all nine chains, and the equivalence proof. Each self-test refused
its bad input.

What the run does not check: DRC density (the deck reports that density was
not checked), the inside of the kit's SRAMs (black boxes in DRC), glitches on
clocks and resets (equivalence with several clocks), and ``scan_out`` in
functional mode, which shows unreset datapath flops.
