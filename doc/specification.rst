DPD adaptation engine specification
===================================

``dpd_adapt`` fits a memory-polynomial model of the power amplifier from a
captured block of samples and writes the new coefficients to the
predistorter actuator. It is one flat hard macro in IHP SG13G2. The datapath
runs on ``core_clk`` at 140 MHz (7.14 ns), and the register ring runs on
``ring_clk`` at 40 MHz, asynchronous to ``core_clk``.

The Python model in ``model/`` is the executable form of this document and
is bit-exact with the RTL. Where the two seem to differ, the model defines
the numbers and this document defines the timing. Ports, registers and the
ring protocol are in the interface specification (*DPD adaptation engine
interface*).

Block overview
--------------

A block starts when the ring writes the start command. The engine then runs
these phases, and the phase is visible in the status register. The cycle
counts are those of the status register at LANES = 2 with no stall, counted
from the cycle that takes reference word 0.

=========== ============================================================ ===================
phase       work                                                         cycles
=========== ============================================================ ===================
capture     256 reference and 256 observation samples into the buffers   258 + obs_delay
binning     power bins of all 256 sample pairs, one pair per 2 cycles    525
prologue    delay line filled, one pass over the banks for the first     232 + 198
            inner products, or the initialization pass
update      251 inverse QR-RLS updates (samples 5 to 255)                251 x 198
coefficient 18 weights narrowed to Q2.14 on the coefficient port         23
=========== ============================================================ ===================

With LANES = 2 and no stall, coefficient 0 leaves exactly 50,916 +
``obs_delay`` cycles after reference word 0 (93,756 + ``obs_delay`` at
LANES = 1 and 36,804 + ``obs_delay`` at LANES = 3), and a block takes 0.36
ms. One update takes 368 cycles at LANES = 1 and 142 at LANES = 3, and the
prologue takes 232 cycles and one update's length at every LANES. A clear
bins accepted in the last 64 cycles of capture delays binning, and so the
block, until the clear has ended. The factor, diagonal and weights are kept
from block to block, so the fit improves over blocks. The bins accumulate
until the ring clears them.

Units
-----

================ ==================== =====================================================
unit             module               content
================ ==================== =====================================================
capture          ``dpd_capture``      port registers of both streams, two 256x32 buffers
basis generator  ``dpd_basis``        odd-order terms, 7-sample delay line of terms
boundary cell    ``dpd_boundary``     diagonal, alpha chain, reciprocals, rotation parameters
rotation lane    ``dpd_lane``         one bank, rotation multiply-add, inner-product unit
binning          ``dpd_binning``      power bins in the 64x64 bin memory
sequencer        ``dpd_sequencer``    phases, schedule counters, ``stall_q``
register file    ``dpd_registers``    ring decode, registers, borrowed memory accesses
coefficient port ``dpd_coef_port``    weight narrowing and output registers
ring node        ``dpd_ring_node``    ring packets and the crossing to ``core_clk``
================ ==================== =====================================================

SRAMs, clock gates, synchronizers and reset synchronizers are used only
through the wrappers ``sram_256x32``, ``sram_256x48``, ``sram_64x64``,
``clock_gate``, ``sync_cell`` and ``reset_sync``. Every SRAM read is
registered in the cycle after the access, with no logic in front of the
read register, because the macros' clock-to-output time is 5.2 to 5.4 ns at
the slow corner. Reads assert A_REN and writes assert A_WEN only, so a
write leaves the macro output at the last word read.

Size
----

The plan estimated about 33,000 cells. The first full synthesis at LANES = 2
gave about 87,000 cells and 11,600 registers (the run record of the first
synthesis in runs/ has the count of each unit). The difference lies in the
multipliers, which the estimate did not count at their real size in this
library: each lane has four 24 x 24 real multipliers for its complex
rotation and four 20 x 8 halves for its inner products, and the boundary
cell has four shared multipliers and a 1,776-bit parameter table. LANES = 1
would come nearer 33,000 but leaves four SRAMs, and the requirements ask for
five, so LANES stays 2 and the planned size of the block is corrected to
87,000 cells. Nothing was added or removed to reach a size.

Synthesis maps the RTL at high effort, which also maps it at medium
effort and keeps the build that rates better by period and area. At medium
effort the mapping depends on the order in which gates are met, and any
change of the text draws it anew, so four builds from seeds 0 to 3 differ
by up to 450 cells (0.6%):

===================== ======== ======== ======== ======== ========
RTL                   seed 0   seed 1   seed 2   seed 3   high
===================== ======== ======== ======== ======== ========
release 2.2           82,059   82,041   81,945   81,608
release 2.3 (ECO 2)   81,817   81,938   81,864   81,574
release 2.4           81,781   81,904   82,121   81,965   80,758
release 2.5                                               80,703
===================== ======== ======== ======== ======== ========

Releases 2.2 and 2.3 kept the best of the four medium builds (seed 3 in
both). For release 2.4 none of the four met its bar of 81,700 cells, and
neither did a medium build for area (81,792), so synthesis runs at high
effort from release 2.4, and the medium builds of release 2.5 were not
made one by one. A cell count that is written for a fix before its
first run must allow for the spread, since the kept build can fall
anywhere within it. The counts of 81,700 for the fix of H-1 and for
release 2.4 left no room for it.

Number formats
--------------

Qm.n is a two's complement number with m integer bits including the sign
and n fraction bits, unless it is called unsigned. Complex values have equal
real and imaginary formats. Every narrowing rounds half to even and then
saturates to the target width. The rounding shift is exact integer
arithmetic, so results do not depend on the order of a sum.

================================ ==================== ===================
quantity                         format               bits per part
================================ ==================== ===================
reference, observation samples   Q1.15                16
basis terms h                    Q1.15                16
factor words U, weights w        Q4.16                20
inner products g, error e        Q5.19                24
rotation parameters p            Q5.19                24
gain parameters v, gain b        Q10.14               24
diagonal D, alpha                unsigned, 20 frac    32
reciprocal mantissa y            unsigned Q1.20       21
forgetting factor lambda         unsigned Q0.16       16
coefficients                     Q2.14                16
================================ ==================== ===================

Basis generator
---------------

For a reference sample x = x_i + j x_q the generator forms three terms.

* power = usat(rhe(x_i^2 + x_q^2, 15), 17), unsigned Q2.15
* t1 = x
* t3 = sat(rhe(x * power, 15), 16) on each part
* t5 = sat(rhe(t3 * power, 15), 16) on each part

rhe(v, s) is an arithmetic shift right by s bits with round half to even,
sat(v, n) saturates to n-bit two's complement, and usat(v, n) to n-bit
unsigned. Term index k = 6 o + m names order o (0 for t1, 1 for t3, 2 for
t5) at tap m, where tap m holds sample n - m. The term index is also the
coefficient index on the coefficient port, so the actuator must form the
same terms.

The delay line holds the terms of seven samples (21 complex terms). During
update n it holds samples n + 1 down to n - 5. Taps 0 to 5 of this window
are the next sample's vector h(n + 1), which the lanes use for inner
products. Taps 1 to 6 are h(n), whose diagonal terms the boundary cell adds
to the inner products. The line shifts once at the start of each update.
Samples before 0 and after 255 of a block are zero, so no update uses a tap
from an earlier block.

The generator selects each lane's term at the source. Only the term
h_i(n + 1) of the row that a lane writes in a cycle travels to that lane.

Inverse QR-RLS recursion
------------------------

The engine solves d(n) = h(n)^T w for the 18 complex weights w, with d the
observation and h the basis vector of the reference, under exponential
forgetting with factor lambda. It keeps the inverse correlation matrix in
square-root-free form, P = U D U^H, with U unit upper triangular and D
diagonal and positive. This is the inverse QR decomposition with the
square roots of its Givens rotations taken out, so the boundary cell needs
one reciprocal for each column and no square root.

The banks hold the 153 words U_ij (i < j, row i, column j) and the 18
weights, which are treated as column 18 of each row. Row i therefore has
18 - i words, 171 in all. The unit diagonal is implicit, and D is held in
the boundary cell.

Update n takes these steps, with j = 0 to 17. The inner products g and the
filter output y were formed during update n - 1 from the words that it
wrote (see Inner products).

1. g_j = sat(G_j + 16 h_j(n), 24), where G_j is the sum of the rounded
   products U_ij h_i(n) over i < j. e = sat(16 d(n) - Y, 24), where Y is
   the sum of the rounded products w_i h_i(n).
2. alpha_0 = 16 lambda. q_j = usat(rhe(g_j.re^2 + g_j.im^2, 22), 24),
   s_j = usat(rhe(D_j q_j, 16), 32), alpha_(j+1) = usat(alpha_j + s_j, 32).
3. r_j = reciprocal(alpha_j) for j = 0 to 18 (see Reciprocal).
4. p_j = -g_j r_j and v_j = D_j conj(g_j), narrowed to 24 bits.
   p_18 = e r_18 is the weight parameter.
5. D_j' = D_j (alpha_j r_(j+1)) (1 / lambda), with the narrowings given
   below.
6. For every row i: b = v_i. Then for j = i + 1 to 18 in order,
   U_ij' = sat(rhe(2^17 U_ij + b p_j, 17), 20), and for j < 18 also
   b = sat(rhe(2^16 b + U_ij v_j, 16), 24) with the old U_ij.

The products b p_j and U_ij v_j are full complex products. Step 6 is the
only work of the lanes, two complex multiply-adds for each of the 171
words. Steps 1 to 5 are the boundary cell's.

The narrowings of steps 4 and 5:

* p_j = sat(rhe(-g_j y_j, 20 + E_j), 24), where (y_j, E_j) = r_j
* v_j = (sat(rhe(D_j g_j.re, 25), 24), sat(rhe(-D_j g_j.im, 25), 24))
* ratio_j = usat(rhe(alpha_j y_(j+1), 20 + E_(j+1)), 21)
* inverse lambda = usat(rhe(2^20 y_0, 20 + E_0), 22)
* D_j' = usat(rhe(usat(rhe(D_j ratio_j, 20), 32) inverse lambda, 20), 32)

Reciprocal
~~~~~~~~~~

The reciprocal of an unsigned alpha with 20 fraction bits is a 21-bit
mantissa y (Q1.20) and an exponent E, with 1/alpha = y 2^-E. An alpha of 0
is taken as 1 LSB. With L the bit length of alpha, the mantissa M is alpha
shifted so that its leading one is at bit 19 (bits below the 20 kept are
dropped), and E = L - 21. The seed is y0 = 1024 SEED[M[18:13]], with
SEED[k] = round(1024 / (1 + (k + 0.5) / 64)) for k = 0 to 63. Two Newton
steps follow, each t = rhe(M y, 19), y = usat(rhe(y (2^21 - t), 20), 21).
The result is accurate to about 2^-19.

Forgetting factor
~~~~~~~~~~~~~~~~~

lambda is read from its register at the start of a block. Values from 0.5
to 1 - 2^-16 are supported. Below 0.5 the inverse lambda saturates at 4 and
the recursion no longer forgets exponentially. The default 0.99 (0xFD71)
forgets with a time constant of 100 samples, which is 40% of a block.

Initialization
~~~~~~~~~~~~~~

Initialization sets every U_ij and every weight to 0 and every D_j to the
value of the D_INIT register (default 4.0, that is P = 4 I). It runs in the
first block after a core reset or an abort that reaches its prologue, and
in a block started with the initialize bit set.

Convergence
~~~~~~~~~~~

``model/convergence.py`` runs the model on a memory-polynomial power
amplifier with the coefficients below, driven by band-limited complex
Gaussian blocks at an RMS level of 0.3, clipped at 0.95, with observation
noise of 1e-4 RMS on each part, at the default lambda and D_INIT.

=== ================= ================= =================
tap order 1 (x)       order 3 (x|x|^2)  order 5 (x|x|^4)
=== ================= ================= =================
0   0.92 + 0.06j      -0.15 + 0.05j     0.05 - 0.02j
1   0.07 - 0.03j      0.03 - 0.012j     -0.01 + 0.004j
2   -0.025 + 0.01j    -0.01 + 0.006j    0.003
3   0.012 + 0.004j    0.004j            0.0015j
4   -0.006j           0.002             -0.001
5   0.003             -0.001j           0.0005
=== ================= ================= =================

The largest coefficient error falls from 0.106 after the first block to
0.0038 after the third and stays between 0.0013 and 0.0075 from then on,
the level of a double-precision RLS on the same data (0.0013 to 0.0057).
The diagonal ranges from 0.085 to 3,312 over every update, inside its
4,096 limit.

Inner products
--------------

Each lane tile has an inner-product multiply-add beside its rotation
multiply-add. On every cycle in which the lane writes a word U_ij' (or a
weight w_i'), it multiplies the word by h_i(n + 1), rounds each part of the
product with rhe(product, 12), and adds it to the lane's accumulator for
column j. Each lane keeps 18 accumulators (columns 1 to 17 and the weight
column) of 30 bits per part. The boundary cell adds the lanes'
accumulators for a column and the diagonal term at the start of the next
update and clears them as it reads them.

This is why an update needs no separate pass over the banks: the third use
of every word, its inner product with the next basis vector, is made on the
word that is being written. The first update of a block has no previous
update, so the prologue makes one pass in which every word is read and
written back unchanged (or with its initial value) and the inner products
with h(5) are formed.

Lanes and schedule
------------------

With LANES lanes the 18 rows are split into 2 LANES streams, two per lane.
A stream processes its rows one after the other in ascending order, and a
row's words in column order. A lane alternates between its two streams
word by word, so two words of one row are always four cycles apart, which
is the latency of the gain recursion b through the multiplier. A lane's
bank holds its words at consecutive addresses in the order in which the
lane processes them, so stream A owns the even addresses and stream B the
odd ones. ``model/dpd_model.py`` (lane_layout) gives the row and column of
every address.

====== ====== ========================= ========================= =======
LANES  lane   stream A rows             stream B rows             words
====== ====== ========================= ========================= =======
1      0      1 3 4 7 9 10 12 14 16     0 2 5 6 8 11 13 15 17     171
2      0      0 6 11 12                 1 7 9 13 17               86
2      1      3 4 8 14                  2 5 10 15 16              85
3      0      1 11 13                   4 6 15                    58
3      1      3 10 12                   0 9 17                    57
3      2      5 7 14                    2 8 16                    56
====== ====== ========================= ========================= =======

Stream A of every lane has the same number of words as stream B or one
more, so the interleave never puts two words of a row next to each other.

A lane spends two cycles on each word, one bank read and one bank write, so
its single-port bank is busy in every cycle of the update.

Update timing
~~~~~~~~~~~~~

At LANES = 2 the busier lane needs 172 cycles for its 86 words, and an
update takes 198 cycles against the limit of 378 / LANES + 24 = 213.
Cycle 0 is the update start.

=================================================== ===================
step                                                cycle
=================================================== ===================
observation d(n) read                               1 to 8
boundary job for column j (j = 5 to 18) starts      4 (j - 5) + 4
v_j in the parameter table                          4 (j - 5) + 7
p_j in the parameter table                          4 j + 2
gain-only slots of the first rows of streams A, B   14, 16
lane slot s issued, bank read                       18 + 2 s, 19 + 2 s
b p and U v multiplies                              21 + 2 s, 22 + 2 s
write of U', inner product accumulated              24 + 2 s, 28 + 2 s
last read and last write of the busier lane         189, 194
early jobs for columns 0 to 4 of the next update    56 + 4 j to 94
delay line shift                                    197
next update start                                   198
=================================================== ===================

Each lane slot runs from its read access R: the boundary selects p_j at
R - 1 and v_j at R, the lane multiplies b p at R + 2 and U v at R + 3,
rounds U' at R + 4 and writes it at R + 5. The inner product of U' with
h_i(n + 1) is formed in two halves and accumulated by R + 8. Two words of
one row are four cycles apart, which closes the gain loop.

The boundary cell runs one column job every four cycles on four shared
multipliers. A job reads the lanes' accumulators and adds the diagonal
term, forms g_j, squares it, forms v_j and the next alpha, runs the
reciprocal's seed and two Newton steps, forms p_j and finally the new D.
The columns 0 to 2 LANES of update n + 1 are complete once the lanes have
passed them in update n, so their jobs run during update n ("early
columns"), with h read from taps 0 to 5 before the shift. Their D values
are updated one update ahead inside the boundary cell, which the model's
numbers do not see. The inverse of lambda is formed by job 0 of every
update and is the same within a block.

The gain b of a row starts at v_i. v_i travels to the lane in the second
cycle of the previous row's weight word, whose v slot is otherwise unused,
and the first row of each stream gets a gain-only slot before the stream
starts.

========= ================= ===========
LANES     update cycles     limit
========= ================= ===========
1         368               402
2         198               213
3         142               150
========= ================= ===========

The prologue fills the delay line with seven samples in 232 cycles and then
makes one 198-cycle pass, 430 cycles in all. The sequencer registers start,
abort, capture done and binning done, so each acts one cycle after it
arrives. The workload run reads the longest update from the UPDATE_CYCLES
register and must report at most 213 cycles.

Global stall
------------

The stall is decided in one register, ``stall_q``, in the sequencer. Every
pipeline register of every unit except capture holds on each edge at which
``stall_q`` is high, and no unit sees it a cycle late. The stall acts on the
clock-gate enables (enable and not ``stall_q``), so no multiplexer sits in
front of a bank read register.

Its sources are a ring access to any SRAM (the access borrows the memory
port) and the halt bit of the control register. A borrowed access runs as
follows, with edge 0 the edge at which ``stall_q`` rises.

========= =================================================================
edge      action
========= =================================================================
0         the pipeline's last access A is performed and recorded; stall_q
          rises
1         the ring's access to its SRAM is performed, every other SRAM is
          disabled, pipeline registers hold
2         every SRAM whose record is a read repeats it (replay), pipeline
          registers hold, stall_q falls
3         the pipeline runs again; each read register captures the word of A
========= =================================================================

During a halt every SRAM is disabled, except for borrowed ring accesses, and
each borrowed access is followed by a replay in the next cycle. ``stall_q``
stays high until the halt bit is clear and the last access has been
replayed, so a read register that is waiting for a word always captures
that word. The record is the access that the SRAM performed on the edge at
which ``stall_q`` rose, never the access held in its control registers.

The coefficient port qualifies ``coef_valid`` with the stall, so a stall
never repeats or drops an index.

Ring accesses and the engine
----------------------------

No ring access ever waits on the engine. A ring access to a memory is
either performed by borrowing the port or answered busy at once.

===================================== =================================
access                                response
===================================== =================================
read of a bank                        borrowed, any time
write of a bank                       busy while a block is in progress
read of the bin memory                borrowed, busy while bins clear
write of the bin memory, clear bins   busy while binning runs or bins
                                      clear
any access to a capture buffer        busy during capture
read of a capture buffer              borrowed outside capture
write of a capture buffer             busy while a block is in progress
start                                 busy and refused while a block is
                                      in progress
===================================== =================================

Capture
-------

After a start the capture is armed. The first cycle in which ``ref_valid``
is high holds reference word 0, and reference word n is expected n cycles
later. Observation word n is expected ``obs_delay`` + n cycles after
reference word 0. A sample whose valid is low in its expected cycle ends the
block with the capture error status, and the engine returns to idle. A gap
can therefore never misalign the block, and a dead observation stream ends
the block after ``obs_delay`` cycles. A dead reference stream leaves the
capture armed, and the ring can end it with the abort command. Valid
samples outside the expected cycles are ignored. ``obs_delay`` ranges from
0 to 255.

Capture never stalls. The buffers are single-port, so the rest of the
engine reads them only after capture has finished.

Binning
-------

Binning reads sample pair n from both buffers every two cycles. It forms the
reference power P = r_i^2 + r_q^2 (Q2.30), saturates it to 2^30 - 1 so that
it stays below 1.0, and takes bin = P[29:24], that is floor(64 P). The
64 bins span the power range of the unit circle, and the corner value
(-1, -1) lands in bin 63.

The product of the observation with the conjugate reference is narrowed to
Q3.12 (15 bits, rhe by 18) on each part and added to the bin's 64-bit word.

======== ======== ===================
bits     field    format
======== ======== ===================
63:38    sum_re   Q14.12
37:12    sum_im   Q14.12
11:0     count    unsigned
======== ======== ===================

A bin holds at most 4,095 samples, within which the sums cannot overflow. A
sample whose bin has reached that count leaves the word unchanged and sets
the sticky bin-overflow status, so the three fields always stay together.
The bin memory is single-port, so each pair takes a read cycle and a write
cycle. When a pair's bin equals that of the pair before it, the read of
the old word comes before the previous write lands, so the pending sum is
forwarded and every pair is counted exactly once.

A start after a core reset clears all 64 words during capture, and so does
the clear-bins command (64 cycles) when binning is not running. The clear
runs to its end even when the block ends first, on a capture error or an
abort. Binning starts only once a clear has ended.

Coefficient write-out
---------------------

After the last update the sequencer reads the 18 weights from the banks in
index order, one a cycle. The coefficient port narrows each part to Q2.14
(sat(rhe(w, 2), 16)) and drives ``coef_index``, ``coef_i`` and ``coef_q``
with ``coef_valid`` high for exactly one cycle per index. Index k is
coefficient k of the basis. The block then ends with the done status.

From release 1.1, CONTROL[1] (hold_coefficients) keeps a block's
coefficients from the actuator. The register block copies the bit at each
accepted start into ``block_holds_coefficients_q``, and while the copy is
set the coefficient port's valid input is held low: the write-out phase
still reads the 18 weights and takes its cycles, but ``coef_valid`` stays
low and the port's registers hold. Banks, factor, bins, BLOCKS and the done
status end as after a normal block, so the firmware can read the weights
over the ring first; the next block started with the bit clear sends its
own coefficients as usual. Release 1.1 is release 1.0's
routed layout with this change made as an ECO (the interface
specification's Registers section gives the bit).

Clocks and resets
-----------------

``core_clk`` is the only clock of the datapath, and ``ring_clk`` clocks the
ring node alone. Both resets assert asynchronously and release through a
two-stage ``reset_sync`` in their own domain. ``test_mode`` bypasses the
reset synchronizers in scan shift.

Each reset must be held for at least 8 ``ring_clk`` cycles (200 ns, 28
``core_clk`` cycles), which covers the two-stage synchronizers of both
domains and the four-phase handshake between them.

A reset of ``core_clk`` alone returns the engine to idle, drops the block in
progress, and marks the factor and the bins uninitialized. The next start
initializes the factor, diagonal and weights and clears the bins. The SRAM
control registers take the reset synchronously, so an asserting reset never
cuts a write in the middle of a cycle. A reset of ``ring_clk`` alone leaves
the engine running. No port accepts a transfer while the logic behind it is
in reset: the capture ignores the streams, ``coef_valid`` stays low, and the
ring node forwards nothing and sends nothing.

Ring crossing
~~~~~~~~~~~~~

A ring request crosses to ``core_clk`` as held request fields with a
synchronized request level, and the response returns as held fields with a
synchronized acknowledge level (four-phase handshake). The held fields have
no reset, and the far side copies them into its own registers when the
synchronized level arrives.

* A transfer whose request has reached the core completes there even if
  ``ring_rst_n`` then asserts.
* Only the side in reset drops its own part. After its own reset, each side
  waits until the other side's level is low before it starts or accepts a
  transfer, so no transfer from before a reset completes after it.
* Each side synchronizes the other's reset state. While the core is in
  reset, the ring node answers requests to the engine with an error
  response and starts no crossing.
* When the ring node sees the core in reset while a transfer is open, it
  ends that transfer with an error response and lowers its request level.

Clock gating of held registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every unit clock gates its pipeline with ``~stall_q`` or its own run
condition, and the lanes' accumulators and the boundary cell's tables have a
gate for each word. On the workload of release 2.0 (run 25), 2,346 further
registers were clocked in more than half of the cycles while their outputs
changed in less than 2% of them, and they took 12.6 mW of internal power:

================ ========= ========================================================
unit             registers words
================ ========= ========================================================
boundary cell    704       ``alpha_history``, ``negated_re``, ``negated_im``,
                           ``mantissa_history``, ``ratio_quotient``, ``d_init_q``
binning          593       ``first_*_q``, ``second_*_q``, ``memory_data_q``,
                           ``left_q``, ``right_q``
register block   328       ``ring_wdata``, ``data_q``, ``d_init_q``,
                           ``write_hold_q``, ``read_hold_q``, ``response_data``
basis generator  305       ``next_terms``, ``product``, ``square_sum``
capture          187       ``obs_word_q``, ``ref_word_q``, write data
sequencer        167       ``weight_re``, ``weight_im``, ``longest_q``
lanes            60        ``stage_address``, ``access_data_q``
================ ========= ========================================================

From release 2.1, a word that has its own load condition in the RTL is
clocked through a ``clock_gate`` whose enable is exactly that condition,
together with the unit's run condition where the word used the unit's gated
clock. The word then loads in the same cycles as before, and synthesis gives
it plain flops without the enable multiplexer. A word written by index gets
a gate for each entry. Words without a load condition of their own, and
groups of fewer than eight registers, stay on their unit's clock.

The new gates add one ``sg13g2_slgcp_1`` each and a few cells of enable
logic, against the enable multiplexers that they remove. Release 2.1 may
therefore have up to 87,200 synthesized cells, against release 1.1's
86,996, should the enable logic outweigh the multiplexers.

Floorplan
---------

The outline is fixed at the RTL freeze of release 1.0 and kept since. The scan-inserted netlist of the
frozen RTL covers 1,461,258 um2 of standard cells and 291,166 um2 of SRAM,
and a starting utilization of 53% at an aspect ratio of 1.5:1, with the wide
side east-west, gives a core of 2,225.28 x 1,485.54 um. The die adds 10.08 um
east and west and 11.34 um north and south for the pins and the ends of the
grid, so it is 2,245.44 x 1,508.22 um (3,386,618 um2). The floorplan check
holds the die to this outline and the scan netlist to at most 53% of the
core; release 2.1's netlist, without the enable multiplexers of its gated
words, fills 51.75%.

The floorplan follows the data flow. The reference stream enters at the
west edge and the observation stream at the east edge. Binning reads both
capture buffers, the basis generator reads the reference buffer and feeds
both lanes and the boundary cell, and each lane reads and writes only its
own bank. Each lane therefore forms one tile with its bank on the west side
of the core, lane 0 in the north half and lane 1 in the south half, and the
units that serve both lanes sit east of the tiles at mid-height.

================= ============ ============================================================
macro             size (um)    place
================= ============ ============================================================
lane 0 bank       596 x 119    north edge, 160 um east of the northwest corner, pins facing
                               south into lane 0
lane 1 bank       596 x 119    south edge, 160 um east of the southwest corner, mirrored so
                               that its pins face north into lane 1
reference buffer  417 x 119    north edge, 80 um east of the lane 0 bank, pins facing south
                               towards the basis generator and binning
bin memory        784 x 64     north edge, 100 um short of the northeast corner, pins south
observation       417 x 119    east edge at mid-height, mirrored so that its pins face north
buffer                         towards binning
================= ============ ============================================================

Every macro is flush with the core edge and has a 40 um halo without cell
rows. The reasons for each place are these.

* Each bank is centred on the 1,000 um wide tile of its lane, so that every
  register of the lane lies within about 800 um of the bank, and its pins
  face the lane's read registers.
* Each lane tile is a placement region that holds every cell of the lane:
  its registers, clock gates and the logic whose loads are all registers of
  that lane. Synthesis flattens the design and names only registers after
  their unit, so the members are taken from the synthesized netlist, by
  following each logic cell to the registers it feeds. The tiles are
  1,000 um wide and 657 um high (lane 0 from the north core edge, lane 1
  from the south one) and leave a band of 172 um between them. Placement
  and legalization keep every cell outside a lane's group out of its tile,
  so the reference and coefficient port registers stay in the band at the
  west pins.
* A cell that the flow adds (a repair or tree buffer, an inverter, a delay
  cell or a clock gate copy) joins a lane's group before each legalization
  when all its loads lie in that group. In release 2.1's first layout
  (run 56) no added cell joined a group, so legalization placed 1,300 repair
  and 499 clock buffers that served a single lane outside its tile, along
  its edges, and their nets crossed the edges where global routing
  overflowed.
* Synthesis buffers are removed before placement, since they were chosen
  before the cells had places. Repair after placement buffers the same
  nets from the places.
* The routability-driven placement judges congestion from global routes
  with the router's own layer adjustments, so that it makes room where
  the router will be short of tracks.
* Timing is repaired on the global routes with a setup margin of 0.3 ns.
  The flow's single set of wire values read a register block path 0.44 ns
  faster than sign-off's maximum RC at the slow corner, where weak cells
  drive long nets of the read multiplexer.
* The timing-driven placement is also routability-driven. Without the
  enable multiplexers of the gated words (release 2.1), the boundary cell's
  input registers moved into the band between the tiles and the first
  global route found 886 gcell edges over capacity, most of them along the
  tiles' inner edges.
* The inner-product accumulators are part of their lane's tile. Only the
  60-bit column sum that the boundary cell reads leaves the lane, and the
  lane input registers take the 48-bit rotation parameters and the 32-bit
  basis term at the tile's edge. The long wires of the stall and the two
  broadcasts thus end on the lanes' input registers, not inside the lanes.
* The boundary cell lies between the two lanes, east of both tiles at
  mid-height, where their regions meet. It reads a column sum from each
  lane and sends each lane its parameters, so both lanes are equally near.
  The sequencer, which drives the stall and the lanes' slots, sits beside
  it.
* The reference buffer stands on the north edge east of the lane 0 bank.
  The basis generator lies south of it, between the reference buffer and
  the lanes, and reads a sample from the buffer for each update.
* Binning lies in the northeast quarter between the two streams, that is
  between the reference buffer, the bin memory and the observation buffer.
* Capture's input registers sit at their pins on the west and east edges.
  The ring node and the register file sit behind the south pins.

Every tied SRAM input (mask, delay and BIST pins) has a tie cell of its own
beside the macro, since synthesis ties all of them from one cell. A channel
between two macro halos that is narrower than the TopMetal1 strap pitch
(75.6 um) has no rows, so that the grid needs no extra strap there. Each
scan chain reaches its ``scan_out`` pin through an AND gate with
``test_mode``, so that the output stays at 0 outside test mode.

The pins keep the places that they had in releases 1.0 and 1.1, so that the
block is a drop-in for the top. The reference stream and the coefficient
port lie on the west edge between the heights of the two banks, in the
actuator's order, and the observation stream on the east edge above the
observation buffer. The ring, both resets, ``ring_clk``, ``scan_en``,
``test_mode`` and the scan ports lie on the south edge, from 1,093 um east
of the southwest core corner to 10 um short of the southeast one, and
``core_clk`` on the north edge at the northeast corner. The 100 um column
kept free west of that corner carries the clock trunk. Signals route on
Metal2 to Metal5.

The grid has Metal1 rails on every row and vertical TopMetal1 straps 2.2 um
wide at a 75.6 um pitch over the whole core, which end at the die edge as
the block's VDD and VSS pins. Over each SRAM, wherever it stands, horizontal Metal5 straps 1.8 um
wide at a 10.08 um pitch cross the macro's Metal4 supply pins, so that a VDD
strap crosses the 18.9 um VDDARRAY! stretch of the shortest macro, and join
the TopMetal1 straps above.

Clock tree
----------

The ``core_clk`` pin is at the northeast corner, while most registers and
both banks lie in the west half. Trunk buffers (``sg13g2_buf_16``), one
every 400 um at most, carry the clock from the pin south through the free
column and then straight to the centre of the register and SRAM clock
pins, which the lane tiles draw west. The tree is built from the trunk's
last net with a skew bound of 0.3 ns and clusters of eight, which the
library's fanout limit of 8 requires. From release 2.1 its buffers are
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` only: a leaf
``sg13g2_buf_2`` with five loads had a slew of 0.42 ns and made the clock
gate copy behind it 0.3 ns late. The limits are 2.7 ns of insertion
delay and 0.6 ns of skew at the slow corner.

The accumulator columns of a lane are connected bit by bit across columns,
so the 30 registers behind one column's clock gate spread over several
hundred microns. The tree builder balances a gate's clock pin like a
register's, and a gate with a buffer tree of its own behind it leaves its
registers late. Before the tree is built, every clock gate of 9 to 64
registers is therefore copied once for each group of at most eight nearby
registers, and each copy takes the gate's enable, test enable and clock.
Gates of more registers (the units' pipeline gates) keep their own trees.
From release 2.2 the gates of the lanes' accumulators and of the boundary
cell's tables are not copied either. Their copies cost 3.1 mW on the
workload (runs 122 and 123). Without them, the registers of a few small
gates in the band between the lane tiles ended 0.63 ns after the earliest
clock pin (run 123), because the tree builder balances a gate's clock pin
like a register's and the gate with its root buffer adds up to 0.35 ns.
After detailed routing, each clock round therefore also moves a gate whose
registers end more than 0.55 ns after the earliest register or SRAM clock
pin to the free, ungated tree net within 300 um that clocks it earlier by
the least amount that brings its registers inside. The move is made only
where the setup slack into those registers, the hold slack out of them and
the gate's own enable slack keep 50 ps beyond it, and only the moved clock
pins are routed again.
The tree builder puts a root buffer behind every gate and copy, and
legalizes it wherever there is room, which for a gate inside a lane's tile
was up to 450 um away, outside the tile. From release 2.1, the single root
buffer of a gate or copy of at most eight registers is moved to the centre
of its registers and joins its gate's placement group, so that it is
legalized beside them. Driving the registers from the gate itself, without
the buffer, gave clock slews up to 0.54 ns at the slow corner, far over
sign-off's clock slew limit. Where the root buffer only drives a second
buffer of at most eight loads, the root is taken out and the second buffer
takes its place, which saves a stage of about 0.25 ns. The root of a larger
gated tree is moved beside its gate, since the gate is a size 1: lane 1's
run gate drove its root 445 um away, which took 0.49 ns.

Each SRAM must be clocked before the registers that capture its read data
and within the skew limit of the other registers. On the global routes, an
SRAM outside the window from the latest register less 0.55 ns to its first
read register less 0.05 ns takes its clock from the free, ungated tree net
within 900 um whose arrival lies nearest the middle of the window, or
through a buffer beside the macro from such a net. After detailed routing,
two rounds on extracted wires may move an SRAM's clock earlier, never
later, since hold into the SRAMs was repaired on the global routes.
``ring_clk`` has its own small tree near the south edge.

ECO reserve
-----------

From release 2.2 the layout carries clusters of spare cells, so that a
functional change after tape-out can be made in the metal layers alone.
The mix follows the changes that this design is likely to need: a gated
or inverted condition in a control path, a rounding or sign fix in a
datapath bit, a multiplexed source, a longer net, and a few new registers.
Each cluster holds these 20 spare cells and its tie cells.

====================== ======= ============================================
cell                   count   use
====================== ======= ============================================
``sg13g2_inv_2``       2       inversion, a polarity fix
``sg13g2_nand2_1``     2       gating a condition
``sg13g2_nand3_1``     1       three-input condition
``sg13g2_nor2_1``      2       gating a condition
``sg13g2_nor3_1``      1       three-input condition
``sg13g2_a21oi_1``     1       AND-OR, a priority term
``sg13g2_a22oi_1``     1       AND-OR of two terms, a select
``sg13g2_o21ai_1``     1       OR-AND
``sg13g2_xor2_1``      1       sign and rounding logic
``sg13g2_xnor2_1``     1       sign and rounding logic
``sg13g2_mux2_1``      2       a new source for a register or output
``sg13g2_buf_4``       1       driving a longer net
``sg13g2_sdfrbpq_1``   3       registers, the design's own flop type with
                               asynchronous reset and a scan input
``sg13g2_slgcp_1``     1       clock gate for the cluster's flops
``sg13g2_tielo``       7       tie of every spare input, eight pins each
``sg13g2_tiehi``       1       a constant one for the change, unloaded
====================== ======= ============================================

Every input of a spare cell is tied low through one of its cluster's
``sg13g2_tielo`` cells, each of which drives at most eight pins, the
library's fanout limit. Every output is left unloaded. A spare flop is
therefore held in reset with a stopped clock, and no spare cell switches,
so the reserve draws only leakage.

The clusters stand at the centres of an 11 x 7 grid over the core
(202 x 212 um cells). A grid point inside a macro's halo, widened by
25 um for the cluster's own extent, moves to the nearest edge of that
keep-out that lies in the core and outside every other keep-out, a point
in the 100 um clock corner is dropped, and so is a point within 80 um of
one already taken. Each cluster fills whole sites of four rows around its
point. Its region is the unit with the most registers within 100 um of
it, with units found by their registers' names as in the floorplan. A
unit that wins no grid point gets a cluster at its register nearest the
median of its registers, so every unit's region holds spares: both lane
tiles, the boundary cell, the basis generator, binning, capture, the
sequencer and the ring with the register file. These votes are taken on
the first global placement, and the timing-driven placement can move a
small unit away from the points that it won there, while the pins hold its
port registers in place. So a unit with registers at its signal ports also
gets a cluster at the port register where its registers within 100 um
outnumber those of the strongest other unit by the most, if by 16 or more.
That point is moved at least 50 um inside the core and out of the
keep-outs, and every other point within 80 um of it gives way. The
clusters are inserted after the chains are stitched on the first global
placement, held in place through the timing-driven global placement, so
that the other cells are spread around them, and then released to
legalization. A cluster inside a lane's tile joins that lane's group
first, so that legalization keeps it in the tile.

The grid gives 77 clusters on release 2.1's floorplan, that is 1,540 spare
cells, 1.6% of the 94,996 standard cells placed in release 2.1 (run 121),
and 616 tie cells, with 34,650 um2 of cell area in all. The reserve is
meant to cover a change of a few dozen cells at any place, which needs
spares near every register rather than many of them: on the grid laid over
release 2.1's layout (run 119), no register lies more than 207 um from a
spare flop and no cell more than 206 um from a spare logic cell, measured
as the Manhattan distance between cell centres.

The clock of a spare flop comes from its cluster's clock gate. In a
metal-only change the gate's ``CLK`` joins the nearest ``core_clk`` tree
net that drives fewer than eight pins, its ``GATE`` takes the new enable
or the cluster's ``sg13g2_tiehi``, and its ``GCLK`` drives the flops that
are used. That adds one pin of 4.6 fF and at most about 250 um of wire to
one leaf net, which delays that net's registers by a few tens of
picoseconds, and the change's sign-off measures the skew again. The tree
built with the layout does not reach the spares, so they cost it nothing.

Spare flops are not on the scan chains, because a flop with a stopped
clock and tied inputs would only lengthen a chain. A flop that a change
takes into use is therefore not scanned unless that change also stitches
it, with ``SCE`` from ``scan_en``, ``SCD`` from a chain's flop and ``Q``
towards that chain's next flop.

The reserve's power is bounded by 0.40 mW. The spares' own leakage is
0.4 uW at the power check's typical corner, since no spare input toggles.
The rest of the bound is for the nets that the spares lengthen: 2% more
cell area in the same core lengthens the nets by about 1%, and the clock
buffers, logic and repair buffers drew 37.5 mW in release 2.1 (run 121).
The bound was missed. Release 2.1's flow with the reserve added drew
81.26 mW on the workload (run 122), 0.58 mW above release 2.1's 80.68 mW,
so the reserve cost 0.58 mW against its bound of 0.40 mW. Release 2.2 met
its power target only because its clock tree no longer copies the array
gates, which saves about 3 mW (record of release 2.2's trials).

The spares are in the final netlist, the DEF and the GDS, so DRC, LVS and
the equivalence proof run with them present. ``make check-spares`` reads
the final layout and reports the count in each region and in all, checks
that every spare input is on a tie of its own cluster and that no spare
output has a load, and measures the two distances. The cell table of the
reserve, which is the starting list of a metal-only change, is written
from the final layout by ``make spare-table``.

Layout targets
--------------

Release 2.5 is a new layout with a change to the sequencer. It keeps
release 2.2's floorplan, pins and flow, and is held to release 2.2's
targets below and to the same goals, power on the workload at most
81.07 mW and at most 81,700 synthesized cells. The change adds a few gates,
and synthesis runs at high effort, which gave 80,758 cells for release
2.4, so the cell bar leaves about 940 cells of room.

Release 2.2 keeps release 2.1's floorplan and pins and must meet every
limit and goal of the sign-off configuration, and these targets of its
own, which were set before its first run and are not loosened later.

============================================ ====================================
target                                       bar
============================================ ====================================
power on the workload                        below release 2.1's 80.68 mW plus
                                             the reserve's 0.40 mW, 81.08 mW
                                             (goal ``power_mw`` at most 81.07)
synthesized cells                            at most release 2.1's 81,679
                                             (goal ``synth_cells``)
distance of a lane register from its bank    at most 1,000 um
abstract                                     outline and pins equal to release
                                             1.1's
insertion delay and skew (own check)         at most 2.7 ns and 0.6 ns
spare cells                                  1% to 2% of the placed cells, at
                                             least one cluster in each of the
                                             eight regions
register to the nearest spare flop           at most 250 um
cell to the nearest spare logic cell         at most 250 um
span of an accumulator or table clock gate   at most 150 um (kept from 2.1)
global-route overflow at detailed routing    none (kept from 2.1)
============================================ ====================================

A fix in the RTL of release 2.2 may add cells beyond 81,679 only up to a
count that is written here, with its reason, before its first run.

The fix of an abort in the coefficient write-out (design review, H-1) adds
one term to the sequencer's done condition, and its count is 81,700.

Release 2.1 was held to the same floorplan, cell, lane, abstract and clock
targets, with power below release 1.1's 91.04 mW and at most 86,996
synthesized cells, raised to 87,200 for the gating of held registers
(Clocks and resets, Clock gating of held registers). It missed the span
and route overflow targets, which stay in the sign-off configuration's
pending list with their best figures.

Scan
----

Full scan uses eight ``core_clk`` chains and one ``ring_clk`` chain,
stitched by location after the first global placement, with no chain
mixing clocks and no chain ending on a synchronizer's first stage. Clock
gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the
test enable driven by ``scan_en``.

In shift mode both clocks run at the shift period of 40 ns, and ``scan_en``
switches between shift and capture with the tester's other scan inputs.
Its budget is that of ``scan_in``. It arrives at most 10 ns and at least
0 ns after the mean clock arrival, against ``core_clk`` and against
``ring_clk``, because one port feeds the chains of both clocks. Its
buffer tree therefore has 40 - 10 - 0.2 = 29.8 ns, less the setup time
of the scan-enable pin, to reach every scan flop's ``SCE`` and every clock
gate's ``SCE``. A change that arrives with the clock edge must not reach a
scan-enable pin before that edge's hold time has passed. The shift mode
times these paths, setup and hold, from release 2.3 on. Release 2.2's
shift mode held ``scan_en`` at 1 by case analysis and did not time it.
Because the port has a budget against each clock,
the timer also launches it against one clock into the other clock's pins.
Those launches are not crossings of the design, so they are bounded by one
shift period rather than by the crossing's half period, and every
scan-enable pin keeps its full setup and hold check against its own clock.

ECO 2 (release 2.3)
-------------------

Release 2.3 adds STATUS[13], ``coefficients_held`` (interface
specification, Registers), to release 2.2 by a change in the metal layers
alone, made from the spare cells of the ECO reserve on release 2.2's
routed layout. No cell is added, removed, moved, resized or swapped, and
no antenna diode is added. The change takes a spare ``sg13g2_sdfrbpq_1``
for the new register, the spare clock gate of its cluster with the enable
of BLOCKS, and ten spare logic cells that decode a register read of
STATUS and put the new bit into the response. The register is stitched
into the nearest core chain. A change that cannot be made from a free spare
within 250 um of the logic that it joins stops the ECO stage.

The targets below were set before the ECO's first sign-off run and are not
loosened later. The change list creates or rewires 45 nets, ties included.

============================================ ====================================
target                                       bar
============================================ ====================================
limits and goals of release 2.2              every one, at every mode and corner
cells added, removed, moved and resized      none (goals ``cells_added``,
                                             ``cells_removed``, ``cells_moved``,
                                             ``cells_resized`` at 0)
nets routed again                            at most 225, the change list's 45
                                             nets and four neighbours of each
                                             (goal ``nets_rerouted``)
power on the workload                        at most 78.55 mW (goal
                                             ``power_mw``)
setup and hold slack                         at least 0 in both modes at both
                                             corners, ``scan_en`` paths included
insertion delay and skew (own check)         at most 2.7 ns and 0.6 ns
abstract                                     outline and pins equal to release
                                             1.1's
register to the nearest unused spare flop    at most 250 um, or the miss
                                             written
cell to the nearest unused spare logic cell  at most 250 um, or the miss
                                             written
span of an accumulator or table clock gate   run on both layouts (kept from 2.1)
global-route overflow at detailed routing    run on both layouts (kept from 2.1)
============================================ ====================================

The power bar is release 2.2's 78.51 mW (run 138) and the change's cost,
bounded at 0.04 mW. The only new net that switches in every cycle is the
``core_clk`` tree net that the spare clock gate joins, which gains one
clock pin of about 5 fF and a few tens of microns of wire, about 1 uW at
the power check's 1.2 V and 140 MHz. The gated clock switches once per
block. The decode reads the request registers, which change at most once
per ring request, and the new register changes once per block, so their
nets add a few microwatts at most. The bound allows for several times that.
