Release 1.1
===========

Run 12: the first release run
-----------------------------

A fresh clone of commit 4b839ce, with ``build/`` linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record`` from 13:55 UTC. Release 1.0's
configuration ended SIGNOFF PASS (30 checks passed) in 54 minutes, and
every own check passed on both layouts, but the ECO's configuration failed
every check at once::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/eco1/synth/dpd_adapt.v
    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file build/eco1/src/design.json
    SIGNOFF FAIL dpd_adapt_eco1 (not signed off): 2 passed; failed: design, bench, ...

``make signoff`` built the ECO's layout and views, which need only release
1.0's layout and the change list, but not the patched copy and its
synthesis, which the ECO's sign-off reads; the working tree of run 11 had
them from earlier targets. The target now builds both first (commit
917cc2b), and the run was repeated from a new clone.

Run 13: the release run
-----------------------

A fresh clone of commit 917cc2b ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``signoff run signoff/dpd_adapt_eco1.toml
--release``. ``make signoff`` started at 14:54 UTC and took 105 minutes on
15 cores, most of it in the two sign-off runs one after the other, whose
DRC took 43 and 47 minutes.
The release run took 15 minutes.

Release 1.0's configuration::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 327 s
    PASS  rtl          7 of 7 items passed, 709 s
    PASS  drc          3 of 3 items passed, 2594 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=198 synth_cells=87300 die_area_um2=3.3866e+06 cell_area_um2=1.5533e+06
             power_mw=91.023 setup_slack_ns=0.27886 hold_slack_ns=0.044857
    SIGNOFF PASS dpd_adapt: 30 passed; not applicable: frozen, levels, faults, record

Release 1.1's configuration (the ECO)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  mutants      2 of 2 items passed, 299 s
    PASS  frozen       5 of 5 items passed, 405 s
    PASS  rtl          7 of 7 items passed, 791 s
    PASS  drc          3 of 3 items passed, 2846 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_update_cycles=198 synth_cells=86996 die_area_um2=3.3866e+06 cell_area_um2=1.5537e+06
             power_mw=91.039 setup_slack_ns=0.27882 hold_slack_ns=0.044857
    SIGNOFF PASS dpd_adapt_eco1: 31 passed; not applicable: levels, faults, record

Its goals: cells_moved 0, cells_removed 0, cells_added 29 (at most 70),
nets_rerouted 78 (at most 300); frozen: 0 changes to ports, pins, pin order,
outline and placement; rtl: 10,474 of 11,636 registers proved, the other
1,162 without difference in 64 random runs of 20,000 cycles.

The release run on the ECO's configuration (``--release``)::

    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 368 s
    PASS  drc          3 of 3 items passed, 912 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS dpd_adapt_eco1: 32 passed; not applicable: levels, faults

At a release of over 10,000 cells the sign-off leaves out the kit's extra
DRC rules, which ``make signoff``'s run of the same configuration ran and
passed.

Own checks
----------

``make signoff`` ran every own check on both layouts and ended with exit 0.

* Release 1.0: floorplan and scan check (pass, and both bad floorplans
  refused), clock tree (``core_clk`` 11,439 sinks, insertion 2.179 ns, skew
  0.375 ns; both tightened limits refused), the four-state runs of the RTL
  and of the routed netlist (0 unknown; the unreset ``ring_out_cmd[0]``
  refused), scan shift through all nine chains (and both broken chains
  refused), the equivalence proof (and the altered netlist refused), layer
  density and its self-test, and the 24 unit testbench runs with their two
  planted faults refused.
* Release 1.1: clock tree (``core_clk`` 11,441 sinks, insertion 2.179 ns,
  pass), the four-state runs of the ECO netlist (workload 120,284 and reset
  run 12,293 ``core_clk`` cycles, 0 unknown, ``scan_out`` at 0 in every
  one), release 1.0's netlist refused by the same run (``scan_out`` away
  from 0 in 119,157 cycles), scan shift through all nine chains (chain 4 at
  1,431 flops, 0 mismatches), the ECO netlist proved equal to the patched
  RTL, and layer density (the layers below the kit's minimum as in release
  1.0).

The figures of both layouts are those of runs 10 and 11: the flow repeats
exactly at its pinned thread counts, and each configuration found its
committed views equal to the rebuilt ones. The ECO's figures, the slack at
every corner before and after, and what is not checked are in the ECO's
record (``eco1.rst``).
