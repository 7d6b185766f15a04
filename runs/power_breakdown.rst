Power by unit and share: releases 1.1 and 2.0
=============================================

Release 2.0 takes 95.754 mW on the sign-off workload against release 1.1's
91.039 mW, and misses its power goal (at most 91.03 mW) by 4.72 mW. Both
figures are sign-off's sums over the instances of the final layout, at the
typical corner with the workload's activity. ``scripts/power_breakdown.py``
(``make power-breakdown``) splits that sum by share and by unit, from
sign-off's power of each instance, the nets of the final DEF and the kit's
Liberty files. Run 13 (release 1.1) is read from run 13's sign-off of the
ECO configuration (``dpd_adapt_eco1``) and the ECO's layout, and run 25
(release 2.0) from run 25's sign-off and final DEF. Run 13's sign-off of
release 1.0's configuration (91.023 mW) splits within 0.02 mW of release
1.1 in every share.

Rules
-----

The clock network is found from the nets. Each register and SRAM clock pin
is traced back through buffers, inverters and clock gates to a port, which
is ``core_clk`` or ``ring_clk`` for every register of both runs. The buffers
on those paths are the clock buffers, and they are exactly the cells named
``clkbuf*``, ``core_clk_trunk*`` and ``sram_clock*``. A register is behind a
gate when a clock gate lies on its path. A buffer, inverter or delay cell
off the clock nets is a repair buffer unless synthesis named it (``_N_`` or
a hierarchical name) or the timing repair rebuilt it as logic (``remap*``).
In both runs these are exactly the ``rebuffer*``, ``fanout*``, ``hold*``,
``input*``, ``output*``, ``load_slew*`` and ``max_cap*`` cells. The
``remap*`` cells are gates of every kind and count as logic. The share
"other" holds the fillers, the tie cells and release 2.0's seven
``scan_out`` gates, together below 0.1 uW. Fillers are compared between the
DEF and the table like every other instance.

A named cell belongs to the unit of its top-level instance. Each lane's
accumulators (``u_inner.g_column``) and the boundary cell's tables
(``g_entry``) are units of their own. Unit assignment of unnamed cells
(logic, repair buffers and tie cells) is by the registers they feed. Such a
cell goes to the unit that owns more than half of the registers, SRAMs and
clock gates whose data, scan, reset or enable pins its outputs reach
through logic, and to "shared" where no unit does. Clock buffers and clock
gates go to the unit that owns more than half of the registers that they
clock, and to "clock trunk" otherwise.

The clock buffers and gates add up to sign-off's ``clock_power_mw`` in both
runs (17.336 and 21.756 mW), and the two flop shares to its
``sequential_power_mw`` (45.938 and 46.194 mW).

By share
--------

========================= ============= ====== ============= ====== ========
\                         run 13 (release 1.1) run 25 (release 2.0) \
------------------------- -------------------- -------------------- --------
share                                mW      %            mW      %   change
========================= ============= ====== ============= ====== ========
clock buffers                    16.969   18.6        20.086   21.0   +3.117
clock gates                       0.367    0.4         1.670    1.7   +1.303
flops behind a gate              42.485   46.7        42.767   44.7   +0.281
flops on an ungated clock         3.452    3.8         3.428    3.6   -0.025
logic                            16.067   17.6        15.926   16.6   -0.141
repair buffers                    5.733    6.3         5.905    6.2   +0.172
SRAMs                             5.965    6.6         5.973    6.2   +0.008
other                             0.000    0.0         0.000    0.0   +0.000
total                            91.039  100.0        95.754  100.0   +4.715
========================= ============= ====== ============= ====== ========

By unit
-------

The clock column is the unit's clock buffers and clock gates.

======================= ========== ========= ========== ========= ======== ========
\                       run 13 (release 1.1) run 25 (release 2.0) change
----------------------- -------------------- -------------------- -----------------
unit                         total     clock      total     clock    total    clock
======================= ========== ========= ========== ========= ======== ========
g_lane[0]                   21.682     2.557     22.748     3.424   +1.066   +0.867
g_lane[0] accumulators       4.123     0.485      4.610     1.070   +0.487   +0.585
g_lane[1]                   21.372     2.709     21.779     3.177   +0.407   +0.468
g_lane[1] accumulators       3.792     0.515      4.187     0.997   +0.395   +0.483
u_basis                      4.302     1.213      4.280     1.187   -0.022   -0.026
u_binning                    4.743     1.382      4.676     1.334   -0.067   -0.049
u_boundary                  19.592     4.567     19.975     4.522   +0.383   -0.044
u_boundary tables            2.243     0.770      4.130     2.701   +1.887   +1.931
u_capture                    1.787     0.550      1.793     0.587   +0.006   +0.037
u_coef_port                  0.072     0.055      0.065     0.064   -0.007   +0.009
u_core_reset                 0.017     0.004      0.028     0.016   +0.011   +0.011
u_registers                  3.133     1.013      3.198     1.115   +0.065   +0.102
u_ring_node                  0.637     0.180      0.731     0.207   +0.094   +0.026
u_ring_reset                 0.004     0.000      0.007     0.003   +0.003   +0.003
u_sequencer                  2.814     0.837      2.648     0.709   -0.166   -0.128
clock trunk                  0.499     0.499      0.643     0.643   +0.144   +0.144
shared                       0.227     0.000      0.257     0.000   +0.030   +0.000
total                       91.039    17.336     95.754    21.756   +4.715   +4.420
======================= ========== ========= ========== ========= ======== ========

What the difference is made of
------------------------------

The clock network accounts for 4.42 mW of the 4.72 mW. Registers, logic,
repair buffers and SRAMs together change by 0.30 mW, with the same 11,636
registers in both runs. Most of the clock's rise is in three groups of
units, split below into buffers ahead of every gate (clocked every cycle),
the gates, and buffers behind a gate (mW):

======================= ================ ================ ================
unit                    ahead            gates            behind
                        1.1 / 2.0        1.1 / 2.0        1.1 / 2.0
======================= ================ ================ ================
u_boundary tables       0.620 / 1.893    0.119 / 0.787    0.030 / 0.022
g_lane[0] accumulators  0.309 / 0.633    0.088 / 0.351    0.088 / 0.086
g_lane[1] accumulators  0.339 / 0.560    0.088 / 0.352    0.087 / 0.085
g_lane[0]               0.021 / 0.036    0.008 / 0.006    2.528 / 3.382
g_lane[1]               0.012 / 0.007    0.008 / 0.006    2.689 / 3.164
clock trunk             0.499 / 0.643    0 / 0            0 / 0
all units               3.682 / 5.655    0.367 / 1.670    13.287 / 14.431
======================= ================ ================ ================

The boundary tables' clock rose by 1.93 mW, the largest single part, and
now takes 2.70 mW against 1.16 mW for the tables' own flops. Release 2.0
copies each clock gate of 9 to 64 registers for every group of eight
nearby registers (Release 2.0 floorplan: trials, run 17), and the copying
also reached the tables, whose 55 gates became 368. The lanes'
accumulators went from 36 to 144 gates each, for 1.07 mW in both lanes.
Each copy moves the gating point down to its group, so the tree that
carries the clock to the copies runs every cycle, while the tree behind the
single gate of release 1.1 ran only when the gate was enabled. The gates
themselves and the buffers ahead of them make up the rise, and the buffers
behind the gates did not change.

The lanes' own registers, behind each lane's run gate, take 1.33 mW more
with about as many buffers (158 and 157 in release 1.1, 154 and 155 in
2.0). Of that, 1.14 mW is switching power of the nets that these buffers
drive, so the rise is in the wire of the lanes' trees rather than in the
number of buffers. The shared trunk adds 0.14 mW.

Checks of the script
--------------------

The script took 6 to 7 s on each run (DEFs of 117 and 120 MB, with 235,342
and 233,186 instances). Its self-test (``make power-breakdown-selftest``) builds a small
layout, table and report in a temporary folder and gave::

    truncated line: refused (case.tsv line 5: 2 columns, 6 expected)
    not a number: refused (case.tsv line 2: total_w '0.0x02' is not a number)
    instance missing from the table: refused (1 instances of case.def are not in case.tsv (first rebuffer1))
    total against report.json: refused (instances sum to 1.070 mW, case.json gives 1.072 mW)
    good input: accepted, 1.070 mW, every cell in its expected share and unit
    power breakdown self-test: PASS

It also refuses a missing or empty file, an empty layout and a report
without ``power_mw``. A copy of the script with a tolerance of 1% instead
of 0.1% passed the disagreeing total, and its self-test failed with exit
status 1. Run 25's table against run 13's report was refused::

    power breakdown: FAIL instances sum to 95.754 mW, .../dpd_adapt_eco1/report.json gives 91.039 mW

Not checked here: ``make power-breakdown`` was run on the two runs' files,
with the build paths given on the command line, and has not yet run within
``make signoff``. The SRAM share rests on the kit's SRAM power model and is
an estimate. The split follows sign-off's power of each instance and does
not measure power itself, and no layout was changed for this record.
