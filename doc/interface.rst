DPD adaptation engine interface
===============================

This document gives what is seen at the ports and registers of
``dpd_adapt``, fully enough to verify the block from outside. The engine's
function is in the specification (*DPD adaptation engine specification*).

Ports
-----

=================== ===== ====== ========== ==========================================
port                dir   width  clock      function
=================== ===== ====== ========== ==========================================
core_clk            in    1                 datapath clock, 140 MHz
core_rst_n          in    1                 core reset, active low
ring_clk            in    1                 ring clock, 40 MHz, asynchronous
ring_rst_n          in    1                 ring reset, active low
ref_valid           in    1      core_clk   reference sample valid
ref_i, ref_q        in    16     core_clk   reference sample, Q1.15
obs_valid           in    1      core_clk   observation sample valid
obs_i, obs_q        in    16     core_clk   observation sample, Q1.15
coef_valid          out   1      core_clk   coefficient valid, one cycle per index
coef_index          out   5      core_clk   coefficient index, 0 to 17
coef_i, coef_q      out   16     core_clk   coefficient, Q2.14
ring_in_valid       in    1      ring_clk   ring packet valid
ring_in_cmd         in    3      ring_clk   packet command
ring_in_addr        in    16     ring_clk   packet address
ring_in_data        in    32     ring_clk   packet data
ring_out_valid      out   1      ring_clk   ring packet valid
ring_out_cmd        out   3      ring_clk   packet command
ring_out_addr       out   16     ring_clk   packet address
ring_out_data       out   32     ring_clk   packet data
scan_en             in    1                 scan shift enable, 0 in functional mode
test_mode           in    1                 bypasses the reset synchronizers, 0 in
                                            functional mode
scan_in             in    9                 chains 0 to 7 on core_clk, chain 8 on
                                            ring_clk
scan_out            out   9                 chain outputs, 0 while test_mode is 0
=================== ===== ====== ========== ==========================================

Every input is registered at its pin and every output comes from a
register, except ``coef_valid``, which is the output register qualified by
the stall. The west pins run from north to south in the actuator's order:
``ref_valid``, ``ref_i[15:0]``, ``ref_q[15:0]``, ``coef_valid``,
``coef_index[4:0]``, ``coef_i[15:0]``, ``coef_q[15:0]``, each bus from bit 15
down.

Streams
-------

A stream sample is taken in every ``core_clk`` cycle in which its valid is
high. The capture rules (reference word 0 on the first valid after a start,
observation word n at ``obs_delay`` + n, capture error on a missing valid)
are in the specification, section Capture. Outside capture the stream ports
are ignored.

Coefficient port
----------------

At the end of each block that does not end in an error or abort, and
whose start did not see CONTROL[1] set (Registers), indices 0
to 17 are sent in ascending order, one per cycle while the engine is not
stalled, with ``coef_valid`` high for exactly one cycle per index. A stall
between two indices inserts cycles with ``coef_valid`` low.
``coef_index``, ``coef_i`` and ``coef_q`` carry no meaning while
``coef_valid`` is low, and can take the next index during a stall.

Ring packets
------------

The ring carries one packet per ``ring_clk`` cycle. A packet is a request or
a response.

========= ================ ===========================================
cmd       kind             meaning
========= ================ ===========================================
3'b000    read request     read the word at addr
3'b001    write request    write data to the word at addr
3'b100    response, ok     data is the read data, or the written data
3'b101    response, busy   the access was refused and had no effect,
                           but for the COMMAND bits that were not
                           refused
3'b110    response, error  address unmapped, or the core is in reset
========= ================ ===========================================

Other command codes are forwarded and never taken. The node owns the
requests whose ``addr[15:12]`` equals its node number, 4'h1. It forwards
every other packet unchanged, two cycles after it arrived. A request that
it owns is answered by one response packet with the request's address.

* If a transfer is already open, the request is turned into a busy
  response in place (two cycles later). A transfer is closed once its
  response has left the node, so a later request is not answered busy for
  it.
* If the core is in reset, it is turned into an error response in place.
* Otherwise the request is removed from the ring, it crosses to the core,
  and the response is sent later in the first cycle that brings no packet
  to forward or to answer in place. With free cycles and at the rated
  clocks, the response leaves 8 to 9 ``ring_clk`` cycles after the request
  stood on ``ring_in``, 9 to 10 for a half-0 memory access that is
  performed or an abort, and 10 to 11 for an abort of a halted block.
  The response waits as long as every cycle brings a packet to forward or
  to answer in place, so the ring's masters must leave free cycles.

While ``ring_rst_n`` is low and on the first two ``ring_clk`` edges after it
rises, ``ring_out_valid`` is low and ``ring_in`` is ignored. A request taken
on the third edge is answered error, because the node has not yet
synchronized the core's reset state. After ``core_rst_n`` rises, a request
taken on one of the first four ``ring_clk`` edges can still be answered
error at the rated clocks, because the core reports that it is ready six
``core_clk`` cycles after the rise and the node synchronizes that in two
``ring_clk`` cycles.

A transfer that is open when ``core_rst_n`` asserts ends with an error
response, unless the first stage of the node's acknowledge synchronizer has
already taken the core's acknowledge. The node then sees the acknowledge at
least one ``ring_clk`` cycle before it sees the reset, and the transfer ends
with the response that the core formed (ok for an access that was
performed). Either response leaves the node within 4 ``ring_clk`` cycles of
the reset when no packet is waiting to be forwarded. An error response in
this case does not say whether a write was performed before the reset.

Address map
-----------

``addr[11:0]`` is the local word address.

============= ======================= =====================================
local address memory or register      data
============= ======================= =====================================
0x000 - 0x008 registers               see Registers; others give an error
0x100 - 0x1FF reference buffer        word n: ``{ref_i, ref_q}``
0x200 - 0x2FF observation buffer      word n: ``{obs_i, obs_q}``
0x300 - 0x37F bin memory              address 0x300 + 2 bin + half
0x800 - 0x9FF lane 0 bank             address 0x800 + 2 word + half
0xA00 - 0xBFF lane 1 bank             only with LANES = 2 or 3, else error
0xC00 - 0xDFF lane 2 bank             only with LANES = 3, else error
============= ======================= =====================================

Bin and bank words are wider than the ring's data, so each is reached as
two halves. Half 0 holds bits 31:0 and half 1 the bits above. A read of
half 0 reads the whole word and keeps its upper bits in a read-holding
register, and a read of half 1 returns that register without a memory
access. A write of half 1 goes to a write-holding register, and a write of
half 0 writes the whole word from that register and the packet's data.
Each half-1 access is answered ok. One read-holding and one write-holding
register serve every memory, so a half-1 read returns the upper bits of the
last half-0 read, and a half-0 write takes the data of the last half-1
write, whatever their addresses. A bank word holds the real part of its
value in bits 39:20 and the imaginary part in bits 19:0. Bits 47:40 are
zero in words that the engine writes, and the engine ignores them. A ring
write stores them from bits 15:8 of half 1. The specification's Lanes and
schedule section gives which row and column each bank address holds. Bank
addresses beyond a lane's words are not used by the engine and keep what
the ring writes.

Registers
---------

============= ============= ====== ============ ==============================================
address       name          access reset        content
============= ============= ====== ============ ==============================================
0x000         ID            R      0xD9DA_0102  0xD9DA_0100 + LANES
0x001         CONTROL       RW     0            [0] halt, [1] hold_coefficients (from
                                                release 1.1)
0x002         COMMAND       W      (reads 0)    [0] start, [1] initialize, [2] clear bins,
                                                [3] clear status, [4] abort
0x003         STATUS        R      0x600        see below
0x004         OBS_DELAY     RW     0            [7:0] observation delay in samples
0x005         LAMBDA        RW     0xFD71       [15:0] forgetting factor, unsigned Q0.16
0x006         D_INIT        RW     0x0040_0000  initial diagonal, unsigned, 20 fraction bits
0x007         BLOCKS        R      0            [15:0] blocks completed, wraps
0x008         UPDATE_CYCLES R      0            [15:0] longest update of the last block that
                                                ended done, stall cycles not counted
============= ============= ====== ============ ==============================================

Unused register bits read 0 and ignore writes. A write to a read-only
register is answered ok and changes nothing. OBS_DELAY, LAMBDA and D_INIT
are copied at each start, so a write during a block takes effect at the
next one.

CONTROL[1], hold_coefficients (present from release 1.1; in release 1.0 it
reads 0 and ignores writes), keeps a block's coefficients from the
actuator. It is copied at each accepted start, like OBS_DELAY, so a write
to it during a block acts on the next block only, and a start refused as
busy copies nothing. A block whose start saw the bit set runs every phase
as a normal block does, including the coefficient phase and its cycles,
but ``coef_valid`` stays low for the whole block and ``coef_index``,
``coef_i`` and ``coef_q`` hold their values. STATUS done, BLOCKS,
UPDATE_CYCLES and the factor and weights in the lane banks end as after a
normal block, so the firmware can read the weights over the ring (bank
address map) and then start a block with the bit clear to send them.
The reset value is 0, which gives release 1.0's behaviour.

Halt (CONTROL[0]) still acts at once. A start written while halted arms the
capture when the halt clears. An abort or a missing valid while halted sets
aborted or capture_error at once. The phase returns to idle when the halt
clears, and an abort sets factor_uninitialized then.

STATUS:

==== ======================== ================================================
bit  name                     meaning
==== ======================== ================================================
2:0  phase                    0 idle, 1 capture, 2 binning, 3 prologue,
                              4 update, 5 coefficients
4    done                     sticky, a block completed and sent its
                              coefficients, or held them (CONTROL[1])
5    capture_error            sticky, a block ended on a missing valid
6    start_refused            sticky, a start came while a block was running
7    bin_overflow             sticky, a sample met a full bin
8    aborted                  sticky, an abort command was written
9    factor_uninitialized     the next block that reaches its prologue
                              initializes the factor
10   bins_uninitialized       the next start clears the bins
11   clearing_bins            the bin memory is being cleared
12   halted                   CONTROL[0] is set, in every phase, idle
                              included
13   coefficients_held        the last block that ended done held its
                              coefficients (from release 2.3)
==== ======================== ================================================

STATUS[13], coefficients_held, tells the firmware whether the block that
set done sent its coefficients to the actuator or held them. It takes the
copy of CONTROL[1] that the block's start made, on the edge on which done
is set and BLOCKS counts the block, so a STATUS read that sees done set
also sees the bit of the same block. It is 1 when that block held its
coefficients and 0 when it sent them. No other event changes it, so it
always describes the last block that ended done, and it reads 0 after the
core reset until a block ends done. It is not one of the sticky bits that
clear status clears. In release 2.2 and earlier it reads 0. In the table,
a block that holds is one whose start saw CONTROL[1] set, and a block that
sends is one whose start saw it clear.

==================================== ==============================================
event                                STATUS[13]
==================================== ==============================================
block that holds ends done           1, with done
block that sends ends done           0, with done
abort of a block that holds          unchanged in every phase (capture, binning,
                                     prologue, update, coefficients), done is not
                                     set
capture error in a block that holds  unchanged, done is not set
start refused as busy                unchanged; the running block keeps the copy
                                     that its own start made
CONTROL[1] written during a block    unchanged; the running block ends with the
                                     copy from its start
clear status                         unchanged, done clears
ring reset alone                     unchanged; a block that holds runs on and sets
                                     the bit when it ends done
core reset                           0
halt during a block that holds       unchanged while halted; the block sets the bit
                                     when it resumes and ends done
==================================== ==============================================

The COMMAND bits act in this order within one write: clear status, abort,
clear bins, start. Start with initialize also initializes the factor.
Initialize without start has no effect. A start while a block is in
progress is answered busy and sets start_refused. Clear bins while binning
runs or bins clear is answered busy. A write whose start or clear bins is
refused is answered busy, and its other bits act all the same. Abort in any
phase, idle included, sets aborted and factor_uninitialized, ends the block
in progress and returns to idle. Clear status clears the sticky bits 4 to 8.

Requests that meet
------------------

=============================================== =====================================================
case                                            outcome
=============================================== =====================================================
ring read of a bank during an update            borrowed (two stall cycles), the update's results are
                                                unchanged
ring read of the bin memory during binning      borrowed, the bins are unchanged and every pair is
                                                counted once
ring write of a bank during a block             busy, no effect
ring write or clear of the bins during binning  busy, no effect
ring access to a capture buffer during capture  busy, no effect
ring read of a capture buffer after capture     borrowed
start while a block is in progress              busy, start_refused, the block goes on
halt during coefficient write-out               indices pause and resume, each sent exactly once
halt during an update                           the engine holds, ring reads of banks are answered,
                                                results unchanged
register write during a block                   takes effect at the next start (CONTROL[0] at once)
two requests to the node at once                the second is answered busy
abort during capture or binning                 the bank words are unchanged, and the bins hold a
                                                whole number of the block's pairs taken in order
abort during the prologue or an update          every bank word holds a value that it had during the
                                                block (words are not restored), the bins hold all of
                                                the block's pairs
abort during the coefficient write-out          no further index is sent, done stays clear, BLOCKS is
                                                unchanged, and the banks hold the block's final
                                                factor and weights
abort when the start saw CONTROL[1] set         the block ends as one without the bit does, and no
                                                index is sent
missing valid when the start saw CONTROL[1] set capture_error as without the bit, no index is sent,
                                                and done, BLOCKS and the factor are unchanged, as
                                                are the bins but for the clear that a start after
                                                a core reset makes
ring reset alone while CONTROL[1] is set        every register keeps its value, a block whose start
                                                saw the bit runs on and ends done without sending,
                                                and the next start copies CONTROL[1] as usual
start and abort written while halted and idle   the later acts when the halt clears. After an abort
                                                followed by a start, in two writes or in one, the
                                                engine returns to idle, sets factor_uninitialized
                                                and then arms the capture, so the block initializes
                                                the factor. After a start followed by an abort the
                                                start is dropped and the engine stays idle
start and abort written while halted in a block the phase reads idle only when the halt clears, so
                                                a start in the abort's write or after it is
                                                answered busy and sets start_refused, and the abort
                                                returns the engine to idle when the halt clears
=============================================== =====================================================
