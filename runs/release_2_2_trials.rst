Release 2.2 trials
==================

Release 2.2 adds the ECO reserve of spare cells (specification, ECO
reserve) to release 2.1's floorplan, fixes the abort in the coefficient
write-out (design review, H-1) and tries release 2.1's run 74 tree, without
copies of the array gates, on the current flow. Its targets were set in the
specification (Layout targets) and in the sign-off goals before the first
layout: power below 81.08 mW (goal at most 81.07 mW), at most 81,700
synthesized cells with the fix, the clock limits of 2.7 ns and 0.6 ns by
the own check, lanes within 1,000 um of their bank, drop-in, and the spare
figures. Every trial was made at 8 threads from a copy of the working tree
(UTC time in the run table) and judged on the flow's own slack, the own
clock tree check and the sign-off command's power check on the workload of
a whole sign-off run.

Runs 122 and 123 were made while the ECO reserve section was being written,
after its figures had been chosen on release 2.1's layout and before they
were committed. Their spare figures were not read before the commit. Both
use release 2.1's synthesized netlist, from before the fix.

The ECO reserve on release 2.1's flow (run 122)
-----------------------------------------------

The flow inserted 78 clusters, 77 on the grid and one at the sequencer's
registers, which won no grid point on the first placement. All of them
stayed within 34 um of their place through legalization. The clock limits
held (2.261 ns insertion, 0.510 ns skew), and sign-off's structure,
equivalence, crossing, electrical, slack, power, constraint and clock
checks and its RTL comparison all passed with the spares present. The
power check gave 81.26 mW against release 2.1's 80.68 mW::

    share                          cells        mW
    clock buffers                   2106    16.315
    clock gates                     1033     2.650
    flops behind a gate            11242    33.166
    logic                          65175    15.700
    repair buffers                 15290     5.965
    total                         224385    81.263

That is 0.58 mW over release 2.1 and 0.19 mW over the goal: the clock
buffers (+0.26 mW), the gated flops (+0.13 mW) and the repair buffers
(+0.19 mW) grew, while the spares themselves draw 0.4 uW. The bound of
0.40 mW in the specification was therefore too small for this layout.

Run 74's tree on this flow (runs 123 to 132)
--------------------------------------------

Without copies of the lanes' accumulator gates and the boundary cell's
table gates (run 123), the power check gave 78.17 mW, 3.09 mW less than
run 122: the clock buffers fell by 1.76 mW and the clock gates by 1.20 mW.
Setup (+0.498 ns) and hold (+0.050 ns) held, but the own clock check failed
on skew::

    clock tree check: core_clk 11441 sinks, insertion 2.358 ns at u_registers.g_bank_word\[1\].word_q\[9\]$_DFF_P_/CLK,
        earliest 1.728 ns at g_lane\[1\].u_lane.u_bank.u_macro/A_CLK, skew 0.631 ns

Only 38 clock pins arrived after 2.25 ns, all behind three small gates in
the band between the lane tiles at the west pins (the coefficient port's
data gate, the sequencer's weight gate and the register block's second
bank word gate). Their path runs through six tree buffers, the gate and
its root buffer, two stages more than a register beside them, because the
tree builder balances a gate's clock pin like a register's.

Moving such a gate to the net above its leaf buffer was tried at several
points of the flow:

* at the clock tree stage (run 124) and on the global routes with a margin
  of 0.2 ns and of half the tree's skew bound, 0.15 ns, over the median
  register (runs 125 and 126): the estimates there put the three gates
  within 0.2 ns of the median, so runs 124 and 125 moved none, and in run
  126 the register block's gate found no free net above it while nine
  other gates moved; the skew stayed at 0.631 ns;
* on the global routes with a margin of 0.1 ns (run 127): 111 gates moved,
  the skew fell to 0.602 ns and setup to +0.250 ns;
* after detailed routing, on extracted wires, one stage up where the
  slack allowed it (run 129): none of the late gates had the slack for a
  whole stage of 0.307 ns, because their registers feed the coefficient
  port's output registers, whose hold slack is 0.14 to 0.24 ns;
* after detailed routing, to the nearby tree net that clocks the gate
  earlier by the least amount that suffices (run 130): six gates moved,
  the skew fell to 0.611 ns, and hold fell to +0.015 ns.

``-balance_levels`` on the tree builder (run 128) changed nothing: the tool
reports that it always balances the branches behind gates. A skew bound of
0.2 ns in place of 0.3 ns (run 131, and run 132 with the move after
routing, which then moved nothing) brought the skew to 0.472 ns at 78.79 mW,
with setup +0.552 ns and hold +0.049 ns, but 109 gcell edges overflowed
where detailed routing starts.

The fixed RTL (runs 133 to 136)
-------------------------------

The fix of H-1 adds one term to the sequencer's done condition. A single
synthesis build of the fixed RTL (run 133) came out at 82,059 cells against
81,684 before, over the 81,700 written before the fix's first run, because
the mapping depends on the order in which gates are met and any change of
the text draws it anew. A build for area gave 81,867 cells. Keeping the
best of four builds from seeds 0 to 3, rated by period and area, gave
81,608 cells (seed 3), and the placed netlist was proved equal to the RTL.
Synthesis now keeps the best of four builds.

On that netlist the tree without array gate copies gave:

=== ========================================== ============== ======== ================ ========
run flow                                       insertion/skew power    setup / hold     overflow
=== ========================================== ============== ======== ================ ========
134 skew bound 0.2 ns, no move after routing   2.436 / 0.624  n/a      +0.393 / +0.066  164
135 skew bound 0.2 ns, moves after routing     2.384 / 0.571  78.11    +0.311 / +0.032  164
136 skew bound 0.3 ns, moves after routing     2.484 / 0.507  78.51    +0.337 / +0.051  185
=== ========================================== ============== ======== ================ ========

Power, setup and hold are the sign-off command's, and the clock figures the
own check's. Run 136 was kept: it has the most margin on the skew limit and
on hold, and keeps release 2.1's skew bound. Its moves after routing took
two gates (a lane 0 accumulator column and a copy of lane 1's data gate)
0.095 and 0.088 ns earlier. The flow of commit 9812da9 reproduces its
layout exactly, and it is release 2.2's layout.

Global-route overflow
---------------------

Every tree without array gate copies left more gcell edges over their
capacity where detailed routing starts than release 2.1's 3, from 10 to 185
edges from run to run, against 16 with copies (run 122). The edges lie in
the band between the lane tiles from x = 700 to 1,100 um, where the first
global route already finds 135 to 143 edges. Detailed routing ends with no
violation in each of these runs. The target stays listed in
``signoff/pending`` with run 136's figure; it was not worked on further in
this release.

``ring_clk`` minimum period
---------------------------

The functional models' minimum period of ``ring_clk`` is the clock's
period less the worst slack of its register-to-register paths. In release
2.1 (run 121) it was 8.998 ns, set by the path from the ring node's
``transfer_q`` to ``ring_out_data[2]``, 4.05 ns of whose 7.81 ns lay in ten
buffers and inverters added by repair after placement, two of them chains
of four ``sg13g2_buf_1``, over about 3 mm of wire between the ring pins and
the register block. The figure stayed at 5.0 to 5.3 ns up to run 56's
views and rose with commit ffee449, which removes the synthesis buffers
before placement, so that repair buffers these nets with 16 ns of slack
from the smallest cells. In release 2.2 (run 136) it is 6.31 ns, set by
``in_addr_q[14]`` to ``ring_out_data[6]`` (18.69 ns of slack): three
``sg13g2_buf_1`` in series and an ``sg13g2_a22oi_1`` driving 100 fF take
2.2 of its 5.1 ns. The ring pins span 920 um of the south edge and are
fixed for the drop-in, so the node's input and output registers lie far
apart. The figure fails nothing, since the ring runs at 25 ns, and no fix
was made: a placement region for the ring node or larger repair buffers
would change the whole layout for a model figure with 18 ns of slack.

``ring_rst_n`` setup in the models is the recovery check at the ring reset
synchronizer's first stage: the reset's arrival through two buffers less
the early ``ring_clk`` latency, plus the recovery time. It moves with each
layout (0.737 ns in 1.1, -0.028 in 2.0, 0.051 in 2.1) and is 0.046 ns in
release 2.2's slow model. A smaller setup is easier for the top.

Not run
-------

The whole sign-off was not run on any trial, only the checks named above.
A placement region for the ring node was not tried.
