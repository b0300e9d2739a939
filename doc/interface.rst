lodos-fex interface
===================

This is what the chip sees of lodos-fex at its ports and registers. The
behaviour behind it is in the *lodos-fex specification*. Everything here is
meant to be verified from.

Ports
-----

All ports are synchronous to the clock given, sampled or launched on its
rising edge. Input budgets are the part of the period used outside the block,
counted from the mean clock arrival at the block's registers.

=================  =====  =====  ==========  ============================================
port               dir    width  clock       use
=================  =====  =====  ==========  ============================================
``clk``            in     1                  core clock, 140 MHz (160 MHz from release 3.0)
``rst_n``          in     1      async       core reset, active low
``smp_data``       in     192    ``clk``     samples, channel c on bits ``12c+11:12c``
``smp_valid``      in     1      ``clk``     one sample per channel on ``smp_data``
``ts_sync``        in     1      ``clk``     time base sync
``hit_data``       out    64     ``clk``     hit record
``hit_valid``      out    1      ``clk``     ``hit_data`` holds a record
``hit_ready``      in     1      ``clk``     the receiver takes the record
``apb_pclk``       in     1                  APB clock, 50 MHz, asynchronous to ``clk``
``apb_presetn``    in     1      async       APB reset, active low
``apb_psel``       in     1      apb_pclk    APB select
``apb_penable``    in     1      apb_pclk    APB access phase
``apb_pwrite``     in     1      apb_pclk    write access
``apb_paddr``      in     8      apb_pclk    byte address, bits 1:0 ignored
``apb_pwdata``     in     32     apb_pclk    write data
``apb_prdata``     out    32     apb_pclk    read data, valid with ``apb_pready``
``apb_pready``     out    1      apb_pclk    access completes in this cycle
``apb_pslverr``    out    1      apb_pclk    access completes with an error
``scan_en``        in     1                  scan shift enable, opens every clock gate
``scan_mode``      in     1                  test mode: reset synchronizers bypassed    
``scan_in``        in     8                  scan chain inputs
``scan_out``       out    8                  scan chain outputs
=================  =====  =====  ==========  ============================================

==============================  ======================  ========================
interface                       edge                    budget in ``func``
==============================  ======================  ========================
``smp_*``                       south                   input 2.6 ns
``hit_*``                       north                   input and output 3.6 ns
``ts_sync``                     west                    input 2.5 ns
``apb_*``                       west                    input 9 ns, output 8 ns
``scan_*``, ``clk``, ``rst_n``  west                    25% of the period
==============================  ======================  ========================

In ``shift`` mode every port is budgeted at 10 ns in and out, at 25 MHz.
Inputs are specified as driven by ``sg13g2_buf_2``, and every output drives
20 fF.

Sample bus
~~~~~~~~~~

``smp_valid`` is 1 for one cycle with each set of 16 samples, nominally every
fourth cycle. A ``smp_valid`` that comes less than four cycles after the last
accepted one is ignored and counted in ``STROBE_ERRORS``. Longer gaps are
allowed and cost nothing. The first sample after a reset has sample index 0.

``ts_sync`` is 1 for one or more cycles, and its last cycle counts. The
sample that arrives in that cycle, or otherwise the next sample, gets coarse
time 0. A record carries the coarse time of the sample before its crossing,
counted from the last ``ts_sync`` seen before the record passed the
crossing-select stage, modulo 2^20. A record whose crossing came before that
``ts_sync`` carries a time just below 2^20.

Hit port
~~~~~~~~

``hit_valid`` and ``hit_data`` come straight from registers. A record is taken
in a cycle in which ``hit_valid`` and ``hit_ready`` are both 1. ``hit_data``
holds its value while ``hit_valid`` is 1 and ``hit_ready`` is 0. While
``hit_valid`` is 0, ``hit_data`` keeps the last record shown; after a core
reset it is undefined until the first record. ``hit_ready``
may be low for any time: the block stores up to 258 records (256 in the FIFO
and two in the output stage; release 4.0: 1,026, see Release 4.0) and then
stops its extractor. Windows that wait
too long for the extractor are discarded and counted.

=======  ===========  ==============================================================
bits     field        meaning
=======  ===========  ==============================================================
63:60    channel      0 to 15
59:40    coarse time  sample index of the sample before the crossing, from ``ts_sync``
39:32    fine time    crossing point between that sample and the next, in 1/256
31:13    charge       sum of the window samples minus the baseline, signed
12       pileup       a second trigger came while the window was open
11:0     baseline     floor of the mean of the 8 pre-trigger samples
=======  ===========  ==============================================================

APB
~~~

The slave follows APB (AMBA 3 with ``pready`` and ``pslverr``). ``apb_pready``
is low from the first access-phase cycle until the core has performed the
access and returned its acknowledge, and high for exactly the completing
cycle. The access phase, its completing cycle included, lasts six to nine
``apb_pclk`` cycles at the nominal clocks (``apb_pready`` low for five to
eight). The first access
after an APB reset that met a request waits longer, as the section Resets
gives. ``apb_prdata`` and
``apb_pslverr`` are 0 in every other cycle. All three come straight from
registers on ``apb_pclk`` and change only at its rising edge, apart from the
clear when ``apb_presetn`` falls. A core reset never changes them between
edges. ``apb_prdata`` is 0 in a completion with ``apb_pslverr``.

The core's request synchronizer is two ``clk`` flops. The core therefore
performs the access in the cycle after the second ``clk`` edge that follows
the ``apb_pclk`` edge raising the request (one edge later if the first flop
resolves late), and a write acts from the cycle after that.

Registers
---------

All registers are 32 bits wide at word addresses. Bits not listed read as 0
and ignore writes.

=======  ===================  ======  ====================================================  ======
address  name                 access  fields                                                reset
=======  ===================  ======  ====================================================  ======
0x00     ``IDENT``            RO      identification, ``0x4C465801``
0x04     ``CONFIG``           RW      [5:0] ``window_length``, [10:8] ``fraction``          36, 4
0x08     ``ENABLE``           RW      [15:0] one enable per channel                         0xFFFF
0x0C     ``STATUS``           RO      [4:0] queue entries, [24:16] FIFO records, [27:26]
                                      output stage records
0x10     ``STROBE_ERRORS``    RO/C    [15:0] rejected strobes                               0
0x40+4c  ``THRESHOLD``        RW      [13:0] trigger threshold of channel c                 256
0x80+4c  ``DROPS``            RO/C    [15:0] windows of channel c dropped at a full queue   0
0xC0+4c  ``DISCARDS``         RO/C    [15:0] windows of channel c discarded as stale        0
=======  ===================  ======  ====================================================  ======

RO/C registers are counters. They stop at 0xFFFF, and a write of any value
clears them. ``window_length`` is stored as 4 when a smaller value is written
and as ``MAX_WINDOW`` when a larger one is. A ``fraction`` of 0 is stored
as 1. The constant-fraction threshold is ``fraction/8`` of the peak.

An access to any other address (0x14 to 0x3C), and a write to ``IDENT`` or
``STATUS``, completes with ``apb_pslverr`` and has no effect. Reads of such
addresses return 0.

When requests meet
------------------

=====================================================  =====================================================
case                                                   outcome
=====================================================  =====================================================
counter read in the cycle it increments                the read returns the value before the increment
counter clear in the cycle it increments               the counter ends at 1 (the event is kept)
``THRESHOLD`` or ``ENABLE`` written with windows open  takes effect at the next sample; an open window of a
                                                       channel being disabled is abandoned without a count,
                                                       and the channel blanks its next 12 samples
``window_length`` written with windows open            an open window keeps its end; a retrigger uses the
                                                       new length
``fraction`` written with windows in the extractor     a window uses the value in force at its threshold
                                                       stage
two windows offered in one cycle                       cannot happen: each bank offers only in its own
                                                       write slot, and only one lane of a bank completes a
                                                       word per sample
offer to a full queue in a cycle with a pop            the offer is dropped; the pop does not make room
FIFO full and a record drained in one cycle            the extractor stays stopped in that cycle and moves
                                                       in the next
``ts_sync`` in the same cycle as ``smp_valid``         that sample gets coarse time 0 if ``ts_sync`` is 0
                                                       in the next cycle
coarse time or sample index past 2^20                  both wrap to 0; records stay correct
=====================================================  =====================================================

Resets
------

``rst_n`` alone clears the core: configuration back to its reset values,
counters, discriminators, queue, extractor, FIFO pointers and output stage.
Records not yet taken at the port are lost, and the SRAM contents are not
used again until rewritten. ``hit_valid`` is 0 from the assertion of
``rst_n`` until after its release, and samples are ignored. With
``scan_mode`` at 0 the core leaves reset two ``clk`` cycles after ``rst_n``
rises, and its channels then blank 12 samples before they can trigger. With
``scan_mode`` at 1 the pin reaches the core's flops directly, so the core is
in reset exactly while ``rst_n`` is low and runs from the first ``clk`` edge
after it rises.

A reset pulse must be at least 1 ns long at the pin, which covers the
flops' minimum reset pulse width at the slow corner. A shorter pulse can clear
some flops and not others, and is outside this specification. Resets may
fall at any time, and either clock may stop between two of its edges. Both
resets still assert while a clock is stopped, and an access waits until
``clk`` runs again unless a core reset ends it. With ``scan_mode`` at 1 the
release reaches the flops without a synchronizer, so ``rst_n`` and
``apb_presetn`` must then rise clear of the recovery and removal window of
their clock, as in a scan test.

The bridge sees a core reset two to three ``apb_pclk`` edges after ``rst_n``
falls, however short the pulse, and sees the core out of reset four to five
edges after ``rst_n`` rises. Both figures hold at either level of
``scan_mode``. The request to the core falls at once when ``rst_n`` falls,
and the core's request synchronizer clears with the rest of the core. The
bridge forwards no new request until it has seen the reset with no request
up. An access starts at the ``apb_pclk`` edge that samples its setup phase.
The outcome of an APB access that meets a core reset of any length is:

=========================================================  ============================================
case                                                       outcome
=========================================================  ============================================
access starts while ``rst_n`` is low                       ``apb_pslverr``, read data 0, no effect
``rst_n`` falls before the core has performed the access   ``apb_pslverr``, read data 0, no effect
``rst_n`` falls after the core performed the access, but   either a normal completion or
before the access completes on APB                         ``apb_pslverr`` with read data 0
access starts within five ``apb_pclk`` cycles after        waits, then completes normally, or
``rst_n`` rises                                            with ``apb_pslverr``, read data 0, no effect
access starts later                                        normal
=========================================================  ============================================

So an access that completes without ``apb_pslverr`` was always performed by
the core, and a read then returns the register as it was at that time. The
core's read data and error flag have no reset, so a core reset after the
access does not change what the bridge returns. The effect of a write
performed just before a core reset is lost with the rest of the
configuration. An access never waits for longer than the core takes to
answer, whatever the length of the pulse.

``apb_presetn`` alone resets only the bridge's side of the bus. The core keeps
its configuration, counters and traffic. While ``apb_presetn`` is low,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0 and no access is
taken. An access that was in progress is abandoned on the bus: it never
completes, and the master starts it again if it wants it. The bridge takes
any access phase that it finds while idle as a new access. An access phase
that the master holds across the reset, or one whose setup phase falls while
``apb_presetn`` is low or in the edges before the bridge leaves reset, is
therefore taken as the first access after the release. If the reset fell
after the request of a held access had risen, that access is performed
twice. That is harmless for every register but the clears of ``DROPS``,
``DISCARDS`` and ``STROBE_ERRORS``, where the second write clears what was
counted in between. With ``scan_mode`` at 0 the bridge leaves reset two
``apb_pclk`` edges after ``apb_presetn`` rises, and with ``scan_mode`` at 1 at
the first edge.

The request to the core is cleared by the core's reset only, so ``rst_n``
must be asserted at power-up before the first APB access. A request that
is up when ``apb_presetn`` falls stays up, the core performs it once, and the
bridge lets its handshake run to the end: it lowers the request once it sees
the acknowledge, drops the answer, and takes no access until it has seen the
acknowledge low again. The bridge raises the request at the ``apb_pclk`` edge
that samples the access phase with the acknowledge seen low, so the outcome
of an abandoned access is fixed by that edge, for an APB reset of any length
from 1 ns, at either level of ``scan_mode`` and at any ratio of the clocks. A
reset that falls less than 2.5 ns ahead of the edge can still meet the
request rising, since it reaches the request's logic through the bridge's
reset tree; the access is then performed once, as if the reset had fallen
after the edge.

=========================================================  ============================================
``apb_presetn`` falls                                      outcome of the abandoned access
=========================================================  ============================================
before the edge that samples the access phase, or while    not performed
the access phase waits for an earlier acknowledge to fall
at or after that edge, up to the completing edge           performed once by the core; a read's
                                                           answer is dropped, and a write takes
                                                           effect unless its address refuses it
in an access that the bridge refuses because the core is   no effect
in reset, or holds back after a core reset
=========================================================  ============================================

A write therefore takes effect completely or not at all: the bridge holds the
request's address, data and direction in registers that the APB reset does not
clear. They load at every ``apb_pclk`` edge at which neither the request to
the core nor an access in the bridge is up, so the edge that raises the
request always loads them, and they hold while the request is up. The core
never samples them while they change. The first access after the release is
taken once the abandoned handshake has ended, at most eight ``clk`` periods
and six ``apb_pclk`` periods after the bridge leaves reset, and gets its own
answer. A core reset that meets an APB reset clears the request at once, as
the core reset table above gives. The APB reset also clears the bridge's copy
of the core's reset flag, so a short core reset that ends while the bridge is
in reset or filling its synchronizers can go unseen there. An access that
starts during such a pulse then completes normally, and a read returns the
register's reset value, where the table above gives ``apb_pslverr``.

The handshake keeps these rules for resets of any length from 1 ns, at any
ratio of the clocks and at either level of ``scan_mode``:

- The core's acknowledge is low in reset and rises only in the cycle after
  the core has performed an access, so no acknowledge rises without a
  request. It falls once the core sees the request low.
- The bridge raises a request only after seeing the acknowledge low, and only
  the core's reset clears the request. A request seen by the core after a
  core reset was therefore raised after that reset. A request that an APB
  reset meets stays up until the bridge sees the acknowledge, so the core
  always sees it fall before the next one rises. If the bridge raises it while
  the core is still in reset (a slow ``clk``), it waits at the input of the
  core's synchronizer and is performed once the core leaves reset.
- ``scan_mode`` may change while a reset is held. It selects between the pin
  and its synchronized copy, and both are low while the pin is low. A change
  within two clock edges after a release can end the reset of that side early
  or assert it once more, which the rules above cover like any other pulse.

Release 1.0 differs here. With ``scan_mode`` at 1, its bridge takes the core
reset from the pin, so a pulse that falls and rises between two ``apb_pclk``
edges closes the request path until the next APB reset, and every access
then waits. Its core sets the acknowledge in reset, so a pulse shorter than a
``clk`` period raises the acknowledge without a request. Release 1.0 therefore
requires ``scan_mode`` at 0 for functional operation.

Releases 1.1 and 2.0 differ here too. Their bridge clears the request with
either reset, so an APB reset that cuts a request that the core has already
taken can let the next access complete with the cut access's answer, if the
bridge samples the acknowledge low before the core raises it. They therefore
require that ``apb_presetn`` stays low for at least two ``clk`` periods
(14.3 ns at 140 MHz) if it can fall during an access with ``scan_mode`` at 1, and that
``apb_pclk`` runs no faster than ``clk`` with ``scan_mode`` at 0. Release 2.1
removes both conditions.

Release 3.0
-----------

Release 3.0 runs ``clk`` at 160 MHz and behaves at its ports exactly as
release 2.1 does, cycle for cycle. Everything above therefore holds in
cycles, and only the cycle is shorter:

=======================================  ===============  ===============
figure                                   release 2.1      release 3.0
=======================================  ===============  ===============
``clk``                                  140 MHz          160 MHz
samples per channel, every fourth cycle  35 MS/s          40 MS/s
worst latency, 30 cycles                 214 ns           187.5 ns
saturated 32-sample windows, 15 cycles   107 ns           93.75 ns
``rst_n`` leaves the core two cycles     14.3 ns          12.5 ns
later
=======================================  ===============  ===============

The input and output budgets stay in nanoseconds, as in the table of Ports,
so the chip's wiring to the block does not change. The ports keep release
2.0's pin shapes and places. ``hit_valid`` and ``hit_data`` still come
straight from registers, and ``hit_ready`` now reaches only the output
stage's count and the enables of its clock gates, which the integration notes'
port timing for release 3.0 reflects. The APB side and its reset rules are
release 2.1's.


Release 3.1
-----------

Release 3.1 behaves at its ports exactly as release 3.0 does, cycle for
cycle, at the same 160 MHz, so the table above holds for it. The event
counters (``STROBE_ERRORS``, ``DROPS``, ``DISCARDS``) keep their rules: a
read in the cycle of an increment returns the value before it, a clear in
that cycle leaves 1, and each count stops at 0xFFFF. Only their clocking
inside the block changed. The input budgets stay as they are; every input
can now also be timed against the shortest clock insertion of the block's
models with no further delay at the chip (integration notes, Release 3.1).


Release 4.0
-----------

Release 4.0 has release 3.1's ports, pins, modes, clock and port budgets,
and its output FIFO holds 1,024 records. With the two records of the output
stage the block stores up to 1,026 records while ``hit_ready`` is low
before it stops its extractor; at the maximum hit rate (one window in 14.45
cycles) that covers a pause of about 14,800 cycles, 93 us at 160 MHz.
While ``hit_ready`` stays 1 the port behaves cycle for cycle as release
3.1's.

When ``hit_ready`` returns after a pause, the backlog leaves the port at
one record every two cycles while no new record arrives. Each record that
the extractor adds meanwhile costs one cycle of the port, so with r new
records per cycle the backlog falls by (1 - 3r) / 2 records per cycle. With
32-sample windows at the maximum hit rate a full FIFO drains in about 2,600
cycles (16 us); with 4-sample windows on every channel, a record every four
cycles, in about 8,200; and from one record in three cycles on the backlog
does not fall until the hits slow down. Release 3.1 drains at two records
in three cycles while no record arrives.

Two registers change:

=======  ===========  ======  ==============================================================
address  name         access  fields
=======  ===========  ======  ==============================================================
0x00     ``IDENT``    RO      ``0x4C465802`` (releases 1.0 to 3.1: ``0x4C465801``)
0x0C     ``STATUS``   RO      [4:0] queue entries, [26:16] FIFO records (0 to 1,024, counting
                              a record that waits for the SRAM port), [29:28] output stage
                              records
=======  ===========  ======  ==============================================================

The low byte of ``IDENT`` numbers the register map: software reads it
before it decodes ``STATUS``. Release 3.1's FIFO field [24:16] widens to
[26:16], and the stage field moves from [27:26] to [29:28]. A record being
read from the FIFO counts in neither field for two cycles.
