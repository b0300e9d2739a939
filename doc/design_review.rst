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
     - runs ``config`` (``ts_sync`` alone and with a strobe) and ``sync``
       (syncs while windows wait)
   * - A4
     - A window held in the queue for 2^20 - 259 samples (about 30 ms) aliases
       in the 20-bit age check and would be read as fresh.
     - high
     - First taken as a stated limit of the block, then fixed as S3 below.
     - ``make bench-stale``

Second review of the plan
-------------------------

A second review worked five more cases through the plan. Each held for the
plan as written. The table gives what the design does and the check that now
shows it, run on the design before and after the changes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan leaves ``ts_sync`` open. If it cleared the count that ring
       addresses, word phase and the age check use, a window of samples
       1,000 to 1,039 still queued at a sync at sample 1,045 would read as
       about 2^20 samples old and be discarded, and word assembly would
       break in every bank.
     - high
     - Already handled by A3: ``ts_sync`` loads only ``ts_base``. The
       sample index, the ring and the age check never see it.
     - run ``sync``: syncs while windows wait in the queue, ``nxt`` and
       ``cur`` under back-pressure, every record and counter against the
       model (passed before and after)
   * - S2
     - An APB reset falls after the bridge raised a request to write a
       threshold. If it cleared the request's address and data, the core
       could still take the request from its synchronizer and write zeros
       or mixed bits to another register.
     - high
     - Already handled: the request's address, data and direction sit in
       registers without reset, loaded only while request and acknowledge
       are both low. A write cut by an APB reset takes effect whole or not
       at all.
     - run ``apb_reset``: the reset's fall swept over a write's whole life,
       short and long pulses (passed before and after)
   * - S3
     - A window waits under a stalled output for 2^20 + 100 samples. The
       20-bit age of its words reads 100, so every read passes and the
       record is built from samples 30 ms newer, with nothing counted.
     - high
     - Fixed (replaces the known limit of A4): every holder of a window has
       a sticky stale bit, set when its word turns 259 samples old and kept
       on the free clock through stalls. The age check no longer wraps.
     - ``make bench-stale`` (4.2 million cycles, outside the sign-off
       bench): failed before with 17 records built from the hold and 0
       discards, passes after with 18 discards
   * - S4
     - ``rst_n`` falls just before an ``apb_pclk`` edge while an access
       waits. The core-in-reset flag was cleared without a clock and drove
       ``apb_pslverr`` and ``apb_prdata`` through logic, so they could
       change inside the master's setup window and bridge flops could
       disagree.
     - high
     - Fixed: the flag passes two more ``apb_pclk`` flops, every APB output
       is a plain register, and the completion decides the error from the
       synchronized flag and the core's acknowledge.
     - run ``apb_core_reset``: a monitor of APB output changes off the
       ``apb_pclk`` edge, and a sweep of the reset's fall over a read and a
       write (failed before with 133 changes off the edge, passes after);
       ``make bench-jitter`` for synchronizers that resolve late
   * - S5
     - In scan capture every clock gate was held open by ``scan_mode``, so
       no pattern observed a gate's enable. A stuck strobe branch to one
       discriminator would pass test and leave the channel dead.
     - high
     - Fixed: the gates' test pin follows ``scan_en``, open in shift and
       following the enable in capture. ``scan_mode`` stays on the reset
       synchronizers.
     - ``make scan-capture-check`` on the final netlist: failed before with
       1,509 flops clocked behind closed gates, passes after with 4,556
       flops behind 106 closed gates held

Review of the release 1.1 reset change
--------------------------------------

Release 1.1 changes the reset handshake between the APB bridge and the core
so that resets of any length behave the same at either level of
``scan_mode``. The change was reviewed from the requirements, the
specification and the interface alone, by working pulses between two edges
of either clock, ``scan_mode`` changes while a reset is held and resets in
each phase of an access through the documents, at the nominal clocks and far
from them. The review found three faults in the change as first proposed
and eight gaps in the documents. Every row is covered by the run
``scan_short_reset``, which is in the sign-off list of release 1.1 and fails
on release 1.0, unless the row names another check.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - With ``scan_mode`` at 1, a core reset pulse that holds no ``clk`` edge
       while a request waits: the documents did not say that the core's
       request synchronizer is reset, and a core that kept it would perform
       the request after the reset, with the acknowledge now reset to 0.
     - high
     - No RTL change: the synchronizer is cleared by the core's reset, the
       same bypassed reset that clears the acknowledge. The specification's
       reset table and the interface now say so.
     - 231 trials with ``rst_n`` falling during an access, pulses of 0.45 to
       152 ns, each register read back after the core is out of reset
   * - E2
     - An APB reset cuts a request that the core has already taken. With
       ``scan_mode`` at 1 and ``clk`` slower than about 71 MHz, or with
       ``scan_mode`` at 0 and ``apb_pclk`` faster than ``clk``, the bridge
       samples the acknowledge low before the core raises it for the cut
       request, and the next access completes with the cut access's answer.
     - high
     - Releases 1.1 and 2.0 state a condition on ``apb_presetn`` in the
       interface and leave the RTL as it is. Fixed in release 2.1: only the
       core's reset clears the request, which holds until the bridge sees the
       acknowledge, and no access is taken while it is up (review of the
       release 2.1 reset fix below).
     - Run ``apb_reset_taken`` of release 2.1's sign-off list: APB resets in
       every phase of a taken read and write, with ``scan_mode`` at 1 and
       ``clk`` at 21 ns and with ``scan_mode`` at 0 and ``apb_pclk`` faster
       than ``clk``. It fails on release 2.0's netlist (fault
       ``release_2.0_netlist``) and passes on release 2.1's
   * - E3
     - Two core pulses close together with ``scan_mode`` at 1: the second
       clears ``flag_seen``, which the first pulse's low flag, still in the
       synchronizer, sets again at once. The request path opens before the
       second reset is seen, a write reaches a core that has left the second
       reset, and the access ends with ``apb_pslverr`` although the write took
       effect.
     - high
     - Fixed in the RTL: ``flag_seen`` counts a low flag only while the
       synchronized flag copy (``rst_n_sync``) is released, which is what
       ``scan_mode`` 0 already gave.
     - 102 trials with two pulses; fault ``flag_seen_any_low`` of the ECO's
       sign-off configuration (the change reverted) fails them
   * - E4
     - A core reset after the core performed a read but before the bridge
       takes the answer: the documents did not say whether the read data and
       error flag are reset.
     - medium
     - No RTL change: they have no reset. The interface and the
       specification's reset table now say so.
     - trials with ``rst_n`` falling after service, whose normal
       completions must return the old value
   * - E5
     - The reach of ``apb_presetn`` inside the bridge was not stated, and
       some readings hang every later access or refuse the first one.
     - medium
     - The specification gives a table of the flops of the handshake and the
       reset that clears each.
     - 94 trials with an APB reset, and 28 with an APB reset followed by a
       short core reset
   * - E6
     - The interface said the request path reopens when no access is left
       waiting, the specification when no request is up. Under the first
       reading back-to-back accesses would never reopen it.
     - medium
     - Both now say: once the reset has been seen with no request up.
     - trials with accesses posted during and after a reset
   * - E7
     - The row for an access that starts within five ``apb_pclk`` cycles
       after ``rst_n`` rises did not say whether its ``apb_pslverr`` means no
       effect.
     - medium
     - The row now says read data 0 and no effect, which E3's fix makes
       true.
     - 108 trials with the access starting 0.15 to 138 ns after the release;
       every ``apb_pslverr`` is checked for no effect
   * - E8
     - An access phase that the master holds across an APB reset, or across
       a ``scan_mode`` change that asserts the bridge's reset again: the
       outcome was not stated.
     - medium
     - No RTL change: the bridge takes any access phase found while idle as
       a new access. The interface says so.
     - 16 trials of ``scan_mode`` changes around held resets and releases
   * - E9
     - "However short the pulse" ignored the flops' minimum reset pulse
       width; a runt could clear ``forward`` but not the flag.
     - medium
     - The interface gives a minimum of 1 ns at the pin.
     - not simulated: the simulation has no pulse width; the flops' limit is
       from the kit's slow-corner Liberty
   * - E10
     - With ``scan_mode`` at 1 the release of a reset reaches the flops
       without a synchronizer, so its edge against the clock was undefined.
     - medium
     - The interface requires the release to clear the recovery and removal
       window, as in a scan test.
     - sign-off times recovery and removal in functional mode; with
       ``scan_mode`` at 1 the condition is the tester's
   * - E11
     - The specification still described the release 1.0 flag, which took
       priority over the acknowledge at once.
     - low
     - Reworded: the flag takes priority from the edge at which it arrives
       through its synchronizer.
     - trials with ``rst_n`` falling after service

Review of the release 2.0 outline
---------------------------------

Release 2.0 lays the release 1.1 RTL out again in a die of 85% of release
1.0's, with the banks stacked in the middle, spare cells and a block slew
limit. The specification's section *Release 2.0 outline* was reviewed from
the requirements and the specification alone, with the three floorplan
trials at global route and a first routed layout of the chosen floorplan at
hand. The review worked the floorplan's traffic, the longest wires at the
slow corner, scan balance and hold at the new sizes, the area arithmetic,
the spare plan and the power goal through the documents and those layouts.
It found two faults, one loss of margin and three wrong or missing
statements. The stall and
strobe broadcasts (+1.22 ns at global route), APB timing, hold into the SRAM
inputs (+0.11 ns at the fast corner), scan balance and the lockup latches,
the spare distance, the tie fanout and the die arithmetic held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Bank 0 faces the south band, yet placement put 45 of its 48
       read-capture flops in the channel, on the far side of banks 0 and 1.
       Every ``A_DOUT`` bit ran around the stack through up to three repair
       buffers, and bank 0's read path kept +0.50 ns at the slow corner
       against +1.04 ns in release 1.0.
     - medium
     - Not fixed. Placement regions that kept each bank's own cells along
       its pin edge were tried: bank 0 gained only 0.1 ns, banks 1 and 2 lost
       0.7 ns, and the clock tree grew by some 300 buffers, 1 mW over the
       power target. Bank 0's read path keeps about +0.4 ns in the flow's
       timing and a positive sign-off slack. The specification states it.
     - sign-off slack on the final layout; regions trial in the outline
       record
   * - O2
     - "71.6 um is ample for two banks" was wrong. The channel held 3,060 of
       the 3,742 tracks over the adjusted capacity, because over the stack's
       height it is the only east-west passage below Metal5, and bank 0's
       read nets ran through it.
     - low
     - The specification gives the cause. In a later layout the channel's
       west mouth went over its real capacity, so the channel is 86.68 um
       high and global routing holds back less of Metal3. Global route of the
       final layout has 2,415 edges and 4,695 tracks over the adjusted
       capacity, most of them in the channel, and none over the real one.
       Detailed routing ends with no violation.
     - global and detailed route of the final layout (outline record)
   * - O3
     - The power goal of 23.36 mW is release 1.0's own figure. The 54 spare
       flops on the free-running clock and the repair buffers of the slew
       limit add power that the plan did not budget. The first routed
       layout drew 23.51 mW at the sign-off workload, 0.40 mW of it in the
       spare flops.
     - high
     - Each spare flop is clocked through a spare clock gate of its cluster,
       with the enable tied low and the test enable on ``scan_en``, hung on
       the finished tree so that the tree balances no branch for it. The
       gate draws about 2 uW where the free-running flop drew 7.5 uW.
     - sign-off power goal on the final layout
   * - O4
     - The spare flops were plain flops outside the chains, so an ECO that
       used one would add a register that no chain reaches.
     - medium
     - The spare flops are scan flops with the reset tied high. Stitched
       into the chains they left 53 unconstrained ``SCD`` endpoints behind
       them in sign-off, because their clock gate is shut in functional
       mode, so they stay out of the chains. The specification gives the
       metal-only steps by which an ECO that uses one links it into the
       nearest chain.
     - sign-off constrained check (outline record); floorplan check counts
       the spares and the chains
   * - O5
     - The area budget took the free rows as 978,175 um2 and the cells as
       649,557 um2 (66.4%). The routed layout has 970,416 um2 of free rows,
       since the strips between back-to-back banks hold no row, and about
       661,700 um2 of cells (68.2%), mostly more hold buffers and wire.
     - low
     - The specification gives the free rows from the floorplan and the
       final density, 67.3%, from the floorplan check.
     - floorplan check on the final layout (its utilization line)
   * - O6
     - Smaller statements: no run record of the trials, an IR projection of
       0.1% where the stated basis gives 0.062%, 66.2% for 66.3%, banks
       back to back 20 um apart for 21.08 um, and a channel of 68 um "on
       whole rows" that is 71.56 um from rounding both bank rows.
     - low
     - Corrected in the specification. The trials are recorded with their
       pictures and figures.
     - the outline record

Review of the release 2.1 reset fix
-----------------------------------

Release 2.1 lets a request that an APB reset meets run to the end of its
handshake (specification, section Release 2.1 reset fix). The change was
reviewed from the requirements, the specification, the interface and the
patch alone, by working APB resets through every phase of an access, at
both levels of ``scan_mode``, with ``clk`` and ``apb_pclk`` at 7.142 and
20 ns, 21 and 20 ns, 7.142 and 5 ns, and 21 and 2 ns, against back-to-back
APB resets, core resets in every order and power-up, in zero-delay runs of
the bridge and register file and in runs of the routed netlist with
delays. In the zero-delay runs every cut access was performed at most once,
on the side of the taking edge that the interface gives, and every next
access got its own answer. The review found two faults in the fix as first
proposed, both fixed, and six gaps in the interface. The testbench of
release 2.1 found one more gap (R9).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The request registers were enabled by ``take``. An APB reset that
       falls about 2 ns ahead of the taking edge (0.7 ns at the fast corner)
       clears ``take`` through the bridge's reset tree in time to close the
       registers' clock gate, but ``req`` still rises, so the core performs
       the previous access again. In the routed layout a ``CONFIG`` write
       from before a core reset came back in 25 of 221 trials at the slow
       corner.
     - high
     - The registers load at every edge with neither ``req`` nor
       ``request`` up, both flops that the APB reset leaves alone in that
       cycle. One more spare (``nor2_1``) in the ECO.
     - ``make r21-reset-race``: 231 APB resets 0.3 to 2.6 ns ahead of the
       taking edge at each corner and ``scan_mode`` level. 6 to 17 fail on
       the layout without the fifth spare, none on release 2.1's
   * - R2
     - The assertion ``forwarded_request_raised`` (``$rose(req) |->
       request``) fires when a short APB reset with ``scan_mode`` at 1 falls
       between the edge that raises ``req`` and the next one, since the
       reset clears ``request`` and not ``req``. The design is right there,
       and the sign-off run ``core_reset+scan_reset+scan_short_reset``
       stopped on it.
     - medium
     - The assertion looks at the edge that raised ``req``:
       ``$rose(req) |-> $past(start && forward_next)``.
     - ``core_reset+scan_reset+scan_short_reset`` and ``apb_reset_taken``
       in release 2.1's sign-off list
   * - R3
     - The interface said that the taking edge fixes the outcome of an
       abandoned access. A reset up to about 2.5 ns ahead of that edge can
       still let the request rise.
     - low
     - The interface says so; such an access is performed once, with its
       own address and data (R1's fix).
     - ``make r21-reset-race``
   * - R4
     - An access phase that the master holds across the APB reset is taken
       again after it. If its request had risen, the access is performed
       twice, and a clear of ``DROPS``, ``DISCARDS`` or ``STROBE_ERRORS``
       clears the counts in between.
     - medium
     - The interface states the outcome. The RTL stays as it is, since the
       first request has already reached the core.
     - ``make bench-apb-hold`` (from release 3.0, in CI): held and
       reposted access phases across APB resets at every point of an
       access, at both clock settings of ``apb_reset_taken``, with the
       outcome checked access by access. No run of the sign-off list holds
       the access phase so
   * - R5
     - The APB section gave five to nine cycles for an access, which the
       first access after an APB reset that met a request exceeds by up to
       seven ``apb_pclk`` cycles.
     - low
     - The APB section points to the Resets section, which bounds the wait
       at eight ``clk`` and six ``apb_pclk`` periods.
     - ``apb_reset_taken`` (the access after each reset must complete
       within its wait limit)
   * - R6
     - Nothing required ``rst_n`` at power-up. With a random start and
       ``apb_presetn`` alone, 4 of 12 starts performed a random core access,
       two of them writes.
     - medium
     - The interface requires ``rst_n`` at power-up before the first APB
       access, because the APB reset no longer clears the request.
     - A condition on the chip; every run of the bench asserts both resets
       at its start
   * - R7
     - The condition of releases 1.1 and 2.0 gave 14.3 ns as two ``clk``
       periods, true only at 140 MHz. At 21 ns, 14.3 ns pulses gave 17 wrong
       answers and 42.1 ns pulses none.
     - low
     - Now "14.3 ns at 140 MHz".
     - A statement on earlier releases; no run
   * - R8
     - The outcome table said that a cut write takes effect, which a write
       to a refused address does not.
     - low
     - "unless its address refuses it".
     - ``regs`` (refused accesses have no effect)
   * - R9
     - Found by the release 2.1 testbench, not by the review. With
       ``apb_pclk`` at 5 ns, an APB reset of 1.3 ns followed by a 3.3 ns core
       reset: a read posted at the APB release, while ``rst_n`` was still
       low, completed normally with the register's reset value, where the
       core reset table gives ``apb_pslverr``. The APB reset clears the
       bridge's copy of the core's reset flag, so the bridge never saw the
       short pulse. Release 1.1 does the same.
     - low
     - No RTL change: the answer is the core's own after its reset, and the
       request path still waits for the core to leave reset. The interface
       states the outcome.
     - ``apb_reset_taken`` counts such accesses (one in each run) instead of
       failing them


Review of the release 3.0 speed grade
-------------------------------------

The plan of release 3.0 (specification, section Release 3.0 speed grade) was
reviewed from the requirements, the specification, the interface and the
plan, with release 2.1's RTL and the first trial's reports at hand, before
the RTL changed. The review ran release 2.1's RTL and its own rendering of
the planned changes side by side in zero-delay simulation (seven seeds of
0.6 to 6.5 million cycles, with FIFO-full stalls, drops, discards, core and
APB resets, configuration writes, both levels of ``scan_mode`` and a wrap of
the sample index) and found no difference at the ports. It found these
faults in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With ``hit_ready`` off the data select, it still reached the enables
       of the output stage's clock gates, whose clock arrived 0.86 ns before
       the mean that the port budget counts from: +0.014 ns in the trial.
     - high
     - The tail loads every arrival while an entry is held, so its gate no
       longer reads ``hit_ready``, and the head sits behind eight gates of
       eight bits, which the tree places just above their flops.
       ``A_DOUT`` passes one multiplexer, selected by ``inflight``.
     - Trial ``r3-t2`` (input ports +0.604 ns at global route); sign-off
       slack of release 3.0; assertion ``read_behind_one``
   * - R2
     - The stall's worst path was the next state of ``fifo_full`` (from
       the stall through the FIFO write and count), which the copies do not
       shorten, and the copies of ``cur_busy`` add loads to the ring check.
     - medium
     - The full flag's next state compares the registered count with 255
       and 256 and takes the write and the read last. The copies stay, since
       the trial with them read the stall at +0.641 ns against +0.373 ns,
       and the ring check kept +1.02 ns.
     - Broadcast report at global route and on the final layout
   * - R3
     - A stall copy that loaded one cycle late made no difference at any
       port over 600,000 cycles, so release 2.1's list cannot see it. A
       ``slot_phase`` copy on a stalled clock would freeze the stall.
     - medium
     - Assertions ``stall_copies_agree`` and ``full_copies_agree`` check
       in every cycle that the copies agree, and the ``slot_phase`` copies
       run on the free clock. Synthesis, the floorplan's hold on the
       stall's driver and the broadcast report take all three nets by name.
     - Every run of the bench, with assertions on; the lockstep bench
       against release 2.1's RTL
   * - R4
     - The trial's discriminator path carried hold-delay cells in series
       with the trigger's select, and the plan gave no figure for what its
       two changes would gain against the 0.8 ns needed.
     - medium
     - The comparison is made as ``sample > level - partial``, so only a
       comparator follows the sample.
     - Trial ``r3-t2`` (+0.479 ns at global route); sign-off slack
   * - R5
     - The trial's class report timed placement estimates (-0.586 ns) while
       the flow's repair read the global route (-0.010 ns), so the plan's
       bar of 0.3 ns sat inside a spread of half a nanosecond.
     - medium
     - The trial record gives both figures, and the routed trial was timed
       by sign-off at both corners before the layout was built.
     - ``runs/speed-3.0.rst``; sign-off slack of the routed trial
   * - R6
     - One lead window for all five SRAMs: banks 0 and 3 had failing input
       paths and needed less lead, bank 1 and the FIFO more.
     - medium
     - Kept one window (0.35 to 0.65 ns), because the ring probe register
       moved every input path above +1.0 ns, and the read captures then
       keep +0.44 ns or more.
     - Trial ``r3-t2`` classes; ``clock_taps.txt`` of the final layout
   * - R7
     - The first trial broke the new slew limits: a leaf net behind a
       clock gate at 0.71 ns and a spare clock gate at 0.63 ns against
       0.5 ns, and two threshold register inputs at 1.08 ns against
       0.94 ns.
     - medium
     - None in the RTL: the routed layout's repair holds the limits.
     - Sign-off's electrical check (passed on the routed trial)
   * - R8
     - Reset recovery had +0.327 ns in the first trial, under the plan's
       own bar, with no fix.
     - low
     - None: it read +0.983 ns in ``r3-t2``.
     - Reset recovery and removal class; sign-off slack
   * - R9
     - The power estimate rested on cell area that was 3.3% above release
       2.0's, not equal, and the clock tree draws a quarter of the power,
       not a third.
     - low
     - The specification's figures are corrected, and power is measured on
       the routed layout: 26.07 mW on the routed trial, against 26.70 mW.
     - Sign-off power check
   * - R10
     - At 160 MHz a sample every fourth cycle is 40 MS/s, which the
       documents did not say, and the port timing table's script assumed
       7.142 ns.
     - low
     - The specification and the interface give 40 MS/s for release 3.0;
       ``scripts/port_timing.py`` takes the period.
     - The integration notes' table for release 3.0

Review of the release 3.1 power recovery
----------------------------------------

The plan of release 3.1 (specification, section Release 3.1 power
recovery) was reviewed from the requirements, the specification, the
interface and the plan, with release 3.0's RTL, constraints, Liberty views,
final-layout reports and power breakdown at hand, before the RTL or the flow
changed. The review ran no simulation or layout. It found the counter gates
sound and the saving large enough, and these faults.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One flow minimum for ``smp_data`` and ``smp_valid`` of -0.45 ns (or
       -0.8 ns, release 3.0's slow spread) pads them at the fast corner and
       costs about 2.2 times as much at the slow one. ``smp_valid``'s setup
       path ends at the sample strobe's gate ``u_cg_sample``, 0.9 ns early,
       with about 1.0 ns of slack; -0.8 ns would leave about -0.5 ns.
     - high
     - Minimums from the fast corner's spread: -0.30 ns on ``smp_data``,
       -0.20 ns on ``smp_valid``; the setup cost stated in the plan.
     - Trial classes (input ports, strobe) at both corners; sign-off setup
       slack; ``make r31-port-timing``
   * - R2
     - The shortest insertion belongs to the new tree, and moved 0.18 ns
       from release 2.1 to 3.0. ``ts_sync`` (0.09 ns at the fast corner)
       and ``hit_ready`` (0.10 ns) could fall below 0; ``hit_ready`` cannot
       be padded, since its setup path is R1 of release 3.0.
     - medium
     - ``ts_sync`` takes -0.20 ns as well; ``hit_ready`` is not padded, and
       if its margin is negative on release 3.1 the integration notes give
       the delay that the chip adds.
     - ``make r31-port-timing`` on release 3.1's views, both corners
   * - R3
     - Sign-off's functional mode keeps the minimum of 0, so nothing would
       fail on a negative table margin.
     - low
     - ``port_timing.py --require-hold`` in ``make signoff-3.1``
       (``r31-port-timing``); it fails on release 3.0's views with the four
       margins of the integration notes.
     - ``make r31-port-timing``
   * - R4
     - Lever 1's lower bound was written 3.3 mW; 3.64 less the gates'
       0.11 mW is 3.53 mW.
     - low
     - 3.5 to 4.0 mW in the plan.
     - Sign-off power of release 3.1
   * - R5
     - A placement trial has no tree and no extraction, so it cannot show
       the tree's part or the target; the buffer bound allows about 0.4 mW
       more tree than release 3.0's.
     - low
     - The deciding run is sign-off's power on the final layout with
       ``make power-breakdown``, the counters' rows near 0, and the buffer
       count beside it; the trials give estimates.
     - ``r31-signoff`` (sign-off power, breakdown, clock tree report)
   * - R6
     - Dropping the counters' hold multiplexers saves no power (the
       register file's logic draws 0.01 mW), and then any stray gate pulse,
       for example from a hazard on the asynchronous request address at the
       gate's closing edge, counts as an event.
     - medium
     - The next-state logic stays release 3.0's, hold term included, behind
       the gate.
     - ``make counters-3.1`` planted faults; equivalence of release 3.1's
       RTL with release 3.0's
   * - R7
     - Outside the unit bench a wrong enable can pass: the lockstep bench
       sees a counter only at random reads, which a later clear hides, and
       a clear in the cycle of an event is rare; no reset case was listed.
     - medium
     - Assertions ``drop_gate_covers``, ``discard_gate_covers`` and
       ``strobe_error_gate_covers`` in every run; the unit bench in CI; the
       lockstep bench reads every counter at the end and reports its
       events and clears; the unit bench adds a core reset in mid-count and
       an event at the first edge after reset and a clear at the third.
     - Every bench run; CI's ``counters-3.1`` and ``lockstep-3.1``
   * - R8
     - Equivalence was planned only between release 3.1's netlist and its
       RTL, so nothing formal ties release 3.1 to release 3.0.
     - low
     - Equivalence of release 3.1's RTL against release 3.0's.
     - ``make r31-rtl-equivalence``
   * - R9
     - The 12.5 ns crossing bound on the request's address and direction
       counts to the ideal capture edge, while a gate's latch closes about
       0.9 ns earlier; true of the threshold and configuration gates since
       release 1.0.
     - low
     - A comment in the crossing constraints: the paths are a few
       nanoseconds, well inside the bound with the lead.
     - Sign-off crossings and timing
   * - R10
     - Lever 5's reason was wrong (the FIFO's read depends only on
       registers) and its figures did not match the breakdown (50 flops,
       0.34 mW).
     - low
     - Reason and figures corrected; still not taken, for about 0.15 mW.
     - Breakdown table
   * - R11
     - Lever 6 said no power was spent without an access; each bank draws
       0.09 to 0.10 mW on edges with ``A_MEN`` low. Lever 4's window
       registers change on about 0.4% of strobes, not 0.01%.
     - low
     - Both corrected, with the real reason for lever 6 (a gate before the
       SRAM's early tap on the SRAM-input class).
     - Breakdown table
   * - R12
     - Release 3.0's test patterns and scan netlist do not apply to
       release 3.1 (new stitch; the counters hold in capture).
     - low
     - The integration notes say that patterns are generated again from
       release 3.1's scan netlist, a new view with the spare list.
     - Scan shift and capture checks on release 3.1's final netlist

All twelve rows are closed by release 3.1 as built (run r31): the port
table keeps every input hold margin at 0 or more, ``hit_ready`` among them
at +0.30 and +0.16 ns, and ``make r31-port-timing`` fails on release 3.0's
views (R1 to R3); the ``smp_valid`` path into ``u_cg_sample`` keeps its
setup, since no path of the block has less than sign-off's worst of
+0.124 ns, and the input ports' class kept +0.115 ns at global route (its
worst, ``hit_ready``, is not padded);
sign-off's power is 21.03 mW with the counters' rows gone from the
breakdown (R4, R5); the next-state logic keeps its hold term (R6); the
assertions run in every bench, the unit bench catches all nine planted
faults, and CI runs it and the lockstep bench (R7); eqcheck finds release
3.1's placed netlist equivalent to release 3.0's RTL (R8); the comments and
documents carry R9 to R12.


Review of the release 4.0 output FIFO
-------------------------------------

The plan of release 4.0 (specification, section Release 4.0 output FIFO)
was reviewed from the requirements, the specification, the interface and
the plan, with release 3.1's RTL, floorplan scripts, pins and the kit's
datasheet, model and Liberty of the 1024x64 macro, before the RTL or the
flow changed. The review ran a cycle model of the plan's pseudo-code of its
own (about 600 random and directed runs, with core resets at every phase of
a drain) and no synthesis or layout. It found the pseudo-code sound: no
record lost, duplicated or reordered, the output stage within two entries,
nothing at the port between a read and its capture, and the port equal to
release 3.1's with ``hit_ready`` held 1 or toggling. It found these faults.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The first floorplan, the bank stack against the west edge and the
       FIFO unrotated in the north-east corner, leaves a 56 um corridor
       as the only way between the logic south of the FIFO and the north
       bands (Metal1 to Metal4 blocked over both macros, Metal5 east-west):
       about 500 nets against about 200 tracks.
     - high
     - Floorplan ``east_fifo``: the FIFO rotated against the east edge,
       which has no pins, its pin edge facing a full-height logic column;
       its own macro grid joins its Metal4 supply pins to the TopMetal1
       straps.
     - Global-route trials with congestion maps (``runs/fifo-4.0.rst``)
   * - F2
     - The density was taken from synthesized cells: release 3.1's final
       676,758 um2 of cells stand at about 83.5% of the free rows, not 80%
       (release 3.1: 69.7%, not 64%).
     - medium
     - The area table counts from the final layout's cells.
     - Placement density and congestion of the trials
   * - F3
     - Every arriving record costs the port a cycle, so the backlog falls
       by (1 - 3r) / 2 a cycle: a full FIFO takes about 8,200 cycles to
       drain at a record every four cycles (``window_length`` 4) and does
       not drain at one in three; the plan's 2,600 cycles hold for
       32-sample windows only.
     - medium
     - The specification and interface state the rule and the
       short-window figures.
     - A short-window drain run of the FIFO unit bench
   * - F4
     - The plan issues a read at the edge after a write, and the Liberty
       gives no cycle time for a macro whose access exceeds the period.
     - medium
     - The datasheet's timing diagram shows a read at the edge after a
       write; the FIFO issues no other back-to-back pair (never two
       writes, never anything after a read), which assertions check.
     - Assertions ``port_idle_after_read`` and ``no_consecutive_writes``
   * - F5
     - Nine of release 3.1's twelve runs fail on release 4.0: the
       ``IDENT`` change fails every run that reads it, and the arrival
       cycles change in every case whose records pass through the SRAM.
       Pending rows would keep sign-off from passing.
     - medium
     - ``IDENT`` changes as required; release 4.0's list runs the fixed
       testbench with the model's release 4.0 cases and a register package
       of release 4.0's values. The register test, which expects 256
       records in the FIFO outright, leaves the list. Release 3.1's runs
       still run on release 4.0 under their own configuration, with each
       failure listed as pending.
     - Sign-off bench of release 4.0; the configuration of release 3.1's
       runs on release 4.0
   * - F6
     - The budgets left out the single-cycle paths that the floorplan
       stretches (stage count to ``A_MEN``, the full flag to its copies,
       the bypass and ``pack_data`` to the output stage), and counted the
       SRAM clock's lead the wrong way in the read capture (about 4.6 ns
       remain, not 3.6; hold keeps about 1.85 ns).
     - medium
     - Budgets for those paths in the plan; the read capture corrected.
     - Worst paths by class of the trials and of the final layout
   * - F7
     - The kit's model gives read data at the read's own edge and never X,
       so an early capture still gives right records; no run was named to
       print the held-records figure; the lockstep claim forgot ``IDENT``
       and ``STATUS``; no case for a waiting record at a count of 1,023, a
       short-window drain or ``hit_ready`` toggling.
     - medium
     - A model of the macro that holds ``A_DOUT`` at X until the capture
       edge for the unit bench; the held-records run named (the fixed
       bench with a bound monitor); the lockstep compares those registers
       by field; the cases added.
     - FIFO unit bench with its planted faults; sign-off bench figure
       ``bench_held_records``; lockstep bench
   * - F8
     - The pack stage is empty when the full flag rises, so 1,026 records
       are taken before the extractor stops, not 1,027.
     - low
     - Corrected.
     - Held-records run
   * - F9
     - The 64-bit data register of the write buffer is not needed:
       ``pack_data`` still holds the record in the cycle it is written.
     - low
     - Only the flag ``held`` stays; an assertion checks that
       ``pack_data`` is unchanged in that cycle.
     - Assertion ``held_record_stable``; FIFO unit bench
   * - F10
     - The hand-off SDC must carry the multicycle path, or a flat timing
       run at the chip reads about -1.7 ns on 64 ``A_DOUT`` paths; the
       integration notes lack the short-window drain and the ``IDENT``
       rule.
     - low
     - The functional view SDC reads the exception; the integration notes
       give both.
     - Views of release 4.0; integration notes
   * - F11
     - A record being read counts in neither ``STATUS`` field for two
       cycles, and the head, tail and data registers have no reset, which
       the plan's wording contradicted.
     - low
     - Wording corrected in the specification and interface.
     - Documents

Rows F1 to F5 and F7 to F11 are closed by release 4.0 as built: the
relayout of run r40, released in release run 15. The FIFO stands turned
against the east edge with its own macro grid and its pins facing the
logic column, beside a bank channel of 104 um (the run record *Release
4.0 relayout*); of the three trials that first turned it, the stack
against the west edge overflowed 33 gcell edges, a 40 um strip west of the
stack still crowded the channel, and the stack in the middle of the space
routed with 382 tracks over the adjusted capacity and none over the real
one (F1, the run record *Release 4.0 floorplan trials*). The area table
counts the final layout's cells, which fill 83.4% of the free rows (86.5%
of the core with the macros) by the floorplan check (F2). The FIFO unit
bench drains a full FIFO at one record in three, in 14.45 and in four
cycles, and the drains follow (1 - 3r) / 2 within a few cycles (F3). The assertions
``port_idle_after_read`` and ``no_consecutive_writes`` run in every
sign-off run (F4). Release 4.0's list runs release 3.1's twelve runs on
the model's release 4.0 cases with a package of release 4.0's values, and
release 3.1's list runs on release 4.0 under its own configuration with
the nine failures as pending rows (F5). The unit bench's model of the
macro holds ``A_DOUT`` at X until the capture edge and catches a capture
one cycle early; the held-records run prints ``FIGURE held_records
1026``; the lockstep bench compares ``IDENT`` and ``STATUS`` by field;
the cases were added (F7). The monitor stands beside the fixed testbench
under its own top rather than in a bound module, because the sign-off's
design check counts any ``bind`` as a reach into the design. 1,026
records are held, as F8 corrected. The write buffer is the flag ``held``
and ``held_record_stable`` holds in every run (F9). The functional view
SDC carries the multicycle path, and the integration notes' section
Release 4.0 states the drain rule and the ``IDENT`` rule (F10). The
documents carry F11.

F6 is closed by the worst paths by class on sign-off's extraction, setup
at the slow corner. On run r40's first layout (the run record *Worst paths of
the final layouts of releases 3.1 and 4.0, by class*) the FIFO's read
capture under the multicycle exception kept +4.087 ns (the plan gave about
4.6 ns), its macro inputs +1.229 ns (``fifo_count`` to ``A_WEN``), the
full flag into its copies +2.058 ns, the output stage +0.765 ns, the stall
+0.759 ns and ``hit_ready`` into the head gates +0.365 ns, and every class
kept positive hold at both corners. On the relayout, as built, the read
capture keeps +3.639 ns, the macro inputs +1.699 ns and the stall
+1.046 ns; the block's worst path, +0.133 ns, is ``hit_ready`` into the
head gate ``g_head[4]``, and every class listed there keeps positive hold
at the fast corner (the run record *Release 4.0 relayout*).
