lodos-fex specification
=======================

lodos-fex is the feature-extraction digitizer for 16 channels of the
photodetector readout ASIC. Each channel delivers a 12-bit unsigned sample
every fourth core cycle (35 MS/s at 140 MHz). A discriminator per channel finds
pulses, the samples around each pulse stay in a lookback memory, and one shared
pipelined extractor turns each pulse window into a 64-bit hit record with its
baseline, charge and constant-fraction time. Records leave through a
valid/ready port, and configuration and counters sit behind a 32-bit APB
slave. The chip carries four copies of the block, hardened flat in IHP SG13G2
as the level ``lodos_fex``.

This document is the reference for the RTL, the reference model and the
testbench. Where it gives a rule as pseudo-code, the RTL and the model follow
it cycle for cycle. The ports and registers are in the interface description
(*lodos-fex interface*), and the floorplan and budgets are derived in
`Physical plan`_ below.

Conventions
-----------

A *cycle* is one period of ``clk``. A register written "in cycle n" shows its
new value from cycle n+1. Sample indices, coarse times and all arithmetic on
them are modulo 2^20. ``MAX_WINDOW`` is the RTL parameter that sizes the
window (36 as built). Channel ``c`` belongs to bank ``b = c / 4`` and has the
lane number ``j = c mod 4`` within its bank.

Units
-----

============================  ==============================================================
module                        contents
============================  ==============================================================
``fex_capture``               sample bus and strobe registers, strobe check, slot phase,
                              sample index, ``ts_sync`` register and time base
``fex_sample_packer``         four-sample word assembly per channel, bank write registers
``fex_lookback_bank`` (x4)    one 256x48 SRAM, its write slot and read-capture register
``fex_discriminator`` (x16)   running sum, baseline tracker, trigger, window, pileup flag
``fex_window_queue``          slot arbiter over the offers, 16-entry queue, drop events
``fex_scheduler``             next-window register, read sequencer, ring check, stall
``fex_extractor``             bank select, alignment, sums, peak, threshold, comparators,
                              crossing select, interpolation divider
``fex_record_packer``         record assembly, FIFO write or bypass
``fex_output_fifo``           256x64 SRAM, occupancy and full flag, two-entry output stage
``fex_apb_bridge``            APB slave in the ``apb_pclk`` domain, request/acknowledge
``fex_registers``             configuration, counters and status in the core domain
``fex_sram_256x48``,          SRAM wrappers (BIST pins inactive, ``A_DLY`` tied to 1)
``fex_sram_256x64``
``fex_clock_gate``            ``sg13g2_slgcp_1`` with its test pin on ``scan_en``  
``fex_sync``                  two-flop synchronizer
``fex_reset_sync``            asynchronous assert, synchronous release, bypassed by
                              ``scan_mode``
``lodos_fex``                 top level
============================  ==============================================================

Clocks and resets
-----------------

``clk`` (140 MHz, 7.142 ns) clocks everything except the APB bridge, which
runs on ``apb_pclk`` (50 MHz, asynchronous to ``clk``). ``rst_n`` resets the
core and ``apb_presetn`` the bridge. Each is asserted asynchronously and
released through its own ``fex_reset_sync``, two flops on the clock of its
domain. While ``scan_mode`` is 1 the synchronizers pass the reset pin straight
through. The test pin of every clock gate is driven by ``scan_en``, so all
gates are open while the chains shift. In scan capture (``scan_mode`` 1,
``scan_en`` 0) each gate passes the clock only when its own enable is 1, so a
scan test observes the enables of the sample strobe, the stall and the
register writes like any other logic.

The bridge keeps its own ``fex_reset_sync`` on ``rst_n`` (``u_core_reset_flag``),
which clears at once when ``rst_n`` falls, so even a pulse between two
``apb_pclk`` edges is caught. Its bypassed output (``core_held_n``) clears the
request to the core at once, and with it the bridge's record of having seen
the reset. The access decisions read the synchronized output (``rst_n_sync``,
the second flop, which ``scan_mode`` does not bypass) through two more
``apb_pclk`` flops (``u_core_reset_sync_apb``). The bridge therefore sees the
core reset two to three ``apb_pclk`` edges after ``rst_n`` falls at either
level of ``scan_mode``, and every APB output changes only at a rising edge of
``apb_pclk``. The request to the core opens again only after the bridge has
seen the flag low with no request up, so a request raised in the cycles
before the flag arrives ends with an error and never reaches a core that has
already left a short reset. Release 1.0 fed ``u_core_reset_sync_apb`` from the
bypassed output, so with ``scan_mode`` at 1 a pulse between two ``apb_pclk``
edges was never seen and left the request path closed.

Sample capture and time base
----------------------------

``smp_data`` and ``smp_valid`` are registered at the pins. The strobe check
keeps the write slots intact: a strobe is accepted only if the previous
accepted strobe was at least four cycles earlier. In terms of registers, a
``smp_valid`` seen at the pins in cycle n is accepted when, in cycle n,
``sample_strobe`` is 0 and ``slot_phase`` is 2 or more. An accepted strobe
sets ``sample_strobe`` for cycle n+1 and loads ``sample_data`` with the bus. A
rejected one leaves both untouched and counts in ``STROBE_ERRORS``. Missing
strobes are harmless: nothing is written until the next sample arrives.

``slot_phase`` (0 to 4) is 0 in the cycle after ``sample_strobe``, counts up
by one each cycle and stops at 4, which means no write is due. It resets to
4. Bank ``b`` writes in the cycle in which ``slot_phase`` equals ``b``.

``sample_index`` is the index of the sample held in ``sample_data``. It resets
to 2^20-1 and increments with every accepted strobe, so the first sample after
a reset has index 0. It never stops or jumps, and the ring bookkeeping uses it
alone.

``ts_sync`` is registered at its pin. In a cycle in which the registered
``ts_sync`` is 1, ``ts_base`` is loaded with ``sample_index`` if
``sample_strobe`` is also 1, and with ``sample_index + 1`` otherwise. In other
words, the sample that arrives together with ``ts_sync``, or the next one if
none does, gets coarse time 0. ``ts_base`` resets to 0. The coarse time of a
sample with index x is ``(x - ts_base) mod 2^20``, evaluated with the
``ts_base`` in force when the record passes the crossing-select stage. A
record whose crossing precedes the last ``ts_sync`` therefore carries a time
just below 2^20, which is its distance before the sync modulo 2^20.

Sample packer and lookback banks
--------------------------------

A bank word holds four consecutive samples of one channel. Lane ``j`` of a
bank starts its words at sample phase ``j``: sample x of channel c lies in the
word with first sample ``x - ((x - j) mod 4)``, at position
``l = (x - j) mod 4``, on bits ``12l+11:12l``. The word address is
``{j[1:0], w[5:0]}`` with ``w = ((x - j) mod 2^20) >> 2`` (low six bits), so
each channel owns a ring of 64 words (256 samples).

At the strobe of sample i, the word of lane ``(i + 1) mod 4`` completes in
every bank. The packer keeps the first three samples of each channel's open
word in an assembly register and, for the completing lane, loads the bank's
write data register with the full word and its write address register with
its address. Both are written only on ``sample_strobe``. Bank b then writes
that word in its slot (``slot_phase == b``). The four banks write in four
different cycles, so every bank is free for reads in three cycles of four.

The bank's read-capture register takes ``A_DOUT`` in the cycle after a read
(see `Extractor pipeline`_). ``A_DOUT`` holds its value until the next read of
the same bank, and a write does not change it.

Discriminator
-------------

Every discriminator register is written only on ``sample_strobe``. At the
strobe of sample i with value x[i] (the channel's 12 bits of
``sample_data``), the discriminator evaluates, in this order:

1. ``sum4 = x[i] + x[i-1] + x[i-2] + x[i-3]`` (14 bits), from three history
   registers that shift on every strobe and reset to 0.
2. ``above = sum4 > (track >> 4) + threshold``, a 15-bit comparison.
   ``track`` is an 18-bit baseline accumulator holding 16 times the tracked
   four-sample baseline. ``threshold`` is the channel's 14-bit register.
3. ``armed = enable and (blank == 12)``, where ``blank`` counts enabled
   samples and saturates at 12.
4. ``trigger = armed and above and not above_prev``.
5. Window update, with ``L = window_length`` and ``M = MAX_WINDOW``:

   - trigger and no window open: open with start ``t = i``, end
     ``e = i + L - 1``, pileup 0;
   - trigger and a window open: pileup 1, ``e = max(e, min(i + L - 1, t + M - 1))``;
   - then, if a window is open, its last sample has arrived
     (``(i - t) >= (e - t)``, both counted from the trigger so that the index
     wrap never enters the comparison) and ``(i - j) mod 4 == 3`` (the word
     holding the last sample completes now): the window closes and is
     offered. ``win_done`` is set with the descriptor start ``s0 = t - 8``,
     length ``n = e - t + 1`` and the pileup flag. Otherwise ``win_done`` is
     cleared.

6. Baseline: if ``blank < 12``, ``track = sum4 << 4``; else, if no window was
   open before this strobe, ``track = track + sum4 - (track >> 4)``; else
   ``track`` holds.
7. ``above_prev = above``; ``blank = min(blank + 1, 12)``; history shifts.

A window therefore stays open for retriggers until it is offered, up to three
samples after its last sample. With ``enable`` at 0 the strobe clears
``blank``, ``above_prev`` and ``win_done``, abandons an open window without
offering or counting it, and holds ``track``. The history registers shift
regardless.

Triggers are ignored for the first 12 samples after reset and after a channel
is enabled, because ``blank`` starts at 0. The first sample that can trigger
is the 13th, so all 8 pre-trigger samples and the up to 3 samples of word
phase ahead of them were written since. ``window_length`` takes values 4 to
``MAX_WINDOW``. With at least 4 samples per window, a channel offers at most
once per sample period, and consecutive offers of one channel are at least
four samples apart.

Window queue
------------

``win_done`` stays high for one sample period. The queue takes the offer of
bank b's completing channel in bank b's write slot, the same cycle in which
the bank writes the last word. Only one lane per bank completes a word per
sample, so the slots form a fixed round robin over the four banks and two
offers never meet in one cycle. An entry holds the channel (4 bits), the
first word's first sample ``a0`` (bits 19:2, since bits 1:0 are the lane),
the offset ``o`` (2 bits, so that ``s0 = a0 + o``), ``n`` (6 bits), the pileup
flag and a stale bit (see `Scheduler`_).

In a cycle with an offer, the offer is pushed if the registered queue count
is below 16, and otherwise dropped and counted on its channel's drop counter.
A pop in the same cycle does not make room. The queue is not held by the
stall. The count is ``count + push - pop`` each cycle.

Scheduler
---------

The scheduler reads each window from its bank, one 48-bit word per read. For a
window of channel c with start ``s0`` and length n, the offset is
``o = (s0 - j) mod 4``, the first word's first sample is ``a0 = s0 - o``, and
the window needs ``R = ((o + 8 + n - 1) >> 2) + 1`` reads of consecutive ring
words, starting at word ``((a0 - j) mod 2^20) >> 2``. At n = 32 that is 10 or
11 reads.

State: a next-window register ``nxt`` (valid flag, descriptor and
precomputed bank, first word and read count) and the current window ``cur``
(busy flag, bank, lane, next word, first sample ``a`` of the next word, beat
number, reads left, descriptor). All of it is held by the stall.

The stall is decided from registers in the cycle it takes effect::

    stall = fifo_full or (cur.busy and slot_phase == cur.bank)

In every cycle without a stall, in this order:

1. If ``cur.busy``, attempt the next read of ``cur``. Otherwise, if
   ``nxt.valid`` and ``slot_phase != nxt.bank``, load ``cur`` from ``nxt``
   and attempt its first read in this same cycle; ``nxt`` is then consumed.
   A window whose first read would fall on its own bank's slot waits, without
   a stall, so the tail of the window ahead keeps moving.
2. An attempt checks the ring: the read is allowed if the age of word
   ``a``, the number of accepted strobes since sample ``a``, is at most 258.
   The age is counted in full and never wraps with the 20-bit sample index.
   A word counts as overwritten from the strobe that completes its successor
   in the ring, whether or not the bank has written that successor yet.

   - Allowed: the bank is read at ``{j, word}``, and a beat enters the
     pipeline with its beat number k and ``last = (left == 1)``. Then
     ``word += 1``, ``a += 4``, ``k += 1``, ``left -= 1``, and ``cur.busy``
     stays set while reads are left.
   - Refused: no read. A terminal beat (``last = 1``, ``discard = 1``)
     enters the pipeline, ``cur.busy`` clears and the channel's discard
     counter increments. The window gives no record.

3. If ``nxt`` is empty or consumed in this cycle and the queue is not empty,
   ``nxt`` takes the queue head and the queue pops.

In a stalled cycle nothing of this happens, and the active bank's read enable
is held low in the same cycle. The stall is raised only by registers outside
the held set: ``slot_phase``, the FIFO occupancy and full flag, their copies,
and the bank write side. A held ``slot_phase`` would freeze the stall forever.

The stall must reach every register of the scheduler, the extractor and the
record packer. The requirement's figure of some 2,500 flops was the plan's
estimate for these units; synthesis gives them 1,316, and the broadcast
report finds every one of them reached. Three of them are reached at their
data input only and keep running during a stall, because holding them would
be wrong:

============================  ====================================================
register                      why it runs on the free clock
============================  ====================================================
``u_scheduler.next_stale``    its word can turn 259 samples old during a stall,
                              in exactly one strobe period, which must not be
                              missed
``u_scheduler.cur_stale``     the same for the next word of ``cur``, so that a
                              window held by the stall is still discarded once
                              its ring has moved on
``u_scheduler.discard``       a one-cycle event for the discard counter, which a
                              stall in the next cycle must not stretch into a
                              second count
============================  ====================================================

All other registers of the three units sit behind clock gates whose enable
contains ``not stall``. The stall also reaches the bank ports, the output
stage and FIFO control, and the window queue's count and read pointer
(through ``pop``), 1,679 registers in all.

The active bank is the bank of ``cur`` while ``cur.busy``; between windows
there is none. The next window's first read comes in the first free cycle
after the last read of the window ahead, or one cycle later if that cycle is
its own bank's slot. A slot stall can therefore fall in the tail of a window
only while a following window is busy.

Reads of a window that sits in the queue or in ``nxt`` under back-pressure are
checked when they are issued, so a window whose ring has moved on is
discarded whole and no record is ever built from newer samples, however long
the wait.

The 20-bit sample index alone can't tell an age of 100 from one of
2^20 + 100, which a window reaches after about 30 ms behind a stopped output
port. We therefore keep a sticky stale bit with every holder of a window: each
queue entry (for its ``a0``), ``nxt`` (for its first word) and ``cur`` (for
its next word). Because ``sample_index`` grows by exactly one per strobe and a
window enters the queue at most ``MAX_WINDOW + 11`` samples after ``a0``, a
holder's word turns 259 samples old in exactly one strobe period, the one in
which ``a[8:0] == (sample_index - 259) mod 512``. The bit is set from the
cycle after that comparison first holds and stays set, and the check reads
``stale = bit or comparison``. The bits run on the free clock, so they keep
ageing while the stall holds everything else. An entry's bit clears when the
entry is written, ``nxt`` takes the head entry's ``stale`` when it loads, and
``cur``'s bit clears with every allowed read, because the next word is four
samples younger and can't be stale yet.

Extractor pipeline
------------------

The extractor takes four samples per beat. Every register from the read
issue to the pack stage is held by the stall, so a beat advances one stage in
each cycle without a stall. The stages, in advancing cycles after a beat's
read issue:

=====  ====================  ===============================================================
cycle  stage                 work
=====  ====================  ===============================================================
0      read issue            scheduler presents address and read enable
1      read capture          ``A_DOUT`` into the capture register beside the bank
2      select and align      4:1 bank select; sample r of the window is lane l of beat k,
                             with ``r = 4k + l - o``; lanes outside 0 to ``n + 7`` are ignored
3      accumulate            pre-trigger sum of ``r`` 0 to 7, raw sum and raw peak of
                             ``r`` 8 to ``n + 7``, window array ``s[r - 8]``, last
                             pre-trigger sample ``p7`` (r = 7); the first beat restarts them
4      threshold             last beat only: per-window registers, see below
5      compare               ``cmp[k] = (k < n) and (s[k] > T)``, all ``MAX_WINDOW`` at once
6      crossing select       first k with ``cmp[k]``, its sample and the one before, coarse time
7-9    interpolate           8-bit quotient, three stages of the restoring divider
10     pack                  record into the FIFO, or into the output stage
=====  ====================  ===============================================================

A terminal beat flows through the same stages and produces nothing.

At the threshold stage, with ``f`` taken from ``CONFIG`` in that cycle::

    B      = presum >> 3                          baseline, 12 bits
    peak   = rawpeak - B                          signed
    thr    = floor(f * peak / 8)                  arithmetic shift, f = 1 to 7
    T      = B + thr                              raw threshold, signed
    charge = rawsum - n * B                       19 bits, signed

The per-window values (``B``, ``T``, charge, ``p7``, ``s0``, ``n``, channel,
pileup) are captured into registers of that window's own at this stage,
because the next window can follow three cycles behind. Its first two or
three beats restart the pre-trigger sum, raw sum, peak and ``p7``, and its
first window sample writes ``s[0]`` no earlier than the end of the
crossing-select cycle of the window ahead. No stage may be added between
accumulate and crossing select unless the window array is double-buffered.

Crossing select, with ``k*`` the lowest k with ``cmp[k]`` (``k* = 0`` when
none is set)::

    a      = p7 if k* == 0 else s[k* - 1]
    b      = s[k*]
    coarse = (s0 + 7 + k* - ts_base) mod 2^20    the sample before the crossing
    fine   = floor((T - a) * 256 / (b - a))   if a crossing exists and a <= T
           = 0                                 otherwise

A crossing is the first window sample strictly above ``T``, so for k* above 0
the sample before it is at or below ``T`` and the quotient lies in 0 to 255.
A crossing can exist only with ``peak > 0``. With no crossing (a flat or
negative window) the record carries the coarse time of the last pre-trigger
sample and fine time 0. At the first window sample the sample before is
``p7``; if ``p7`` is already above ``T``, the fine time is 0.

The record is::

    [63:60] channel   [59:40] coarse time   [39:32] fine time
    [31:13] charge    [12] pileup           [11:0] baseline B

Output FIFO and output stage
----------------------------

The record packer writes the 256x64 single-port FIFO, or the two-entry output
stage directly. ``hit_valid`` and ``hit_data`` come straight from the output
stage's head. None of these registers is held by the stall. In each cycle,
with registered ``count`` (records in the SRAM), ``inflight`` (a FIFO read
issued in the previous cycle) and ``stage`` (output stage entries)::

    pop      = hit_valid and hit_ready
    record   = pack stage holds a record and no stall
    bypass   = record and count == 0 and not inflight and stage < 2
    write    = record and not bypass
    read     = not write and count > 0 and stage + inflight < 2
    count    = count + write - read;  fifo_full = (count == 256)
    stage    = stage - pop + inflight + bypass
    inflight = read

Entries join the output stage in order: the read data that arrives
(``A_DOUT``, when ``inflight``) or the bypassed record, behind the entries
that remain after the pop. A write takes the port before a read. The bypass
needs an empty FIFO and no read in flight, so a record never overtakes one
still on ``A_DOUT``. The full flag stops the extractor before a record could
be lost. Because the read-ahead counts the registered stage
entries, a backlog in the FIFO drains at two records in three cycles with
``hit_ready`` held high, far above the extractor's rate.

Register file and APB
---------------------

Configuration and counters live in the core domain. The bridge carries each
APB access over by a four-phase request/acknowledge handshake: it holds the
address, direction and write data stable, raises the request, and holds
``apb_pready`` low until the synchronized acknowledge comes back with the read
data and error flag, which the core holds stable until the request falls. The
core performs the access in one cycle, the first in which it sees the
synchronized request high, and raises the acknowledge. A register written in
cycle n acts from cycle n+1, and a read returns the value of cycle n.

While the core is in reset the bridge completes every access with
``apb_pslverr`` and no effect. Its core-in-reset flag, as seen through
``u_core_reset_sync_apb``, takes priority over the acknowledge from the edge
at which it arrives. The core's acknowledge is low in reset (it was
set in reset up to release 1.0), and the bridge raises a request only after
seeing the acknowledge low. The core's reset clears the request at once, so
the core never sees a request from before its own reset. An APB reset leaves
the request alone (from release 2.1): a request that is up when it falls
stays up until the bridge sees the acknowledge, and the bridge takes no new
access while it is up. The core therefore always sees a request fall before
the next one rises, and an abandoned access's acknowledge can never complete
the next access. In releases 1.1 and 2.0 either reset cleared the request,
and the interface gives the APB reset length that those releases need.

Each reset reaches these flops of the handshake:

=========================================================  ==========================================
flops                                                      cleared by
=========================================================  ==========================================
bridge ``request``, ``req_delayed``, ``refused``,          ``apb_presetn``, through ``u_apb_reset_sync``
``reset_seen``, ``sync_filled``, ``u_ack_sync``,
``u_core_reset_sync_apb``, ``apb_pready``,
``apb_pslverr``, ``apb_prdata``
bridge ``req``                                             ``core_held_n`` (``apb_presetn`` too, up to
                                                           release 2.0)
bridge ``flag_seen``, ``forward``                          ``core_held_n`` (``rst_n``, bypassed by
                                                           ``scan_mode``)
bridge ``u_core_reset_flag``                               ``rst_n`` directly
bridge ``req_addr``, ``req_write``, ``req_wdata``          none
core ``u_req_sync``, ``sync_filled``, ``ack``              ``rst_n``, through ``u_core_reset_sync``
core ``ack_rdata``, ``ack_slverr``                         none
=========================================================  ==========================================

Latency and throughput
----------------------

Latency runs from the cycle of a window's first read to the first cycle in
which its record is on ``hit_data`` with ``hit_valid``, without back-pressure.
It must not exceed 32 cycles.

A window of R reads issues them in at most ``R + ceil(R/3)`` cycles (15 for
R = 11, when the first read falls just before its bank's slot). The last beat
then needs 10 advancing cycles to the pack stage, and the record is at the
port one cycle later. A stall can fall in this tail only in the slot of a
following window that is busy. Two such stalls are at least three cycles
apart, because a window never starts in its own slot and the window ahead must
issue its last read before the next one starts. The reference model records
the latency of every window. Its sweep over bank orders, offsets and lengths
gives a worst case of 30 cycles at ``MAX_WINDOW`` 36, the case generator
refuses any case with a latency above 32 cycles, and the testbench checks the
arrival cycle of every record against the model.

At n = 32 a window takes 10 reads when its start is word-aligned and 11
otherwise, issued in at most 15 cycles depending on where its bank's slots
fall, so a saturated stream of such windows needs at most 15 cycles per
window. Offers arrive at most one per cycle, and the queue absorbs bursts of up
to 16 windows.

Physical plan
-------------

Budgets
~~~~~~~

Synthesis at ``MAX_WINDOW`` 36 gives these counts. The flop column of the
plan's budget is kept beside it. The discriminators and the extractor side
came out well below it, and the register file above it, because its 33
sixteen-bit counters each need their own incrementer.

=============================  ======  =====  =============
unit                           cells   flops  planned flops
=============================  ======  =====  =============
discriminators (16)            11,250  1,504  2,100
sample packer                  1,491   776    800
input capture                  348     238    220
bank ports (4)                 250     196    420
window queue                   991     514    650
scheduler, extractor, packer   7,102   1,336  2,500
output stage and FIFO          554     158    160
register file and bridge       4,211   882    600
top level and synchronizers    298     4
total                          26,495  5,608  7,450
=============================  ======  =====  =============

``MAX_WINDOW`` moves the size less than planned. Placed with scan flops and
repair buffers, the block has 29,900 cells at 24, 30,700 at 32, 31,300 at 36
and 31,300 at 40. Both 36 and 40 lie within 1% of the planned 31,000 cells,
and 36 is built because its worst latency is 30 cycles against 31 at 40.

Area and outline
~~~~~~~~~~~~~~~~

The RTL is frozen at ``MAX_WINDOW`` 36, and the outline is fixed from its
synthesis. It follows from the synthesized standard-cell area at 56%
utilization, with a width of 1.5 times the height::

    standard cells   478,700 um2 synthesized + 81,400 um2 scan flops = 560,100 um2
    macros           4 x 596.48 x 118.78 + 784.48 x 118.78             = 376,580 um2
    core             (560,100 + 376,580) / 0.56                         = 1,672,650 um2
    core height      sqrt(1,672,650 / 1.5) = 1,056 um, rounded to rows  = 1,058.40 um
    core width       1.5 x 1,056 um, rounded to sites                   = 1,580.64 um
    die              core plus a 10 um margin on each side              = 1,600.80 x 1,081.08 um

The floorplan script keeps these core dimensions from now on, whatever later
synthesis runs give. Every later RTL change names its reason (a report, a
review finding or a failing test) in its commit.

Floorplan
~~~~~~~~~

Data enters at the south and leaves at the north::

     north  hit_* pins
     +----------------------------------------------------------------+
     |      output stage (40 um band)                                 |
     |      [ FIFO 256x64, MX, pins toward the north pins ]           |
     |  register file, extractor, record packer, scheduler            |
     | [bank 1, R0]            upper gap                [bank 3, R0]  |
     | ====== bank channel (71.6 um): bank ports, bank select ====== |
     | [bank 0, MX]            lower gap                [bank 2, MX]  |
     |  input capture, discriminators 0 to 15 west to east,           |
     |  sample packer, window queue in the middle                     |
     +----------------------------------------------------------------+
     south  smp_* pins in channel order      west: APB, ts_sync, scan, clk, rst_n

The banks stand in two columns along the west and east edges, channels 0 to
7 on the west and 8 to 15 on the east, so that the sample bus runs straight
up from its pins. The two rows face each other across the bank channel,
which holds every bank's write, address and read-capture registers. The gaps
between the columns carry all south-north traffic: the write data, the queue
head, the register bus, the selected read data and the stall. Partial
blockages hold their cell density at 40%, so that their vertical tracks stay
free. The channel is 71.6 um high, because at 49 um its mouths overflowed in
global routing by about a third. The halos are 5 um on a macro's pin edge and
10 um elsewhere. Signals route on Metal1 to Metal5. Of the flops, 3,032 sit
south of the banks, 329 in the channel and 2,247 north of it.

Power grid
~~~~~~~~~~

VDD and VSS run as Metal1 rails, Metal5 straps (1.8 um wide, 45.36 um pitch)
midway between rails, and TopMetal1 straps (3 um wide, 50 um pitch), which
are the block's supply pins. Over each SRAM, Metal5 straps at a 20 um pitch
cross its Metal4 supply pins, and ``VDDARRAY!`` joins VDD. TopMetal2 is left
to the chip. The IR analysis is fed only where the chip's TopMetal2 straps
cross the block's TopMetal1 pins (see the integration notes for the pitch
assumed), and the chip's own drop adds to the block's.

Clocking
~~~~~~~~

``clk`` has one tree with a fanout of at most 8 at every buffer, with gated
branches below the clock gates of the strobe, stall and register groups.
The SRAM clock pins take an earlier tap. In the last layout, timed on the
slow corner's sign-off extraction, the registers see an insertion delay of
2.70 to 2.95 ns (skew 0.25 ns), and the SRAM clock pins lead their mean by
0.24 to 0.38 ns. ``apb_pclk`` clocks 74 registers with a skew of 0.04 ns.

SRAM timing
~~~~~~~~~~~

At the slow corner an SRAM gives ``A_DOUT`` 5.26 to 5.55 ns after its clock.
With the early tap, the read-capture register beside the pins keeps about
1.4 ns of the 6.93 ns left after uncertainty, so no logic may stand in that
path. The inputs need up to about 1.4 ns of hold at the slow corner
(``A_ADDR``), so every SRAM input is padded with hold buffers. The early tap
eases that hold check and takes the same time from the inputs' setup.

Port budgets
~~~~~~~~~~~~

Input and output delays count from the mean clock arrival at the block's
registers. Every input is driven by ``sg13g2_buf_2`` and every output drives
20 fF, in both modes, and minimum delays are 0.

==================================  ===================  ===================
ports                               ``func``             ``shift`` (40 ns)
==================================  ===================  ===================
``smp_data``, ``smp_valid``         input 2.6 ns         10 ns
``hit_ready``                       input 3.6 ns         10 ns
``hit_data``, ``hit_valid``         output 3.6 ns        10 ns
``ts_sync``                         input 2.5 ns         10 ns
``apb_*`` inputs                    input 9 ns           10 ns
``apb_*`` outputs                   output 8 ns          10 ns
``scan_*``                          25% of the period    10 ns
==================================  ===================  ===================

Release 2.0 outline
-------------------

Release 2.0 builds the release 1.1 RTL (``MAX_WINDOW`` 36) in a smaller die,
because the chip carries four copies and the block's die sets their cost.
Release 1.0's final layout holds 639,857 um2 of standard cells in a core of
1,672,950 um2, so its cell density outside the macros and their halos is only
51.6%. Release 2.0 also adds spare cells for metal-only ECOs and a block slew
limit. Clocks, modes, ports, port budgets and every limit of the
specification stay as they are.

Targets
~~~~~~~

=====================================  ===================================
target                                 value
=====================================  ===================================
die area                               at most 1,471,000 um2 (85% of
                                       release 1.0's 1,730,593 um2)
rectangle                              core width 1.5 times its height
power at the sign-off workload         at most 23.36 mW (release 1.0)
slew at the slow corner                1.07 ns on data nets, 0.6 ns on
                                       clock nets
spare cells                            every kind within 200 um of any
                                       point of the rows, grid pitch at
                                       most 200 um
=====================================  ===================================

The die area, the rectangle and the power are goals of the release's own
sign-off configuration. The floorplan check holds the rectangle, the spare
grid and the spare distance, and sign-off's electrical check holds the slew
limit.

Area
~~~~

The budget starts from release 1.0's final cell area, which already holds the
clock tree and the hold and repair buffers::

    standard cells     639,857 um2 (release 1.0 final) + 12,930 um2 spares = 652,787 um2
    macros             4 x 596.48 x 118.78 + 784.48 x 118.78              = 376,580 um2
    core               1,457.28 x 971.46 um (257 rows, 3,036 sites)        = 1,415,689 um2
    free rows          core less macros, halos and the strips between
                       back-to-back banks (floorplan DEF)                  = 970,400 um2
    cell density       652,787 / 970,400                                   = 67.3%
    die                core plus 10.08 um and 11.34 um margins = 1,477.44 x 994.14 um
                                                                           = 1,468,782 um2

The die is 84.9% of release 1.0's, so four instances save 1.05 mm2 of the
chip. At the floorplan the synthesized cells with their scan twins and the
macros fill 66.3% of the core, against 56% in release 1.0. The final layout
has 66.0% by the floorplan check's measure, close to the budget, with more
hold buffers and the slew limit's repair buffers but fewer clock buffers. A density near 68% routes on Metal1 to Metal5 as long
as no channel concentrates the buses, which is what the floorplan below is
for.

Floorplan
~~~~~~~~~

Two banks side by side, as in release 1.0, leave 264 um of core width between
them, 244 um after the halos, for every south-north net (the sample write
data, the queue head, the register bus, the selected read data and the
stall), and the shared channel between the two rows then carries the ports of
all four banks to that one gap. Release 2.0 therefore stacks the banks in one
column in the middle of the die, with logic in two full-height columns of
about 420 um on either side::

     north  hit_* pins
     +----------------------------------------------------------------+
     |      output stage (43.8 um band)                               |
     |      [ FIFO 256x64, MX, pins toward the north pins ]           |
     |  register file, extractor, record packer (north band, 70 um)   |
     |            [bank 3, MX, pins up to the north band]             |
     |  west      [bank 2, R0, pins down]                   east      |
     |  column    ===== channel (86.7 um): banks 1 and 2 ====  column |
     |  420 um    [bank 1, MX, pins up]                     420 um    |
     |            [bank 0, R0, pins down to the south band]           |
     |  capture, discriminators, sample packer (south band, 105 um)   |
     +----------------------------------------------------------------+
     south  smp_* pins in channel order      west: APB, ts_sync, scan, clk, rst_n

Bank 0 faces the south band and bank 3 the north band, so their ports sit in
bands that span the die. Banks 1 and 2 face each other across one channel
that opens to both side columns. Over the stack's height the channel is the
only east-west passage below Metal5, so it carries more than the ports of
banks 1 and 2, and it is where global routing finds nearly all its demand
above the adjusted capacity. At 71.56 um, release 1.0's height, global
routing left 33 edges at its west mouth over their real capacity. It is
therefore 86.68 um high (86 um, rounded up to whole rows), and global
routing holds back only 0.35 of Metal3 in place of release 1.0's 0.5, since
Metal3 and Metal1 carry the channel's east-west nets. A partial placement
blockage over the channel, as over release 1.0's gaps, was tried and left
72 cells off the site grid in legalization.

Placement puts most of bank 0's read-capture register in the channel rather
than beside bank 0's pins, so each ``A_DOUT`` bit runs around the stack
through repair buffers. That read path keeps about 0.4 ns at the slow corner
in the flow's timing, against 1.2 ns in release 1.0, and sign-off holds it.
Placement regions that kept each bank's own cells along its pin edge were
tried and not kept. They cleared most of the channel's demand, but bank 0's
read path gained only 0.1 ns, banks 1 and 2 lost 0.7 ns, and the clock tree
grew by some 300 buffers, which put the power 1 mW over its target
(*Release 2.0 outline: floorplan trials at global route*).

The stack column starts at x = 430.56 um in the core, and the banks stand at
rows 109.62, 249.48, 464.94 and 604.80 um, so banks 0 and 1, and 2 and 3,
stand back to back 21.08 um apart. The FIFO keeps its place under the north
edge at row 808.92 um, and the pins keep their edges and order, with the
west edge ranges following the new band heights. The halos stay 5 um on a
macro's pin edge and 10 um elsewhere. Global routing of this floorplan and
of two others at the same outline is compared in the run record of the
outline.

Power grid
~~~~~~~~~~

The grid of release 1.0 carries over unchanged in pitch and width: Metal1
rails, Metal5 straps of 1.8 um at 45.36 um, and TopMetal1 straps of 3 um at
50 um as the supply pins, with the Metal5 macro grid over each SRAM. The
narrower die has 29 TopMetal1 pins per net. The cell density rises from
51.6% to about 66%, and the drop rises in proportion, from 0.048% in release
1.0 to 0.058% in release 2.0's release run, far inside the 3% limit. The IR analysis is fed where
the chip's TopMetal2 straps cross the pins, every 100 um per net, as for
release 1.0.

Clock tree
~~~~~~~~~~

The tree keeps the fanout limit of 8 and the early SRAM taps of release 1.0,
but its cells may stand up to 500 um apart, where release 1.0 held them to
200 um. At 200 um the tree of the smaller die strung repeaters along its
trunks, with 1,552 buffers and 3.1 ns of insertion delay. At 500 um it has
about 1,140 buffers and 1.65 to 1.83 ns, and the clock draws about 15% less
power. The tree aims at 112 ps at the registers' clock pins at the slow
corner, since an aim of 167 ps left seven pins just over sign-off's 150 ps
at the typical corner.

Spare cells
~~~~~~~~~~~

A cluster of spare cells stands at each point of a 9 by 6 grid over the core
(a pitch of 161.9 um), moved to the nearest free place in the rows and
locked there before global placement. Each cluster holds the kinds that the
block's likely fixes need:

====================  =====  ==============================================
cell                  count  typical use
====================  =====  ==============================================
``sg13g2_inv_2``      2      inverting a control, a polarity fix
``sg13g2_buf_4``      1      driving a long or added net
``sg13g2_nand2_1``    2      gating a condition
``sg13g2_nor2_1``     2      gating a condition
``sg13g2_a21oi_1``    1      adding a term to a next-state equation
``sg13g2_o21ai_1``    1      adding a term to a next-state equation
``sg13g2_mux2_1``     1      selecting a value, a bypass
``sg13g2_xor2_1``     1      a compare or a parity bit
``sg13g2_slgcp_1``    1      the spare flop's clock gate, or a new gated
                             branch
``sg13g2_sdfrbpq_1``  1      a register, a pipeline stage
``sg13g2_tielo``      4      input tie-offs
``sg13g2_tiehi``      1      the spare flop's reset
====================  =====  ==============================================

A cluster with its tie cells is 63.36 um of one row (240 um2), and the 54
clusters add 12,930 um2. Every input of a spare gate is tied low
through a ``sg13g2_tielo`` in its own cluster, at most eight inputs to a tie
cell (the kit's fanout limit), so an ECO cuts one tie connection and joins
the new net in metal alone.

The spare flop is a scan flop held out of the chains, with ``D``, ``SCD``
and ``SCE`` tied low and ``RESET_B`` tied high. Its clock comes from the
cluster's spare clock gate, whose enable is tied low and whose test enable
is ``scan_en``. The gate leaves ``clk`` while the tree is built and is then
hung on the nearest tree net with room for one more load, so the tree
balances no branch for a flop that does nothing. Built with the gates on it,
the tree had 140 more buffers. In functional mode only the gate's clock pin
draws power (about 2 uW, where a free-running flop draws 7.5 uW).

The spare flop stays out of the chains because a chain may only pass
through a flop whose clock the functional mode times. With its gate shut in
functional mode, the next flop's ``SCD`` would be an unconstrained endpoint,
and sign-off counted 53 of them in a layout that had the spares in the
chains. An ECO that uses a spare flop therefore does three things in metal:
it ties the gate's enable high or drives it from the new logic, it moves
``RESET_B`` to the nearest core reset net if the register needs a reset, and
it links the flop into the nearest chain (``SCE`` to ``scan_en``, ``SCD``
from one chain flop's ``Q`` and its own ``Q`` to the next one's ``SCD``), so
that the block stays full scan. The chains hold 701 to 702 flops.

With the stack and the FIFO in the way, the farthest point of the rows lies
188 um, measured along the routing grid, from the nearest spare of
each kind. The floorplan check counts the spares of each cluster, checks
that they are locked and tied, and fails above 200 um. The integrator's list
of spares and their places is a view of the release.

Slew limit
~~~~~~~~~~

Release 1.0's worst setup path ended at a ``nand2_1`` that drove 0.235 pF
with a 2.2 ns slew, within the library's 2.51 ns because the flow set no
tighter limit. Release 2.0 sets ``set_max_transition`` in its own
constraints, read by repair and by sign-off in both modes. Data nets are held
to 15% of the ``clk`` period, 1.07 ns. A figure of 1.2 ns would be 16.8% of
the period, looser than that cap. Clock nets are held to 0.6 ns at the slow
corner. Sign-off's own bar of 150 ps at the registers' clock pins at the
typical corner is tighter and binds the tree. Releases 1.0 and 1.1 keep
their constraints, so that they rebuild as released.

The limit reaches nets that the flow does not time. Timing-driven placement
grows buffer and inverter trees behind tie cells, and the flow, which times
no constant net, never sizes them, while sign-off checks their slew. The 2.0
flow takes these trees out before repair and puts every load back on a tie
cell of its value (629 buffers and inverters in the final layout).

Release 2.1 reset fix
---------------------

Release 2.1 removes the APB reset condition of releases 1.1 and 2.0 (design
review, finding E2). In those releases an APB reset cleared the request to
the core, and a core that had already taken the request could still raise
its acknowledge after the bridge had left reset and raised the next request,
so that the next access ended on the cut access's answer. In release 2.1
only the core's reset clears ``req``. A request that is up when
``apb_presetn`` falls stays up until the bridge sees the acknowledge, and the
bridge takes no access while ``req`` is up. In RTL terms that is four
changes in ``fex_apb_bridge``: ``req`` leaves the APB reset, its next state
gains the term ``req && !ack_sync``, ``idle`` gains ``!req``, and the request
registers load at every edge with neither ``req`` nor ``request`` up, in
place of the edges of ``take``. The interface's Resets section gives the
outcomes.

The last change comes from the review of the fix (design review, finding
R1). With the registers enabled by ``take``, an APB reset that falls about
2 ns before the edge that takes an access clears ``take`` through the
bridge's reset tree in time to close the registers' clock gate, but too late
to stop ``req`` rising, so the core performed the previous access again. The
new enable comes from two flops that the APB reset leaves alone in that
cycle, so every edge that can raise ``req`` also loads the registers. The
registers still change only at edges at which ``req`` is low, and the core
reads them only while its synchronized request is high and its acknowledge
low, so the bound of two core periods in the crossing constraints still
holds.

The fix is built in metal from the spare cells of the release 2.0 layout. No
cell is added, removed, moved or resized, and the database, its fill and the
clock tree stay as released.

Cells
~~~~~

``idle`` feeds only the access decision, together with ``apb_psel`` and
``apb_penable``, so gating ``apb_penable`` with ``!req`` where the bridge
reads it gives the new ``idle`` exactly. The old next state of ``req``
(``_21340_``, the output of the AND gate ``_42288_``) is 0 whenever
``ack_sync`` is high, since both the start of an access and the wait for the
acknowledge need it low. So ``old || (req && !ack_sync)`` equals a
multiplexer that passes the old next state while ``req`` is low and
``!ack_sync`` while it is high. The registers' enable is a NOR of ``req``
and ``request``. Five spares do it all:

==============  ====================  ==============================================
cell            kind                  function
==============  ====================  ==============================================
penable_n       ``sg13g2_inv_2``      ``apb_penable`` behind its input buffer,
                                      inverted
penable_open    ``sg13g2_nor2_1``     ``apb_penable && !req``, into the access
                                      decision in place of ``apb_penable``
ack_seen_n      ``sg13g2_inv_2``      ``!ack_sync``
req_hold        ``sg13g2_mux2_1``     next state of ``req``: the old one with
                                      ``req`` low, ``!ack_sync`` with it high
request_free    ``sg13g2_nor2_1``     ``!req && !request``, the enable of the
                                      request registers' clock gate
==============  ====================  ==============================================

The reset change needs no cell. ``req``'s ``RESET_B`` moves from
``_21342_``, the AND of ``core_held_n`` and the APB reset, to
``core_held_n`` itself (net ``_21341_``). The AND gate ``_42290_`` keeps its
inputs and is left with its output open.

Two clusters lie within 200 um of ``req``: ``spare_0_5`` (its centre 129 um
away) and ``spare_0_4`` (163 um). Each holds two ``inv_2``, two ``nor2_1`` and
a ``mux2_1``, so the fix fits in one cluster and leaves the other whole, with
no ``inv_2``, ``nor2_1`` or ``mux2_1`` left in ``spare_0_5``. The
mapping step takes the cluster with the least distance to the pins that
the cells join, ``spare_0_5``. Its cells are at most 191 um from the pins they
drive or read.

The fix adds no state, so no spare flop, clock gate or reset is used, and
the scan chains stay as they are.

Nets
~~~~

======================  ===============================  ==========================================
net                     driver                           loads after the fix
======================  ===============================  ==========================================
eco21_penable_n         penable_n                        penable_open ``A``
eco21_penable_open      penable_open                     ``_23171_`` ``A`` (the access decision)
eco21_ack_seen_n        ack_seen_n                       req_hold ``A1``
eco21_req_hold          req_hold                         ``req`` ``D``
eco21_request_free      request_free                     ``u_request_gate`` ``GATE``
``net6443``             input buffer of ``apb_penable``  penable_n ``A`` (was ``_23171_`` ``A``)
``_21340_``             ``_42288_``, old next state      req_hold ``A0`` (was ``req`` ``D``)
``u_apb_bridge.req``    ``req``                          as before, and penable_open ``B``,
                                                         req_hold ``S`` and request_free ``A``
``request``             ``request``                      as before, and request_free ``B``
``_02224_``             ``take``                         as before, less ``u_request_gate``
                                                         ``GATE``
``u_ack_sync.q``        ``u_ack_sync``                   as before, and ack_seen_n ``A``
``_21341_``             ``core_held_n`` multiplexer      as before, and ``req`` ``RESET_B``
``_21342_``             ``_42290_``                      none: the net is removed
======================  ===============================  ==========================================

Nine tie connections are cut, on three tie nets of the cluster:
``spare_0_5_tie_low_0_out`` (both inverters and the first NOR gate's ``A``),
``spare_0_5_tie_low_1_out`` (the first NOR gate's ``B`` and both inputs of
the second) and ``spare_0_5_tie_low_2_out`` (the multiplexer's three
inputs). With the five new nets and the eight nets of the layout above, 16
nets are routed again.

Layers
~~~~~~

The new wires are held to Metal1 to Metal3. ``core_held_n`` runs partly on
Metal4 in release 2.0 and must reach ``req``'s reset pin. The router routes
a net anew once it gains a pin, so that net's Metal4 wire and its Via3 cuts
go, and it is routed again on Metal1 to Metal3. Cutting the APB reset's
branch at the AND gate instead would touch the buffered APB reset net, which
also runs on Metal4, so no choice leaves Metal4 alone. The masks of Metal1,
Via1, Metal2, Via2, Metal3, Via3 and Metal4 change. Via4, Metal5, TopVia1 and
TopMetal1 keep every shape, as do all base layers.

Timing
~~~~~~

The new paths all lie in the ``apb_pclk`` domain, with 20 ns. The estimate
below takes release 2.0's slack from its sign-off extraction and adds the
spare cells' delays from Liberty at about 45 fF and 0.1 ns of input slew,
and wire of 0.17 fF and 2.1 ohm a micron (up to 190 um, about 7 ps of RC).

===============================  ================  ================  =========================
path                             2.0 setup, ns     2.0 hold, ns      2.1 estimate, ns
                                 slow / fast       slow / fast       setup, hold (slow / fast)
===============================  ================  ================  =========================
``apb_penable`` to the access    +9.14 / +10.14    +0.41 / +0.13     +8.5 / +9.8,
decision                                                             +0.8 / +0.3
next state of ``req``            +9.10 / +10.13    +0.75 / +0.27     +8.7 / +9.9,
                                                                     +1.1 / +0.4
``req`` to the access decision   no path           no path           about +17, over +0.5
``ack_sync`` to ``req``          through old       through old       about +18, over +0.5
                                 logic             logic
``req`` and ``request`` to the   through ``take``  through ``take``  about +17, over +0.5
registers' clock gate
reset of ``req`` (recovery,      +5.74 / +6.58     +0.95 / +0.34     within 0.05 of 2.0
removal)
===============================  ================  ================  =========================

``apb_penable`` gains 0.62 ns at the slow corner and 0.30 ns at the fast
one, well inside its 9 ns budget, and its setup time in the Liberty views
grows by that much. No net of the stall, strobe or threshold broadcasts
changes, so their timing stays as in release 2.0.

Goals
~~~~~

The sign-off configuration of release 2.1 holds the layout to release
2.0's final DEF: ports, pins, pin order, outline, base layers (every cell and
fill cell in its place) and the clock tree, and every shape on Via4,
Metal5, TopVia1 and TopMetal1. Its goals are no cell added, removed,
resized or moved, at most 20 nets routed again (the 16 above and up to four
neighbours that the router may move to clear spacing), release 2.0's die
area of 1,468,782 um2, and no more power than release 1.0's 23.36 mW. The
goals were first set for the four cells of the fix as proposed (13 nets,
at most 17), and raised with the fifth cell that the review added.

Release 3.0 speed grade
-----------------------

Release 3.0 is release 2.1 with ``clk`` at 160 MHz (6.25 ns at the slow
corner). Function, ports, modes, port budgets in nanoseconds, the power grid
and release 2.0's outline and pins stay as they are, so the block drops into
the same place on the chip. Every behaviour at the ports is the same in
cycles as in release 2.1: no stage is added, so the latency and the window
rate keep their counts of cycles and only the cycle is shorter. With a
sample every fourth cycle, each channel takes 40 MS/s.

Targets
~~~~~~~

=====================================  =============================================
target                                 value
=====================================  =============================================
``clk`` at the slow corner             6.25 ns, uncertainty 0.21 ns setup and
                                       0.05 ns hold, 5% OCV, setup slack 0 or more
hold                                   0 or more at the slow and fast corners
``apb_pclk``, scan shift               20 ns; 40 ns in shift, eight chains
port budgets                           unchanged in ns (`Port budgets`_)
die                                    release 2.0's 1,477.44 x 994.14 um, and the
                                       same pin shapes and supply pins
power at the sign-off workload         at most 26.70 mW (release 1.0's 23.36 mW
                                       times 160/140)
window rate, latency                   at most 15 cycles a window, at most 32
                                       cycles
stall, strobe, threshold               positive slack at both corners
cells                                  at most 62,000
slew at the slow corner                0.94 ns on data nets, 0.5 ns on clock nets
=====================================  =============================================

Period budget
~~~~~~~~~~~~~

The budget starts from the classes of worst paths on release 2.0's final
layout (release run 9, sign-off's slow extraction). Taking 0.892 ns off the
period takes it off every class's setup slack, since the uncertainty and the
derates stay as they are. The table also gives the first trial at 6.25 ns
(run ``r3-base``): release 2.1's RTL unchanged, synthesized and placed
against the 6.25 ns constraints in release 2.0's floorplan, with scan flops,
clock gates, the tree, OCV and uncertainty in, and read after the repair at
global route on the placement estimates. Slack in ns at the slow corner:

==============================  ==========  ==========  =========  ==================================
class                           2.0 at      2.0 less    trial at   planned fix
                                7.142 ns    0.892 ns    6.25 ns
==============================  ==========  ==========  =========  ==================================
discriminator sum to trigger    +0.398      -0.494      -0.586     three-sample partial sum,
                                                                   comparison with ``level -
                                                                   partial``, trigger last
SRAM inputs                     +0.921      +0.029      -0.026     ring probe as a register
input ports (``hit_ready``)     +0.498      -0.394      -0.029     ``hit_ready`` off the output
                                                                   stage's data, head behind
                                                                   eight clock gates
SRAM read capture               +0.396      -0.496      +0.154     SRAM clock lead of 0.35 to
                                                                   0.65 ns
extractor                       +0.536      -0.356      +0.214     crossing select adds k* last
stall broadcast                 +0.790      -0.102      +0.373     three copies of the stall's
                                                                   registers, ``fifo_full``
                                                                   from constants
reset recovery and removal      +1.431      +0.539      +0.327     none
sample packer bank write data   +0.977      +0.085      +0.647     none
output ports                    +2.117      +1.225      +1.424     none
strobe broadcast                +1.937      +1.045      +1.350     none
threshold broadcast             +1.381      +0.489      +1.022     none
==============================  ==========  ==========  =========  ==================================

Synthesis and repair against the shorter period recover part of the loss:
the divider, release 2.0's worst extractor path, no longer shows among the
extractor's worst, and the SRAM read paths gain from the tree's lead. The
discriminator does not, because its sum, comparison and window update are
one chain of logic from ``sample_data``. The flow's timing of the routed
layout also read about 0.2 ns better than sign-off's slow extraction in
release 2.0, so every class is fixed that keeps less than about 0.3 ns at
the trial. None of the fixes adds a cycle or a multicycle path.

Discriminator
~~~~~~~~~~~~~

The path runs from ``sample_data`` through the four-sample sum, the
comparison with the level and the trigger into the window registers, about
35 cells deep. Two changes shorten it:

* ``history_3`` is replaced by ``partial``, the sum of the three previous
  samples (14 bits), loaded at every strobe with ``sample + history_1 +
  history_2``. The sum then needs one adder, ``sum4 = sample + partial``.
  ``partial`` resets to 0 and always equals ``history_1 + history_2 +
  history_3`` of release 2.1, so the sum is bit for bit the same.
* The window update forms its next state for both values of ``trigger``
  (open, length, count, close) from registers alone, and ``trigger``, which
  arrives last, only selects between the two.

The first trial with these two changes (``r3-t1``) still kept only
+0.12 ns here, because hold repair had put delay cells on the register-only
branches in series with the trigger's select. The comparison ``sum4 >
level`` is therefore made as ``sample > level - partial``, a signed 17-bit
comparison whose right side comes from registers alone, so only a
comparator follows the sample. The three forms are equal for every value,
since ``sum4`` cannot overflow its 14 bits.

Cost: two more flops a channel (32 in all), a 17-bit subtractor and about
15 more cells a channel, and no measurable power.

SRAM read and write paths
~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner an SRAM gives ``A_DOUT`` 5.3 to 5.6 ns after its clock,
derates included, so with 6.25 ns less 0.21 ns of uncertainty and about
0.25 ns of setup the read-capture register keeps only about 0.3 ns for wire
unless the SRAM is clocked early. The taps that clock each SRAM ahead of the
mean register arrival move from a lead of 0.20 to 0.45 ns to a lead of 0.35
to 0.65 ns, and the search tries the 100 nearest taps instead of 40 (with a
window of 0.40 to 0.60 ns no tap among the nearest 40 suited the FIFO). The read-capture registers stay in their units and are placed by
timing, beside the pin edge in the trial. Placement regions for the banks'
cells were tried for release 2.0 and grew the clock tree by 300 buffers, so
the plan uses none.

A larger lead takes the same time from the SRAM's inputs. Their worst path
ends at ``A_MEN`` and runs from ``sample_index`` through the ring check:
``ring_probe = sample_index[8:0] - 259`` is subtracted and then compared with
the first sample of ``nxt`` and ``cur``. Release 3.0 keeps ``ring_probe`` as
a register of the capture unit, loaded together with ``sample_index`` at
every accepted strobe (reset value 2^9 - 1 - 259), so the check starts with
two equality comparisons. Cost: 9 flops.

Hit port and output stage
~~~~~~~~~~~~~~~~~~~~~~~~~

``hit_ready`` arrives 3.6 ns after the mean clock arrival and in release 2.1
it selects the data of all 64 bits of the head register, through the pop
and the remaining count. The head loads only when the stage is empty, when
an entry arrives at a stage of one that is popped, or when a stage of two is
popped, and in each case its data follow from the registered stage count
alone: the tail entry when two are held, else the arriving entry (``A_DOUT``
with a read in flight, else the record). A read is in flight only while at
most one entry is held, so ``A_DOUT`` passes a single multiplexer whose
select is ``inflight``. The tail loads every arrival while an entry is held.
When that entry is popped in the same cycle, the head takes the arrival
too, and the tail's copy is never read. So ``hit_ready`` reaches only the
stage count, ``hit_valid`` and the head's load enable.

That enable goes to clock gates, which stand about 0.9 ns earlier in the
tree than the registers (the first trial's gate saw its clock at 1.14 ns
against a mean of 2.01 ns), while the port budget counts from the mean. The
head's 64 bits therefore sit behind eight gates of eight bits each, which
the tree places just above their flops. Cost: seven clock gates.

Extractor
~~~~~~~~~

The trial's worst extractor path is the crossing select, from ``crs_above``
through the priority encoder into ``coarse = crs_time + k* - ts_base``.
The difference ``crs_time - ts_base`` is formed beside the encoder, so that
``k*`` enters only the last addition. Cost: none. The interpolation divider
keeps its 2 + 3 + 3 restoring steps.

Stall
~~~~~

The stall keeps its definition, ``fifo_full or (cur.busy and slot_phase ==
cur.bank)``, decided from registers in the cycle it takes effect. Its
registers (``fifo_full``, ``cur_busy``, the bank bits of ``cur_channel`` and
``slot_phase``) are kept in three copies, each loaded exactly as the
original: one decides the stall of the scheduler, the window queue and the
banks, one that of the extractor, and one that of the record packer and the
output FIFO. Each copy stands beside its own consumers. The ``slot_phase``
copies run on the free clock like the original. Every copy is in the scan
chains and reset as the original, synthesis keeps them as separate
registers, and an assertion checks in every cycle of every run that the
three stalls agree, since a copy that ran a cycle late need not show at any
port (the review's late copy of the full flag showed at none in 600,000
cycles). The broadcast report traces the three nets (``stall``,
``stall_extractor``, ``stall_packer``) together. Cost: 14 flops.

The stall's own worst path in the first trial was the next state of
``fifo_full``, from the stall through the FIFO write and the count. The
flag's next value is found by comparing the registered count with 255 and
256, with the write and the read coming last (they are never both set).

Latency and rate
~~~~~~~~~~~~~~~~

No change adds a cycle. The worst latency stays 30 cycles at ``MAX_WINDOW``
36 (187.5 ns at 160 MHz, against 214 ns at 140 MHz), within the bound of 32,
and a saturated stream of 32-sample windows still needs at most 15 cycles a
window. The reference model, the case files and their arrival cycles are
therefore release 2.1's, and every run of release 2.1's list applies.

Clock plan
~~~~~~~~~~

The tree keeps release 2.0's structure: clusters of at most eight sinks,
500 um between its cells, a slew aim of 0.14 ns at the registers, gated
branches below the clock gates, and the SRAM taps. Its skew aim is 0.15 ns
at the slow corner (the trial's tree has 148 ps, or 0.33 ns by the timer
with the derates). The insertion delay is about 1.7 to 1.85 ns at the slow
corner, and the port budgets count from the mean arrival at the registers,
so a port register keeps the full budget as long as it sits near the mean.

Release 2.0's tree moved between 1,130 and 1,730 buffers. In the runs with
1,550 to 1,730, either the tree builder kept its cells within 200 um and
strung repeaters along the trunks, or placement regions around the banks cut
the leaf clusters at the region edges. Without regions, at 500 um, every run
gave 1,130 to 1,300 buffers. Release 3.0 keeps both settings, and the clock
tree stage fails if the two trees have more than 1,320 buffers (about 20 of
them on ``apb_pclk``), so a larger tree is looked at before it is routed.

The data slew limit is 15% of the period, 0.94 ns, and the clock net limit
0.5 ns at the slow corner. Sign-off's own bar of 150 ps at the registers'
clock pins at the typical corner is tighter and binds the tree.

Power
~~~~~

Release 2.1 draws 21.82 mW at the sign-off workload. Nearly all of it is
switching, which scales with the clock, so 160 MHz gives about 24.9 mW. The
new flops and cells add about 0.1 mW, and the repair of the shorter period
adds buffers (the first trial had 3.3% more cell area than release 2.0 at
the same stage) worth perhaps 0.4 mW. The estimate is 25.4 mW against the
limit of 26.70 mW. The clock tree draws about a quarter of the total (5.4 of
21.7 mW in release 2.0), which is why its size is bounded.

Layout
~~~~~~

The floorplan is release 2.0's: the open stack of banks in the middle, the
bands and columns around it, the same halos, power grid, spare-cell grid
(a 9 by 6 grid of clusters, every kind) and pins. The LEF's size and every
pin shape, supply pins included, must equal release 2.0's. Eight scan chains
of balanced length are stitched by location as in release 2.0, with the
stall copies among them.

Goals
~~~~~

The sign-off configuration of release 3.0 reads the locked limits and adds
its own goals: an aspect ratio of the core between 1.47 and 1.53 and
release 2.0's die area of 1,468,782 um2. The clock tree's bound is held by
the flow, since sign-off reports no buffer count. No multicycle path is
declared.

Release 3.1 power recovery
--------------------------

Release 3.1 is release 3.0 with less power: the same function, cycle for
cycle at every port, the same ports, modes, 6.25 ns clock, port budgets,
outline and pins, drawing at most 23.36 mW at the sign-off workload, so that
four instances at 160 MHz stay within the chip supply planned for release
1.0 at 140 MHz. Release 3.0 draws 25.61 mW (release run 10), so 2.25 mW
(8.8%) must go. The architecture's fixed points stay as they are: the stall
is decided from registers in the cycle it takes effect and reaches every
scheduler, extractor and packer register; the strobe enables every
discriminator and packer register; the threshold reaches all 32
comparators in one stage; nothing adds a pipeline stage, so rate, latency
and results keep release 3.0's counts.

Targets
~~~~~~~

=====================================  =============================================
target                                 value
=====================================  =============================================
power at the sign-off workload         at most 23.36 mW
``clk``, hold, ``apb_pclk``, shift     as release 3.0
port budgets                           as release 3.0, in ns
die and pins                           release 3.0's LEF size and every pin shape
window rate, latency                   at most 15 cycles a window, at most 32 cycles
stall, strobe, threshold               positive slack at both corners
input hold at the chip                 every input's hold margin in the integration
                                       notes' port table 0 or more at both corners
=====================================  =============================================

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown is taken from sign-off's own power analysis of release 3.0's
final layout, with the activity of the sign-off workload (release run 10's
inputs). ``make power-breakdown`` repeats sign-off's analysis in five
passes (as simulated; register data pins held still; SRAM reads only, writes
only, neither) and sorts every instance by clock level, register, unit and
SRAM. The full tables are in the run record of the power recovery; in mW:

===========================================  =========  ==========
part                                         workload   low rate
===========================================  =========  ==========
clock buffers, root and branch (278)         0.71       0.58
clock buffers, leaf (902)                    2.17       2.02
clock gates (122, and 54 spares)             0.54       0.48
clock wire                                   1.79       1.67
clock pin load                               1.63       1.48
registers, clock pins (5,720)                8.78       8.02
registers, data and outputs                  2.97       2.09
SRAMs (four banks; the FIFO's draws 0.02)    4.08       2.04
logic and repair cells                       2.93       2.17
total (leakage 0.01)                         25.61      20.55
===========================================  =========  ==========

The low rate is baseline noise on every channel with one 32-sample window
in about 200 cycles (``tests/lowrate``, written by ``model/gen_lowrate.py``
and replayed by the workload run). Most of the power does not follow the hit
rate: the clock network and the registers' clock pins draw 15.6 of the
25.6 mW at the workload and 14.3 of 20.6 mW at the low rate.

The registers' own table shows where the clock runs without need. The 512
flops of the ``DROPS`` and ``DISCARDS`` counters and the 16 of
``STROBE_ERRORS`` take every clock edge (their enable is a multiplexer in
front of the flop) and change in none of the workload's cycles: 3.64 mW at
both workloads, 14% of the total. Nearly every other register is behind a
clock gate that follows the stall, the strobe or a write, and clocks in 7
to 31% of cycles; the exceptions are small (the window queue's 16 stale
flags and the FIFO's pointers and counts, below).

Levers
~~~~~~

Ranked by their saving at the sign-off workload:

1. **The event counters behind clock gates: 3.5 to 4.0 mW, taken.** Each
   of the 33 counters gets its own gate, enabled by its clear or its event:
   ``drops_clear[c] | drop_hit[c]``, ``discards_clear[c] |
   discard_hit[c]``, ``strobe_errors_clear | strobe_error``. The counters
   then clock only on an event or a clear, which the workload has none of.
   The registers' clock pins save 3.64 mW less the new gates' own 0.11 mW
   (the 122 gates draw 0.41 mW, 3.3 uW each). The leaf clock that serves
   these 528 sinks (about 66 of the 902 leaf buffers at eight sinks each,
   with their wire and pin load: 5.6 mW over 5,896 sinks, 0.95 uW a sink)
   moves below the gates and stops, another 0.5 mW. The estimate is 4.0 mW,
   and 3.5 mW if the tree gives none of its part back; both clear the 2.25
   mW with at least 1.25 mW to spare. The next-state logic stays release
   3.0's, hold term included, so that a gate pulse in a cycle without a
   clear or an event reloads the same value: the gates save power and
   nothing else depends on them, and a wrong enable could be undone in
   metal by tying a gate open. The counters' behaviour is kept exactly: a
   read in the cycle of an increment returns the value before it, a clear
   in that cycle leaves 1, and the count stops at 0xFFFF (the interface's
   register map). The trials show it with the workload's activity
   (the run record of the power recovery), and the run that decides it is the sign-off power check on
   release 3.1's final layout with ``make power-breakdown``, where the
   counters' rows must fall to near 0. The tree's buffer count is read
   beside it: the bound of 1,320 allows about 140 buffers more than release
   3.0's 1,175, about 0.4 mW.
2. **Input hold at the chip: costs under 0.05 mW.** The flow's constraints
   ask for more hold on ``smp_data``, ``smp_valid``, ``ts_sync`` and
   ``scan_in`` (see below), which adds delay cells on up to 202 inputs. At
   the workload each bit of the sample bus toggles on about 2% of the
   cycles. Its cost is in setup, not power.
3. **Not taken: a lower-drive clock tree.** The leaf buffers and the wire
   draw 4.0 mW. Clusters are already at Liberty's fanout limit of eight, so
   fewer leaf buffers would mean longer leaf wires; smaller buffers would
   save part of their 2.2 mW own power but must still meet sign-off's 150 ps
   bar at the registers' clock pins. It is the reserve if lever 1 falls
   short, to be tried at the clock tree stage.
4. **Not taken: gates on the discriminators' window registers.**
   ``win_start`` and ``win_length`` (416 flops, 0.6 mW) change on about
   0.4% of their strobes, but their enable is the trigger, the end of
   the discriminator's compare, which is the block's critical path at 6.25
   ns. Taken into a gate 0.9 ns early in the tree, it is release 3.0's R1
   case, for at most 0.5 mW.
5. **Not taken: the window queue's stale flags and the FIFO's pointers and
   counts** (50 flops on the free clock, 0.34 mW at the workload and
   0.42 mW at the low rate). The FIFO's read depends only on registers, so
   its pointers and count could take a gate on ``write | read``; only the
   stage count, ``hit_valid`` and the head follow ``hit_ready``. Of the
   0.34 mW a gate would save about 0.15 mW, too little beside lever 1 for
   the extra gates near the stall's and the hit port's paths.
6. **Not taken: SRAM enables.** Each bank writes every sample (0.62 mW) and
   reads only for windows (0.36 mW); ``A_MEN`` is up exactly in the cycles
   of a read or a write (its duty is the sum of the two), so no access is
   unused. Each bank still draws 0.09 to 0.10 mW on clock edges with
   ``A_MEN`` low (0.39 mW with the FIFO's). Gating a bank's clock would
   need ``A_MEN`` before the bank's early tap, itself 0.35 to 0.65 ns ahead
   of the registers, on the SRAM-input class that needed the ring probe
   register to close at 6.25 ns.
7. **Not taken: operand isolation and downsizing.** All logic and repair
   cells draw 2.9 mW, the discriminators and the extractor 0.9 mW each; an
   isolation that halved the extractor's would add cells to the strobe and
   stall fan-out for 0.4 mW. Downsizing after closure is left to the
   repair's own power recovery.
8. **Reserve: the sample packer's assembly register.** Its 576 flops draw
   1.03 mW and take every strobe; written slot by slot, each behind a gate
   on the strobe and the slot index, it would save about 0.7 mW. It is
   not needed beside lever 1 and is kept for a miss.

The sum of the levers taken is 3.5 to 4.0 mW against the 2.25 mW needed.
At the low rate the same change takes the block from 20.55 to about
16.6 mW.

Enable timing
~~~~~~~~~~~~~

A gate's clock pin stands about 0.9 ns ahead of its registers (the gate and
its branch), and its latch closes at the gate's rising edge. The new
enables come from registers in the same clock domain and from the request
decode:

- ``drop_hit[c]``: ``drop`` and ``drop_channel`` are registers of the window
  queue; a 4-bit compare and an AND, about 0.45 ns clock-to-output and
  0.5 ns of logic at the slow corner.
- ``discard_hit[c]``: ``discard`` and ``discard_channel`` of the scheduler,
  the same.
- ``strobe_error``: a register of the capture unit, direct.
- the clears: ``req_sync`` and ``ack`` (registers) and the request's
  address and direction, which are bounded as crossings at two core
  periods and are the same inputs that the threshold and configuration
  gates already take.

Budget: 6.25 ns less 0.21 ns uncertainty, 0.9 ns of early gate clock and
0.1 ns of latch setup leaves about 5 ns against about 1 ns of path, so each
enable keeps about 4 ns. None of them depends on ``hit_ready``, the stall,
the strobe or the trigger.

Verification of the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

- An assertion beside each counter (``drop_gate_covers``,
  ``discard_gate_covers``, ``strobe_error_gate_covers``) checks in every
  cycle of every simulation that the gate is open whenever the counter's
  next value differs from it.
- A unit bench of the register file (``make counters-3.1``) checks all 33
  counters against a reference written from the interface, with reads and
  clears at every offset from -3 to +3 cycles around increments,
  back-to-back increments, saturation, a core reset in mid-count, an event
  at the first edge after the reset and a clear at the third, the first
  that a request raised in reset can reach through the synchronizer.
  Planted faults in the gate enables (no clear term, no event term, the
  enable a cycle late, a neighbour's event, a gate that shuts one cycle
  early) must each fail it. CI runs it.
- A lockstep bench (``make lockstep-3.1``) runs release 3.1 beside release
  3.0 with the same random stimulus, with drops, discards, strobe errors
  and counter reads and clears, reads every counter at the end, and finds
  no port difference.
- Equivalence checking compares the placed netlist with release 3.1's RTL,
  and release 3.1's RTL with release 3.0's.

Input hold at the chip
~~~~~~~~~~~~~~~~~~~~~~

The integration notes' port table times each input against the shortest
clock insertion of the block's models. In release 3.0 that left
``smp_data`` and ``smp_valid`` 0.17 and 0.05 ns short at the slow and fast
corners, and ``scan_in`` 0.27 and 0.09 ns; ``ts_sync`` kept 0.15 and
0.09 ns and ``hit_ready`` 0.20 and 0.10 ns.

The flow's own constraints for release 3.1 give these inputs a minimum
input delay below the budget's 0 (the flow alone; the sign-off modes and
the hand-off SDC keep the budgets), so that the hold repair puts delay
behind them. The flow repairs both corners from one constraint, and the
fast corner decides: release 3.0's spread between the mean and the
shortest insertion is about 0.3 ns there (0.8 ns at the slow corner), and
a delay cell's delay at the slow corner is about 2.2 times its delay at the
fast one. The minimums are therefore:

- ``smp_data``: -0.30 ns, about 0.19 ns of delay at the fast corner and
  0.44 ns at the slow one, for margins of about +0.14 and +0.24 ns;
- ``smp_valid``: -0.20 ns, since it is only about 0.06 ns short and its
  setup path ends at the sample strobe's clock gate (``u_cg_sample``), 0.9
  ns early in the tree, with about 1.0 ns of slack in release 3.0;
- ``ts_sync``: -0.20 ns, to keep its 0.09 ns as the new tree moves;
- ``scan_in``: -0.35 ns.

The setup cost is about 0.45 ns on ``smp_data`` (1.11 ns of margin), and
at most 0.25 ns on ``smp_valid``, whose path into ``u_cg_sample`` is read
by class in every trial. ``hit_ready`` is not padded: its setup margin of
0.63 ns feeds the output stage's gates (release 3.0's R1). If its hold
margin falls below 0 on release 3.1's tree, the integration notes state the
delay that the chip adds. ``make r31-port-timing`` fails on any input hold
margin below 0 at either corner; on release 3.0's views it fails, with the
four margins above.

Layout
~~~~~~

Release 3.0's floorplan, grid, spare grid, pins, tree settings and bound
of 1,320 clock buffers. The LEF must equal release 3.0's in size and every
pin shape. The chains are stitched afresh, and the counters now hold in
capture unless their gate opens, so release 3.0's test patterns do not
apply: the integration notes say that they are generated again from release
3.1's scan netlist, which is a new view with the spare list.

The crossing bound on the request's address and direction (12.5 ns from
the bridge's registers, without clock latency) also reaches the new gates,
whose latches close about 0.9 ns before the registers' edge. The bound
counts to the capture clock's ideal edge, so that lead is not in it; the
paths are a few nanoseconds long, and the threshold and configuration
gates of releases 1.0 to 3.0 take the same inputs.

Goals
~~~~~

The sign-off configuration of release 3.1 reads the locked limits (power at
most 23.36 mW) and adds release 3.0's goals: an aspect ratio of the core
between 1.47 and 1.53 and the die area of 1,468,782 um2. No multicycle path
is declared.

Release 4.0 output FIFO
-----------------------

Release 4.0 is release 3.1 with a deeper output FIFO. Release 3.1 holds 258
records while ``hit_ready`` is low (256 in its 256x64 SRAM and two in the
output stage); at the maximum hit rate, one window in 14.45 cycles, that
covers a pause of the serializer of about 3,700 cycles (23 us at 160 MHz).
Release 4.0 stores its records in one ``RM_IHPSG13_1P_1024x64_c2_bm_bist``
and covers about 90 us. Everything else stays: function, ports, modes, the
6.25 ns clock, port budgets, outline, pins and the power limit. While
``hit_ready`` stays 1, records bypass the SRAM exactly as in release 3.1, so
the port behaves cycle for cycle as release 3.1's. The register map changes
in ``IDENT`` and ``STATUS`` only, so that software can tell the releases
apart.

Targets
~~~~~~~

=====================================  =============================================
target                                 value
=====================================  =============================================
records held                           at least 1,024 taken from the extractor while
                                       ``hit_ready`` is low at the maximum hit rate,
                                       before the first window is dropped or
                                       discarded, all of them leaving the port
                                       intact and in order
power at the sign-off workload         at most 23.36 mW
``clk``, hold, ``apb_pclk``, shift     as release 3.1
port budgets                           as release 3.1, in ns; every input's hold
                                       margin in the integration notes' port table
                                       0 or more at both corners
die and pins                           release 3.1's LEF size and every pin shape
window rate, latency                   at most 15 cycles a window, at most 32 cycles
stall, strobe, threshold               positive slack at both corners; the stall
                                       decided from registers, ``fifo_full`` among
                                       them, in the cycle it takes effect
cells                                  at most 62,000
=====================================  =============================================

The memory
~~~~~~~~~~

The 1024x64 macro is 784.48 x 336.46 um (the 256x64: 784.48 x 118.78 um),
with all signal pins on its bottom edge and its supplies upright on Metal4,
as the other macros. Its input setup and hold in the kit's Liberty equal the
256x64's (``A_MEN`` 0.97 ns setup and ``A_ADDR`` 1.38 ns hold at the slow
corner). Its read access, ``A_CLK`` to ``A_DOUT``, is 7.16 to 7.58 ns at the
slow corner over the Liberty's slew and load range and 2.64 to 2.80 ns at
the fast corner (the 256x64: 5.04 to 5.46 and 1.85 to 2.01 ns). With
derates the slow access exceeds the 6.25 ns period by up to 1.7 ns, so a
read takes two cycles: the read is issued at one edge and its data are
captured at the second edge after it.

The FIFO relies on three facts that the kit states and on nothing else:

- a read's data are on ``A_DOUT`` within the Liberty's access time after the
  edge that takes the read;
- at an edge with ``A_MEN`` low the macro does nothing (the datasheet's
  operation table: no operation), and ``A_DOUT`` keeps its value (the kit's
  model loads its output register only on a read or a write-through);
- ``A_DOUT`` changes no earlier than the fast corner's access time after an
  edge that takes an operation.

So no operation reaches the macro at the edge between a read and its
capture: ``A_MEN`` is low there. The first edge that may take another read
or a write is the capture edge itself, and that operation's ``A_DOUT``
changes at least 2.5 ns (2.64 ns less the 5% derate) after it, which the
ordinary hold check covers. The FIFO does not rely on what a plain write
does to ``A_DOUT``: the kit's model leaves it alone, but the Liberty gives
one unconditional arc from ``A_CLK`` and does not say, and no write is ever
issued between a read and its capture. The Liberty gives no minimum period;
the only operations on consecutive edges are a write followed by a read,
which the datasheet's timing diagram itself shows (a write, then a read at
the next edge, its data after the access time). The FIFO never issues two
writes on consecutive edges and never any operation at the edge after a
read; assertions check both. ``A_DLY`` is tied to 1 and the BIST port is
idle, as for the other macros.

FIFO and output stage
~~~~~~~~~~~~~~~~~~~~~

State: write and read pointers of 10 bits; ``count``, 11 bits, the records
in the FIFO (0 to 1,024), counting one that waits for the port;
``rd1`` (a read issued in the previous cycle) and ``rd2`` (a read issued two
cycles back, whose data are captured at the end of this cycle); ``held``, a
record that waits one cycle for the port; ``fifo_full`` and its two copies;
``stage``, the output stage entries (0 to 2). Each cycle::

    pop      = hit_valid and hit_ready
    record   = pack stage holds a record and no stall
    bypass   = record and count == 0 and not rd1 and not rd2 and stage < 2
    accept   = record and not bypass
    write    = held or (accept and not rd1)
    read     = not write and not rd1 and count > 0 and stage + rd2 < 2
    count    = count + accept - read
    fifo_full = (count == 1024)
    stage    = stage - pop + rd2 + bypass
    held     = accept and rd1
    rd2      = rd1;  rd1 = read

The SRAM port takes at most one operation a cycle: a write (of the waiting
record, else of the arriving one) before a read. A record that arrives
while a read is in flight (``rd1``) waits one cycle and is written in the
next cycle, which is never blocked, since two reads are never issued in
consecutive cycles. The extractor is not stopped for it. The record waits
in the pack stage's own register: ``pack_data`` loads only a new record,
and records leave the pack stage at least three cycles apart (the divider
holds one record in its three stages), so the register still holds the
waiting record when it is written, and ``held`` is clear again before the
next record comes. Assertions check that ``pack_data`` is unchanged in the
cycle a waiting record is written and that no record arrives while one
waits. ``count`` includes the waiting record, so
``fifo_full`` stops the extractor exactly when 1,024 records are held, and a
read needs ``count > 0`` only when the buffer is empty, since a held record
is always written first.

``accept`` and ``read`` are never both set, as in release 3.1, so the full
flag's next value is ``(count == 1023 and accept) or (count == 1024 and not
read)``: two comparisons of the registered count with constants, with the
stall's path through ``record`` and ``accept`` coming last.

Entries join the output stage in order: the data captured from ``A_DOUT``
(when ``rd2``) or the bypassed record, behind the entries left after the
pop. ``rd2`` and ``bypass`` exclude each other. The bypass needs an empty
FIFO, no read in flight at either stage and no waiting record, so a
record never overtakes one in the SRAM or on ``A_DOUT``. With ``hit_ready``
held 1 the FIFO stays empty, no read is ever issued, and every record
bypasses in the cycle it would in release 3.1.

Capture. The head (``hit_data``) and tail registers take ``A_DOUT`` only
when ``rd2``, through the single multiplexer of release 3.0, whose select is
now ``rd2``. The read-ahead counts the registered stage and the read that
arrives in this cycle, so a read issued now has room when its data arrive
two cycles later: no bypass can enter in between, since ``rd1`` and ``rd2``
block it.

Drain rate. With ``hit_ready`` held 1 and a backlog, a read is issued every
second cycle, and while no record arrives one record leaves the port every
two cycles (read in cycle c, captured at the end of c + 2, popped in c + 3,
next read in c + 2). Each record that arrives meanwhile takes the port for
one cycle and delays the next read by one cycle, so with r records arriving
per cycle the port delivers (1 - r) / 2 records per cycle and the backlog
falls by (1 - 3r) / 2 per cycle. With 32-sample windows at the maximum rate
(r = 1 / 14.45) a full FIFO drains in about 2,600 cycles (16 us). Short
windows can arrive faster: at ``window_length`` 4 with every channel busy a
record can come every four cycles, and a full FIFO then drains in about
8,200 cycles; from one record in three cycles on, the backlog no longer
falls while the hits go on. Release 3.1, with its one-cycle read, drains at
two records in three cycles while no record arrives, and a write takes a
read's cycle there too. The output stage keeps two entries, which is enough for the
two-cycle schedule: a stage of one that is popped every cycle never blocks
a read.

Reset. The core reset clears the FIFO's control registers (pointers,
``count``, ``rd1``, ``rd2``, ``held``, ``stage``, ``fifo_full`` and its
copies, ``hit_valid``); the head and tail data registers keep no reset, as
in release 3.1. A read in flight at a reset is forgotten: its data reach
``A_DOUT`` but no register takes them, and ``count`` is 0 until the next
record is written.

Register map
~~~~~~~~~~~~

``STATUS`` of release 3.1 has the FIFO's records in [24:16] (nine bits, at
most 256) and the output stage's in [27:26]; 1,024 needs eleven bits and
would reach bit 26. Release 4.0's ``STATUS`` is:

=======  ==================================================================
bits     field
=======  ==================================================================
[4:0]    window queue entries (as before)
[26:16]  FIFO records, 0 to 1,024, counting a record that waits for the port
[29:28]  output stage records, 0 to 2
=======  ==================================================================

All other bits read 0. A record being read counts in neither field for the
two cycles from its read to its capture. ``IDENT`` reads ``0x4C465802`` in release 4.0 and
``0x4C465801`` in releases 1.0 to 3.1; the low byte numbers the register
map, so software reads ``IDENT`` before it decodes ``STATUS``. No other
register changes.

Records held and the stall
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stall keeps release 3.1's definition and its three copies: ``fifo_full
or (cur.busy and slot_phase == cur.bank)``, from registers. With
``hit_ready`` low at the maximum hit rate the FIFO takes 1,024 records and
the output stage two, so 1,026 records are taken from the extractor before
it stops (the pack stage is empty when the full flag rises, since records
come at least three cycles apart). Windows then
wait in the window queue and the banks until the first is dropped at a full
queue or discarded as stale. When ``hit_ready`` returns, every record held
leaves the port in order, followed by those of the waiting windows. The
bench measures the figure at the port as the number of records, in order
and intact, before the first gap in the sequence of windows that its
stimulus triggers; it prints ``FIGURE held_records N``. Release 3.1 gives
about 258 plus what the queue and the extractor hold.

Floorplan
~~~~~~~~~

The core stays 1,457.28 x 971.46 um in the die of 1,477.44 x 994.14 um, with
release 3.1's pins: APB on the west edge at 755 to 963 um, ``clk`` and
``rst_n`` at 426 and 430 um, the scan pins and ``ts_sync`` at 21 to 101 um,
the sample bus along the south edge, the hit port on the north edge from
357 to 1,121 um, and no pin on the east edge. Macros take 547,346 um2 (four
banks of 70,851 um2 and the FIFO's 263,946 um2) against release 3.1's
376,580 um2. Release 3.1's final layout holds 676,758 um2 of cells at 69.7%
of the rows outside its macros and halos; outside release 4.0's about
810,000 um2 remain, so the same cells stand at about 83.5%.

The 3.1 arrangement cannot take the new macro: the open stack of banks
needs 617 um of height and the FIFO 336 um under a 40 um output band, 993 um
in a core of 971 um. Two other arrangements were argued and set aside:

- The banks in two columns against the west and east edges under a FIFO at
  the north centre repeats release 2.0's ``columns`` trial, which overflowed
  with 264 um between the columns and more height than is left here.
- The stack against the west edge with the FIFO unrotated in the north-east
  corner leaves one corridor of 56 um between the two as the only way from
  the logic south of the FIFO to the north band and the output band: every
  layer up to Metal4 is blocked over both macros and Metal5 runs east-west.
  About 500 nets would need that corridor (bank 3's port, the register
  file's outputs, the FIFO's data both ways), against about 200 tracks.

Plan: ``east_fifo``.

- The FIFO stands against the east edge, which has no pins, rotated by 270
  degrees (R270, DEF ``E``) so that its pin edge, the bottom edge in the
  macro's own frame, faces west into the logic: x 1,120.80 um, y 173.88 um
  from the core's corner, 336.46 um wide and 784.48 um high, its top 13 um
  under the core's top. Its clock pin ``A_CLK`` is then on the west face,
  398 um above the macro's bottom.
- The banks keep release 3.1's open stack and rows (bank rows at 109.62 to
  604.80 um, one 86.68 um channel between banks 1 and 2), moved from the
  middle to the west edge. The channel's west mouth then faces ``clk`` and
  ``rst_n``, and the APB pins and the scan pins stay north and south of the
  stack.
- The logic fills one full-height column of 494 um between the stack's halo
  (606.48 um) and the FIFO's (1,115.80 um), the band of 606 x 238 um north of
  the stack beside the APB pins, the south band under the stack, the bank
  channel, and the strip of 346 x 164 um under the FIFO. The column carries
  every south-north net, the bank ports open into it from the west and the
  FIFO's pins from the east, and the output stage sits at its top under the
  hit pins, with ``hit_ready`` at its north-east corner.
- Regions for cells (um2): the column 480,000, north-west band 144,000, south
  band 63,000, channel 52,000, under the FIFO 57,000: about 796,000.
- Where the stall's copies stand: ``fifo_full`` (scheduler, queue and banks)
  by the channel's east mouth, ``fifo_full_extractor`` with the extractor in
  the column, ``fifo_full_packer`` with the pack stage beside the FIFO's pin
  edge. Placement puts them by timing; the broadcast report gives their
  places and loads.
- Placement density rises from 0.70 to 0.80 of the free rows.
- Power grid. The banks keep the macro grid of release 3.1: Metal5 straps
  at 20 um cross their Metal4 supply pins. Rotated, the FIFO's Metal4 supply
  pins (132 of VDD and VDDARRAY, 68 of VSS, 2.81 um wide, 5.6 um apart) run
  east-west, parallel to Metal5, so the FIFO gets a macro grid of its own
  that joins its Metal4 pins straight to the core's TopMetal1 straps (50 um
  pitch, north-south) with via stacks where they cross: about seven straps
  over its width, each crossing every pin of its net.

If ``east_fifo`` misses, the trials go on with the same FIFO and the stack in
the middle of the space west of it, so that logic stands on both sides of
the stack as in release 3.1, and then with the unrotated FIFO in the
north-east corner and its pins up to the output band. Each trial is
recorded with its figures and what decided the next step.

As built, release 4.0 uses the second arrangement, ``east_fifo_mid``: the
FIFO as above and the bank stack in the middle of the space west of it,
with a logic column of about 250 um on each side. ``east_fifo`` overflowed
33 gcell edges at global route beside the stack and at the channel's one
open mouth, a 40 um strip west of the stack did not relieve the channel,
and the middle stack routed with no edge over its real capacity and met
timing (the run record *Release 4.0 floorplan trials*). With the FIFO's
pins facing the logic column, about a quarter more nets leave the bank
channel than release 3.1's 86 um channel carries at its mouths, so the
channel is 104 um (105.58 um between the keep-outs) and the bank rows are
98.28 to 612.36 um; the west pins keep release 3.1's places (the run
record *Release 4.0 relayout*). The standard cells of the final layout fill
83.4% of the free rows.

Timing budgets
~~~~~~~~~~~~~~

- Read capture (exception). The FIFO's clock pin takes an early tap, up to
  0.65 ns (at least 0.35 ns) ahead of the registers' mean arrival. From it
  ``A_DOUT`` comes at most 7.96 ns later with the 5% derate, so at most
  7.61 ns after the registers' clock; the capture at the second edge
  requires it by 12.50 less 0.21 ns of uncertainty and about 0.1 ns of
  setup, which leaves about 4.6 ns for the wire to the output stage and the
  multiplexer. Hold is checked at the launch edge, as for a single-cycle
  path: the next operation's data change at least 2.5 ns after the SRAM's
  clock, so at least 1.85 ns after the capture edge.
- Exception. ``set_multicycle_path -setup 2`` and ``-hold 1`` from the FIFO
  macro to the 128 head and tail registers, nothing else; the data reach
  them only through ``A_DOUT``. It holds because the registers take
  ``A_DOUT`` only when ``rd2`` is set, ``rd2`` only two cycles after a read
  (``rd1`` in between), and ``A_MEN`` is low in the cycle after every read.
  Assertions check these in every cycle of every run
  (``read_capture_second_edge``, ``read_in_flight``,
  ``port_idle_after_read``), and a planted fault of each kind must fail
  them. The hand-off SDC of the functional mode carries the exception, so
  that a flat timing run at the chip reads the same paths.
- Write path. ``A_DIN`` straight from ``pack_data``; ``A_ADDR`` selected by
  ``write``. ``A_MEN``, ``A_WEN`` and ``A_REN`` come from the stall through
  ``record``, ``bypass``, ``write`` and ``read``, about ten levels, and also
  from ``stage`` and ``rd2`` through ``read``. They must be there 0.97 ns of
  setup and up to 0.65 ns of lead before the edge, about 4.4 ns after the
  registers' clock: about 1.5 ns of logic leave about 2.9 ns for wire. The
  FIFO's control pins sit at the middle of its 784 um pin edge, so the
  stage count and the pack stage may stand up to about 500 um from them.
  The inputs' hold (up to 1.38 ns at the slow corner) takes hold buffers,
  as release 3.1's SRAM inputs do.
- Full flag into the stall. As release 3.1: compares of the registered
  count with 1,023 and 1,024, and ``accept`` and ``read`` last. The flag's
  three copies go to the stack's channel, the extractor and the pack stage,
  all in the column, within about 500 um of the FIFO's control.
- Bypass and ``hit_ready`` into the output stage. ``hit_ready`` reaches only
  the stage count, ``hit_valid`` and the head's load enable, whose eight
  clock gates stand above their flops, as in release 3.0; it enters at the
  column's north-east corner beside them. The bypass decision (from the
  stall, ``count``, ``rd1``, ``rd2`` and ``stage``) also reaches those
  enables, and ``pack_data`` reaches the head and tail registers, over up to
  about 700 um from the pack stage. This is release 3.1's worst class (the
  enable of the first head gate, +0.123 ns, from ``hit_ready``); the worst
  paths by class of the trials and the final layout are read against
  release 3.1's.

No change adds a cycle to the bypass, so the latency stays at most 30 cycles
and the window rate at 14.45 cycles.

Assertions carried over and corrected
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``strobe_spacing`` checked in the sample packer that an accepted strobe
  has no other within the three cycles before it, with ``$past`` of the
  strobe. With ``scan_mode`` at 1 the core reset comes straight from the
  pin, so a pulse that meets no ``clk`` edge, or only one in the cycle after
  a strobe, clears the capture unit while the assertion's history still
  holds the strobe from before the reset, and the first strobe after the
  reset, accepted correctly, made it fire. Release 4.0 moves the assertion
  into the capture unit and exempts the first strobe after a reset: that
  strobe is the only one that can find ``sample_index`` at 0 and
  ``slot_phase`` at 4, both reset values, with another strobe less than four
  cycles back, so every other strobe stays checked, one accepted early by a
  loosened ``slot_phase`` comparison among them. No register is added.
- ``record_held`` in the record packer checks that a record held in the
  pack stage under a stall is offered unchanged at the next edge. A core
  reset pulse between those two edges clears the record, and the
  consequent, sampled after the pulse, failed. In release 4.0 and in
  release 3.1's sources a simulation-only flag, set while ``rst_n`` is low
  and cleared at every ``clk`` edge, excuses the consequent after such a
  pulse. Release 3.1's ``strobe_spacing`` in the sample packer keeps its
  own record of the last three strobes, which the core reset clears, in
  place of ``$past``. Neither change reaches a netlist.
- The reset table above says which resets clear the acknowledge
  synchronizer; an assertion bound into the bridge checks it.

Model
~~~~~

The reference model takes the FIFO depth, the read latency in cycles, the
``IDENT`` value and the ``STATUS`` layout as parameters of the release:
1,024, 2, ``0x4C465802`` and the layout above for release 4.0; 256, 1,
``0x4C465801`` and release 3.1's layout for the earlier releases. With a
read latency of 1 no record ever waits and the pseudo-code above
reduces to release 3.1's. The model then matches release 4.0 bit for bit
and still generates release 3.1's cases unchanged.

Power
~~~~~

At the sign-off workload ``hit_ready`` stays 1, the FIFO is bypassed and
the macro is never enabled. It then draws its leakage (0.8 uW typical) and
no clock power (the Liberty's internal power at ``A_CLK`` is 0 with
``A_MEN``, ``A_WEN`` and ``A_REN`` low); its ``A_DIN`` pins see the pack
stage's data as release 3.1's did. The new registers (``held``, ``rd2``,
two count bits and four pointer bits) add about 0.02 mW. The floorplan changes the tree and the wires; release 3.1's
21.03 mW with up to 0.5 mW for that gives about 21.0 to 21.6 mW, within
23.36 mW. Under back-pressure each record is written and read once: at the
maximum rate that is 22 million accesses a second at the datasheet's 118 pJ
typical, about 2.6 mW while the backlog lasts (release 3.1's 256x64: 73 pJ,
1.6 mW). A back-pressure workload that fills and drains the FIFO is run
through the power check beside the sign-off and low-rate workloads, and the
integration notes give all three.

Verification
~~~~~~~~~~~~

- The held-records run. The sign-off bench (the project's fixed testbench)
  replays a case from the model: the maximum hit rate with ``hit_ready`` low
  until windows are lost, then high until all is drained, with ``STATUS``
  and ``IDENT`` read at empty, partly full and full. The bench checks every
  record and register read against the model, and a monitor bound into it,
  which sees only its ports, finds the first gap in the sequence of windows
  at the port and prints ``FIGURE held_records N``. On release 3.1's RTL,
  with release 3.1's expectations of the same stimulus, it gives less than
  1,024.
- A unit bench of the FIFO with a scoreboard: a pause and drain at the
  maximum rate and with records three cycles apart, the pointers' wrap past
  1,024, a full FIFO that drains in the cycle a record arrives, a waiting
  record at a count of 1,023, a record arriving in each cycle position
  relative to a read, ``hit_ready`` toggling every cycle, a core reset with
  a read in flight, and a random run. The kit's SRAM model gives read data
  at the read's own edge and never shows X, so an early capture would still
  look right: the unit bench also runs with a model of the macro that holds
  ``A_DOUT`` at X from the read's edge to the next edge and after any
  operation in that cycle, so that both faults corrupt records.
- The exception assertions, each failed once by a planted fault: a capture
  one cycle early, and a write let in between a read and its capture.
- A short-window drain case (``window_length`` 4) checks the drain rule.
- A lockstep bench runs release 4.0 beside release 3.1: with ``hit_ready``
  held 1 no port differs in any cycle, but for APB reads of ``IDENT`` and
  ``STATUS``, which are compared field by field; under back-pressure the
  records are the same and in the same order up to release 3.1's first
  loss, and the counters are the model's.
- Release 4.0 changes the arrival cycles of every case whose records pass
  through the SRAM, the value of ``IDENT`` and the layout of ``STATUS``. The
  fixed testbench therefore runs release 4.0 with the model's release 4.0
  expectations of every case and with release 4.0's register values in its
  register package (a new file beside the fixed one, which it replaces in
  release 4.0's list). Its one check that expects release 3.1's FIFO depth
  outright (``STATUS`` of ``0x09000010`` under back-pressure, in the
  register test) cannot pass on release 4.0; the sign-off list of release
  4.0 drops that run, and the twelve runs of release 3.1's list still run
  on release 4.0 as written, under a configuration of their own, where the
  ones that fail are listed as pending with their reasons.

Goals
~~~~~

The sign-off configuration of release 4.0 reads the locked limits (records
held at least 1,024, power at most 23.36 mW) and adds release 3.1's goals:
an aspect ratio of the core between 1.47 and 1.53 and the die area of
1,468,782 um2. One multicycle path is declared, as above.
