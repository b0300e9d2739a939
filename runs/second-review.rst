Second review
=============

Five cases from a second review of the plan were each given a check first and
run on the design as it stood (commit 10c710c and its layout). Three failed
and were fixed in the RTL, two held.

=====  ==================================================  ===========  ==========
case   check                                               before       after
=====  ==================================================  ===========  ==========
S1     run ``sync``, records and counters against model    pass         pass
S2     run ``apb_reset``, APB reset swept over a write     pass         pass
S3     ``make bench-stale``, a 2^20-sample wait            fail         pass
S4     run ``apb_core_reset``, APB output pin monitor      fail         pass
S5     ``make scan-capture-check`` on the final netlist    fail         pass
=====  ==================================================  ===========  ==========

Before the fixes ``bench-stale`` saw 17 records built from samples of the
hold and no discard, ``apb_core_reset`` saw 133 changes of ``apb_pslverr``
or ``apb_prdata`` between ``apb_pclk`` edges, and the capture check found
1,509 flops clocked behind 96 closed clock gates::

    stale  FAIL  ERROR record 261 built from samples of the hold: 60023800000001f0
    scan-capture-check: 4968 scan flops behind a clock gate, 2637 behind a closed one: 1128 held, 1509 changed

The APB reset sweep left the old value at 40 and 41 of 180 offsets and the
new one at the rest, for pulses of 7.5 and 70 ns, and never anything else.

Layout trials
-------------

The changed RTL synthesized to 26,537 cells and 5,609 flops against 26,535
and 5,608 before. The stale bits add about 300 cells to the window queue and
remove the two 20-bit age compares from the scheduler. Four layout trials
followed, each judged by sign-off's crossings, slack and electrical checks.

The first bridge read the flag's first stage through its new synchronizer.
The crossing check failed it, because the first stage of a reset
synchronizer must feed only its second stage::

    fail reset/rst_n#2: ... stage 1 of 2 (u_apb_bridge.u_core_reset_flag.meta) must feed
         one flip-flop of its own clock and nothing else

The synchronizer now samples the flag's output, so the bridge sees the core
out of reset one ``apb_pclk`` edge later. The same trial missed removal in
scan shift by 26 ps at the fast corner, from ``rst_n`` to the core reset
synchronizer's own flops. Those flops take the pin in every mode, and the
flow's constraints gave the pin no minimum delay, so hold repair never saw
them. ``flow.sdc`` now gives both reset pins a zero minimum input delay.

That change moved synthesis enough that the clock tree stopped: no tap within
the first 20 tried gave bank 2 its SRAM clock lead of 0.2 to 0.45 ns. The
search now tries 40 taps within 600 um, and bank 2 took the 21st, at 378 um.

=======================  ===========  =============  ============
figure                   trial 2      trial 5        before
=======================  ===========  =============  ============
crossings                2 failures   pass           pass
setup, worst (sign-off)  +0.592 ns    +0.197 ns      +0.578 ns
hold, worst (sign-off)   -0.026 ns    +0.086 ns      +0.034 ns
=======================  ===========  =============  ============

The worst setup path after the change runs from ``u_capture.sample_index[0]``
to the sample packer's bank write data, logic that the change did not touch.
It is a placement outcome of the new netlist and still has 0.2 ns to spare.

Surviving mutants
-----------------

The sign-off mutation run of the changed RTL meets both bars, with four
survivors. Survivors 5 (``u_apb_bridge.refused`` without reset) and 13 (the
record packer's load gate always enabled) were survivors before the change
as well. ``refused`` is written every cycle, so without its reset it can
differ only in the first cycle after an APB reset, and only if it powered up
at 1, which the mutation runs (started from zeros) never produce. The
packer's data register, always loaded, takes either a value that nobody
reads (valid flag low) or the same record again, because the extractor's
outputs are held by the stall as well.

Survivor 26 holds the bridge's request gate (``forward``) open. The gate
only matters when the flag's synchronizer resolves a cycle late, which a
zero-delay simulation never shows, so no run of the sign-off bench can see
it. Survivor 96 sets the core's ``req_low`` to 1, so the core serves each
access twice, two cycles apart, which shows only when a counter clear meets
an increment in between.

Both got a better test outside the sign-off bench, ``make bench-jitter``.
It replaces ``fex_sync`` with a model that lets a changing bit arrive one edge
late at random, and adds a run (``clear_burst``) that clears
``STROBE_ERRORS`` and then drives exactly 12 rejected strobes. Each mutant was
applied to a copy of the RTL and built with the model:

=================================  ===================  ======================
mutant                             ``apb_core_reset``   ``clear_burst``
=================================  ===================  ======================
26, ``forward_next`` stuck at 1    caught, 10 seeds     passes
96, ``req_low`` stuck at 1         passes               caught, 48 of 48 trials
design as it stands                passes, 10 seeds     passes
=================================  ===================  ======================

The sign-off mutation run does not use these benches, so it still lists both
as survivors.

Release run 3
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
b961a06 beside the locked limits, in 46 minutes, and signs the changed
design off::

    PASS  crossings    10 of 10 items passed, 184 s
    PASS  slack        42 of 42 items passed, 284 s
    PASS  mutants      2 of 2 items passed, 609 s
    PASS  drc          3 of 3 items passed, 2565 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_window_cycles=14.45 synth_cells=26592 die_area_um2=1.7306e+06 core_area_um2=1.6729e+06
             cell_area_um2=6.3986e+05 wire_length_um=2.0497e+06 power_mw=23.36 period_ns=7.142
             setup_slack_ns=0.19654 hold_slack_ns=0.085731 timed_endpoints=30165
    SIGNOFF PASS lodos_fex: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check had nothing to compare, because the figures moved with the
design and were written again. The project's checks passed on the same
layout: clock tree (5,535 registers at 2.62 to 2.88 ns slow, skew 0.26 ns,
SRAM taps 0.25 to 0.40 ns ahead), broadcast report, floorplan and scan check
(eight chains of 701 to 702 flops), scan shift, scan capture (4,556 flops
behind 106 closed gates held) and the four-state reset check.

=====================  ================  ================
figure                 release run 2     release run 3
=====================  ================  ================
setup slack            +0.578 ns         +0.197 ns
hold slack             +0.034 ns         +0.086 ns
cells, final layout    36,258            34,000
power                  24.40 mW          23.36 mW
IR drop                0.045%            0.048%
stall registers        1,699             1,618
=====================  ================  ================

Release run 4
-------------

``make signoff`` then ran on a clean checkout of commit 51fcd24, which adds
only tests, documents and the recorded figures to b961a06, in 42 minutes. The
layout figures equal those of release run 3, and the record check, which had
nothing to compare in run 3, now passes::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lodos_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
