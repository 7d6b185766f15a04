Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time against the plan later. Each
row gives the failing case, its severity, the fix, and the test or run
that covers it. The runs are those of the top-level testbench (see the
testbench's README) and the layout runs recorded in runs/.

First review
------------

===== ======== ===================================== ===================================== ==================================
case  severity failing case                          fix                                   test or run
===== ======== ===================================== ===================================== ==================================
DR-1  high     A stall lets a read register take the During a stall every SRAM is          ``test=borrow``: ring reads of
               word of the next access or of a ring  disabled except for the borrowed ring every bank and of the bin memory
               read under the tag of the word it was access, and the access recorded on    during updates and binning, after
               waiting for.                          the edge where stall_q rose is        pipeline reads and writes;
                                                     replayed after it.                    ``test=halt``: halt during the
                                                                                           coefficient write-out
DR-2  medium   A ring write to a bank or a bin clear Writes to a bank during a block and   ``test=busy``: writes and clears
               between a read and its write-back is  writes or clears of the bins during   in every phase, busy response, and
               undone by the pipeline.               binning are answered busy.            results unchanged
DR-3  medium   A reset of one domain in the middle   Four-phase handshake, held fields     ``test=reset_ring``,
               of a crossing leaves the transfer     without reset, each side waits for    ``test=reset_core``,
               half done on one side.                the other's level to be idle after    ``test=reset_both``
                                                     its own reset.
DR-4  medium   A valid gap misaligns the block and a Both streams are timed from reference ``test=capture``: gaps in each
               dead stream hangs capture and the     word 0, a missing valid ends the      stream, dead observation stream,
               ring.                                 block with capture error, capture     obs_delay 0 and 255
                                                     buffers answer busy during capture.
DR-5  medium   24-bit bin sums saturate long before  26-bit Q14.12 sums and a 12-bit       ``test=bin_limit``
               the count, so the bin mean is wrong.  count saturate together at 4,095
                                                     samples with a sticky flag.
DR-6  medium   The bin memory has no defined state   A core reset marks the bins           ``test=reset_core``: core reset
               after a core reset.                   uninitialized and the next start      during binning, then a block
                                                     clears them during capture. SRAM      checked from zero
                                                     control registers reset
                                                     synchronously.
DR-7  medium   The bin index from the power's top    The power is saturated below 1.0 and  ``test=bins``: ramp over all 64
               bits reaches only 33 of 64 bins.      the bin is P[29:24].                  bins and the corner value in 63
DR-8  medium   The first five updates of a block use Samples 0 to 4 only fill the delay    ``test=workload``: second block of
               taps of the previous block.           line, 251 updates a block.            very different data
DR-9  high     The south edge has no room for the    Observation buffer on the east edge,  Floorplan check in CI; placed
               ring, reset and scan pins.            about 470 um of the south edge for    design in runs/
                                                     the ring node and its pins.
DR-10 medium   The lanes and the boundary cell       Only the lanes in the west band,      Runs 3 to 5 in runs/: placement
               overfill the west band.               boundary cell, sequencer and basis    picture, placement overflow and
                                                     generator east of them.               global-route overflow (no map of
                                                                                           the west band alone was recorded).
                                                                                           Runs 7 and 8: the lanes'
                                                                                           inner-product accumulators sit
                                                                                           east, beside the boundary cell;
                                                                                           a region per lane lost 0.53 ns
DR-11 medium   Two lanes have 23 cycles for latency, The latency is itemized in the        ``test=workload`` prints
               not 24.                               specification.                        ``FIGURE update_cycles`` and fails
                                                                                           above 213
DR-12 medium   A broadcast could reach its           Two register stages from source to    Structure: source, repeater and
               multiplier in the fourth cycle.       lane input register, multiplier in    lane input registers in the
                                                     the third cycle.                      boundary cell, basis generator and
                                                                                           lane; assertions that each
                                                                                           parameter is formed before its
                                                                                           source register takes it
===== ======== ===================================== ===================================== ==================================

Second review
-------------

===== ======== ===================================== ===================================== ==================================
case  severity failing case                          fix                                   test or run
===== ======== ===================================== ===================================== ==================================
R2-1  high     Inverse QR-RLS uses each factor word  The inner product of each word with   ``test=workload`` (bit-exact
               three times per update, so 378        the next sample's terms is formed on  coefficients and update_cycles)
               multiply-adds cannot be enough. At    the word as it is written, by an
               least 495 are needed, which no lane   inner-product multiply-add beside
               count fits in the cycle limit.        each lane. The diagonal stays in the
                                                     boundary cell, so the banks hold 171
                                                     words and each lane does two
                                                     multiply-adds per word.
R2-2  high     A core reset while the ring waits for When the ring node sees the core in   ``test=reset_core``: core reset in
               an acknowledge deadlocks the          reset with a transfer open, it ends   every cycle of a transfer
               handshake.                            the transfer with an error response
                                                     and lowers its request.
R2-3  high     A ring read while halted overwrites   A replay follows every borrowed ring  ``test=halt`` and
               the SRAM output that a frozen read    access, and stall_q stays high until  ``test=borrow``: ring reads while
               register is waiting for.              that replay is done.                  halted in mid-update, results
                                                                                           bit-exact
===== ======== ===================================== ===================================== ==================================

Found while writing the specification
-------------------------------------

===== ======== ===================================== ===================================== ==================================
case  severity failing case                          fix                                   test or run
===== ======== ===================================== ===================================== ==================================
S-1   high     The gain recursion b of a row feeds   Each lane interleaves two streams of  Lane assertion; ``test=workload``
               the next word's multiply, so words of rows word by word, so two words of a
               one row two cycles apart miss it.     row are four cycles apart.
S-2   medium   The ring cannot know the cycle of a   Reference word 0 is the first valid   ``test=capture``
               start, so a block starting at the     reference sample after the start. A
               start's cycle cannot be reproduced.   dead reference stream is ended by
                                                     the abort command.
S-3   low      A forgetting factor below 0.5 makes   Supported range 0.5 to 1 - 2^-16,     Model only
               the inverse of lambda overflow.       inverse lambda saturates below.
===== ======== ===================================== ===================================== ==================================

Release 2.1: clock gating of held registers
-------------------------------------------

===== ======== ===================================== ===================================== ==================================
case  severity failing case                          fix                                   test or run
===== ======== ===================================== ===================================== ==================================
G-1   high     A word moved behind its own clock     Each new gate's enable is the word's  Every run of the top-level
               gate misses a load, or takes one,     old load condition, with the unit's   testbench bit-exact, the unit
               when its enable differs from the old  run condition where the word used the testbenches, equivalence of the
               load condition in any cycle, such as  unit's gated clock, so the word loads placed netlist, and sign-off's
               a stall, a replay, an abort or a      in the same cycles. The gate's test   mutants on the new RTL; the scan
               reset. In scan shift the word must    enable is ``scan_en``, as on every    shift test for the chains
               still shift.                          other gate.
===== ======== ===================================== ===================================== ==================================

Release 2.2: the hold bit with an abort, a capture error and a ring reset
-------------------------------------------------------------------------

===== ======== ===================================== ===================================== ==================================
case  severity failing case                          fix                                   test or run
===== ======== ===================================== ===================================== ==================================
H-1   medium   An abort in the coefficient write-out The sequencer marks a block done only ``test=hold_coefficients`` (its
               ends the block through the same step  when the write-out ends without an    ``hold_events`` part) and
               to idle as its last index, so the     abort, so an aborted block leaves     ``test=hold_events``: a held block
               block is marked done and counted in   done clear and BLOCKS unchanged, as   and the next block aborted in
               BLOCKS, with or without CONTROL[1],   the interface specification's row for their write-out, on the RTL and
               although it sent only part of its     an abort during the write-out says.   both netlists
               indices or none.
===== ======== ===================================== ===================================== ==================================
