lodos-fex design review
=======================

The plan of lodos-fex was reviewed from the requirements and the plan alone,
before any design work. The review worked concrete cases through it: ordinary
operation, limits and mode changes, and the area, pin, timing, clock and power
budgets. Each fault below has its failing case, its severity, the change made
and the test or run that covers it. Later changes to the architecture are
reviewed the same way and listed after them.

Faults found in the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 32-sample window on bank 0 finishes its reads, and short windows
       follow on banks 2, 0, 2, each becoming active in its own write slot.
       The tail stalls five times and the latency grows past the bound; at
       ``MAX_WINDOW`` 44 and 48 it exceeds 32 cycles.
     - high
     - The active bank exists only between a window's first and last read,
       and a window whose first read would fall in its own slot waits one
       cycle without a stall. ``MAX_WINDOW`` is held to 40 or less.
     - testbench run ``latency`` (directed case and random sweep, record
       arrival cycles against the model); model sweep of the worst latency
   * - R2
     - A window has read words 0 to 4 when the FIFO fills. With ``hit_ready``
       low for about 900 cycles its ring is rewritten, and on release the
       record mixes samples 256 apart. A check on the oldest word alone misses
       it, and the 6-bit word address wraps.
     - high
     - Every read is checked at issue against the 20-bit sample index. A
       window that would read an overwritten word, or that waited in the
       queue past its ring, is discarded whole and counted.
     - run ``backpressure`` (``hit_ready`` low for 1,000, 2,000 and 5,000
       cycles, records and discard counters against the model)
   * - R3
     - The FIFO holds one record and the output stage reads it ahead. In the
       next cycle the packer sees FIFO and stage empty and writes the next
       record straight to the stage on the edge that captures ``A_DOUT``.
       One record is lost or two swap.
     - high
     - Bypass only with the FIFO empty, no read in flight and room in the
       stage.
     - run ``duty`` (random ``hit_ready`` under saturation, order and count)
   * - R4
     - Window N selects its crossing six cycles after its last read, while a
       word-aligned window behind it has already loaded its last pre-trigger
       sample and first window samples. A crossing at sample 0 gives a wrong
       fine time (146 expected, 141 produced in the worked case).
     - high
     - Per-window registers are captured at the threshold stage, charge is
       formed there, and no stage sits between accumulate and crossing select
       without a double-buffered window array.
     - run ``cross0``; assertion in the extractor on window array reuse
   * - R5
     - If the slot phase is held by the stall, the active bank's first slot
       freezes the phase, the same slot decodes again and the extractor hangs.
     - high
     - The slot phase, FIFO occupancy and full flag, their copies and the bank
       write side are outside the held set.
     - assertion in the scheduler: the stall is never high two cycles running
       unless the FIFO is full
   * - R6
     - The core raises the acknowledge for a counter read, the bridge samples
       it, and ``rst_n`` falls a nanosecond later. The bridge answers OKAY
       with zero data although the core is in reset. After a short reset the
       core can also act on a request already answered with an error.
     - high
     - The bridge's core-in-reset flag is set asynchronously and beats the
       acknowledge. The core takes a request only after seeing it low since
       its reset, and the bridge raises one only after seeing the acknowledge
       low.
     - run ``apb_core_reset`` (``rst_n`` pulses of 3 to 100 ns at random
       phases against back-to-back accesses, an access right after each
       reset)
   * - R7
     - After a ``rst_n`` in mid-traffic, channel 0 triggers at sample 4 and
       its pre-trigger samples lie in words written before the reset, or never
       written (X at power-up).
     - medium
     - Triggers are ignored for 12 samples after reset and after a channel is
       enabled.
     - run ``core_reset`` (pulses at samples 0 to 15 after a reset, SRAMs
       starting unknown)
   * - R8
     - The upper gap (about 470 by 140 um) would hold 650 queue flops and the
       scheduler at about 85% density while carrying about 900 nets on its
       vertical tracks.
     - medium
     - Arbiter and queue sit in the south beside the lower gap, so only the
       queue head crosses. Per-channel registers stay with their
       discriminators, and partial blockages hold the gaps under about 40%.
     - floorplan and placement runs: gap density, global-route overflow
   * - R9
     - The flop budget of 6,300 left out input capture, bank ports and the
       output stage, and the stall set was larger than the extractor side it
       was drawn from.
     - medium
     - Budget recounted at about 7,400 flops and 2.0 mm2 of core.
     - per-unit counts of the first synthesis against the budget; the stall
       report's register count
   * - R10
     - The chip's drop adds to the block's, so a block at 2.8% could leave its
       cells at 3.3%.
     - low
     - No change. The 3% limit is the block's own figure from its supply
       pins. The analysis is fed only where the chip's TopMetal2 straps cross
       the block's TopMetal1 pins, and the integration notes give the pitch
       assumed and say that the chip's drop adds.
     - the sign-off IR check with sources at those points

Changes after the review
------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The plan's two interpolation stages run four dependent 13-bit
       restoring steps each, about 6 ns at the slow corner plus register
       overhead, against 6.9 ns after uncertainty, so the stage could not
       close.
     - medium
     - Three interpolation stages. The tail grows from 9 to 10 advancing
       cycles. The worst latency is 29 cycles at ``MAX_WINDOW`` 32 and 30 at
       36, as built.
     - run ``latency`` and the model's sweep of the worst latency
   * - A2
     - Offers held as a level for a whole sample period, arbitrated round
       robin, can be taken before the bank has written the last word of the
       window.
     - high
     - A window is offered in its bank's write slot, the cycle of the write.
       One lane per bank completes a word per sample, so the slots are a
       fixed round robin over the banks and offers never meet.
     - runs ``workload`` and ``random`` (every record against the model)
   * - A3
     - A ``ts_sync`` that reset the one sample counter would break the ring
       age of every window already queued.
     - high
     - The sample index never jumps. ``ts_sync`` loads a separate time base,
       which is subtracted at the crossing-select stage.
     - run ``config`` (``ts_sync`` alone and with a strobe)
   * - A4
     - A window held in the queue for 2^20 - 259 samples (about 30 ms) aliases
       in the 20-bit age check and would be read as fresh.
     - low
     - None. The limit is stated in the specification, section Scheduler.
     - not tested: the wait is beyond any simulation that the testbench runs
