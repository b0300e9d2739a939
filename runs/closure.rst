Closure under the complete limits, and release 1.0
==================================================

This record covers the work between release run 4 and release 1.0: the die
area joining the locked limits, the broadcast and clock-tree reports on
sign-off's own parasitics, the stall's reach counted by unit, five test gaps,
the views of both modes and the release runs. The RTL did not change.

Run closure-0 is ``make signoff`` in the working checkout at commit 299e715,
which holds the design of release run 4 and the new limits file. It gave
**SIGNOFF PASS** with 30 checks, the new die-area goal among them
(1.73059e6 um2 against at most 1,730,600), and the same figures as release
runs 3 and 4: setup +0.197 ns, hold +0.086 ns, 34,000 cells, 23.36 mW, IR
0.048%. Its layout is the one the reports, the worst-path reading and the
views below were made from.

Broadcast and clock-tree reports on sign-off's parasitics
---------------------------------------------------------

Both reports used to time the final layout at both corners on the flow's one
nominal extraction, while sign-off times each corner on its own. Each now runs
once per corner, with only that corner's libraries and sign-off's SPEF of that
corner loaded, after the sign-off run in ``make signoff``. The header names
the libraries and the SPEF with its size, and a missing SPEF, one older than
the layout, or one that leaves a loaded driver without parasitics fails the
report (each was seen to fail). One session per corner was chosen over
``read_spef -corner`` because the annotation check only looks at the first
corner of a session: with the fast SPEF missing half its nets, a two-corner
session reported no unannotated driver.

The worst stall paths of the new report equal sign-off's own endpoint slacks
to the third decimal (setup at slow 1.024 against 1.023992 ns, hold at fast
0.372 against 0.371681 ns).

=========================  ==========  ==========  =========  =========  =========
signal, on closure-0       setup slow  setup fast  hold slow  hold fast  registers
=========================  ==========  ==========  =========  =========  =========
stall, before              1.096       4.517       1.144      0.405      1,618
stall, after               1.024       4.601       1.065      0.372      1,679
strobe, before             1.399       4.657       1.193      0.451      2,518
strobe, after              1.304       4.737       1.236      0.438      2,518
threshold, before          1.339       4.648       0.447      0.141      60
threshold, after           1.230       4.710       0.460      0.136      60
=========================  ==========  ==========  =========  =========  =========

Slack in ns. Before: nominal SPEF at both corners, stall traced from its named
net. After: sign-off's SPEF of each corner, stall traced from its driving gate
(below). Every path keeps positive slack at both corners.

============================  ==================  ==================  ==================  ==================
clock tree, on closure-0      slow, before        slow, after         fast, before        fast, after
============================  ==================  ==================  ==================  ==================
``clk`` min / mean / max, ns  2.62 / 2.75 / 2.88  2.70 / 2.83 / 2.95  1.12 / 1.17 / 1.22  1.12 / 1.17 / 1.25
``clk`` skew, ns              0.261               0.249               0.107               0.124
``apb_pclk`` mean / skew, ns  0.644 / 0.041       0.657 / 0.036       0.274 / 0.021       0.276 / 0.020
SRAM lead, ns                 0.245 to 0.401      0.240 to 0.384      0.095 to 0.161      0.089 to 0.145
============================  ==================  ==================  ==================  ==================

Stall reach by unit
-------------------

The report gave 1,618 registers against the requirement's "every scheduler,
extractor and packer register, some 2,500 flops". Broken down by unit, the
count showed 52 scheduler bits unreached. Their RTL puts every one of them
behind a clock gate whose enable contains ``not stall``, so the trace was
wrong, not the design: synthesis takes the stall's complement ahead of the
named net ``stall`` (which is an inverter of it), and the scheduler's step
and load gates hang on that complement. The report now starts from the gate
that drives the stall. On the layout of closure-0:

==============================  =========  =======  ===========  =======
unit                            registers  stall    not reached  strobe
==============================  =========  =======  ===========  =======
scheduler                       113        113      0            0
extractor                       1,138      1,138    0            0
record packer                   65         65       0            0
bank ports                      196        196      0            0
output stage and FIFO control   158        158      0            0
window queue                    530        9        521          1
discriminators                  1,504      0        1,504        1,504
sample packer                   776        0        776          776
input capture                   238        0        238          237
register file and bridge        887        0        887          0
reset synchronizers             4          0        4            0
scan lockup latches             2          0        2            0
total                           5,611      1,679    3,932        2,518
==============================  =========  =======  ===========  =======

All 1,316 registers of the scheduler, extractor and record packer are
reached; 2,500 was the plan's estimate for them. Three of them are reached at
their data input only and keep running through a stall by design
(``u_scheduler.next_stale``, ``cur_stale`` and ``discard``); the
specification's stall section now names them with the reason. In the window
queue the stall reaches ``count`` and ``read_pointer`` through ``pop``. The
strobe reaches every discriminator and sample-packer register; the one
capture register it does not reach is ``u_capture.ts_sync_q``.

Test gaps
---------

Each gap listed after release run 4 got a check that failed once on a planted
fault. The sign-off bench keeps its twelve runs (the command's maximum), and
the new checks are parts of existing runs.

==============================  ===========================  ==================================================
gap                             run                          planted fault and failure
==============================  ===========================  ==================================================
counter clear in the cycle of   ``config+counters``          clear wins over the event: 14 errors; counter
an increment, saturation                                     without its stop: ``expected 0000ffff, observed
                                                             00000014``; edited expected files fail
record lost in its first port   ``core_reset+scan_reset``    the old model rule (333 records listed):
cycle                                                        22 errors
clear burst on plain            ``regs+clear_burst``         mutant 96: 48 errors
synchronizers
``refused`` without reset       ``apb_start+apb_reset``      mutant 5 with random start values: 13 errors
scan bypass of the reset        ``core_reset+scan_reset``    bypass removed: 3 errors
synchronizers
==============================  ===========================  ==================================================

In ``counters``, 12 of 33 exact clears land in the cycle of an increment,
and ``STROBE_ERRORS`` is driven to 0xFFFF. Seven bursts of ``core_reset`` are
cut in the first port cycle of a record, which the model now drops as the
interface says. ``apb_start`` starts from the simulator's random values and
releases the APB reset before the first ``apb_pclk`` edge with ``scan_mode``
high: in functional mode mutant 5 is equivalent, because the reset
synchronizer clears the flop on its two edges, so only the bypass shows it.

=======================  ===================  ==================
sign-off source checks   before               after
=======================  ===================  ==================
mutants, all             90% (5, 13, 26)      93.3% (13, 26)
mutants, control         95% (96)             100%
lines                    100%                 100%
branches                 99.5%                100%
twelve runs, summed      19.6 s               21.6 s
=======================  ===================  ==================

Survivor 26 (the bridge's request gate held open) matters only when a
synchronizer resolves a cycle late, which a zero-delay simulation never
does; ``make bench-jitter`` still catches it in every seed. Survivor 13 stays
argued as equivalent (``runs/second-review.rst``).

Writing the scan bypass check found that with ``scan_mode`` high a core reset
shorter than an ``apb_pclk`` period closes the bridge's request gate until an
APB reset, and one shorter than a ``clk`` period trips the register file's
``ack_after_request`` assertion. Functional operation requires ``scan_mode``
0, and the interface now says so. The run ``scan_short_reset`` keeps both
cases and fails; it is outside the sign-off list and ``make bench`` and is
listed in the README.

Counter saturation
------------------

65,535 events on one channel need at least 1.57 million cycles for
``DROPS`` and about 3.6 million for ``DISCARDS``, far beyond the sign-off
bench's 40 s. ``make bench-saturation`` runs a model-generated case of
5.65 million cycles instead, in CI beside the main steps. Channel 0 alone
pulses while ``hit_ready`` opens for 2 cycles in every 624, so its windows
are dropped at a full queue or wait until they turn stale. ``DROPS[0]``
reaches 0xFFFF in cycle 2,441,151 and ``DISCARDS[0]`` in cycle 5,643,946.
Each is read there after further events, cleared in a cycle in which it
increments and read again; all 18,362 records, every read and every counter
match the model. A drop counter that wraps fails it (``read of DROPS[0]:
expected 0000ffff ..., observed 0000003d``), and so does a discard counter
that wraps. The case file uses a new ``loop N ... end`` form, which keeps it
at 304 kB; the generator checks the file by reading it back as the stimulus
that it simulated. The run simulates for about 170 s after a build of about
140 s.

Worst paths
-----------

``runs/worst-paths.rst`` groups the 20 worst setup and hold paths of each
corner by class, on closure-0.

IR share
--------

The power and IR checks alone, with the chip's TopMetal2 straps every 400 um
per net instead of 100 (``signoff/lodos_fex_ir_pitch400.toml``, 93 VDD and
96 VSS feed points), give 0.057% (0.68 mV) on the layout of closure-0,
against 0.048% (0.58 mV) at the assumed pitch. The block's TopMetal1 straps
carry the current along their length, so a coarser chip grid costs the block
little.

Views and reproduction
----------------------

``make views`` now writes four timing models (functional and scan shift, slow
and fast), each in a session of its own, and an SDC per mode. LEF, Liberty and
SDC are committed in ``views/`` with a first line naming the target, and seven
``[[rebuilt]]`` entries hold them equal to a fresh build. The check passed,
and failed on a setup figure raised 5%, a LEF rectangle moved 10 nm and an
edited SDC line. It compares Liberty by its entries, so a changed comment or
library name in a model passes; only ``make views`` writes those.

A second clean build from synthesis at the flow's eight threads gave byte-equal
netlists, DEFs, SPEF, database and views. The GDS differed only in the time
stamps of its BGNLIB and BGNSTR records; the GDS is now written without them,
and two merges then give the same SHA-256.

Release run 5
-------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
90ef6b7, beside the locked limits, took 18 minutes and gave::

    PASS  rebuilt      7 of 7 items passed, 5 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lodos_fex: 31 passed; not applicable: frozen, levels, faults

with the figures of closure-0, and every project check passed on its layout
(clock tree, broadcast, floorplan, scan shift and capture, four-state reset,
worst paths). Under the release bars the command leaves out the kit's extra
DRC rules for a block of over 10,000 cells (the drc check took 15 minutes
against 44 in closure-0, which ran them on the same layout and passed). Its
GDS, netlists, nominal SPEF and views are byte for byte those of the second
clean build above; sign-off's own corner SPEFs differ from closure-0's only
in their ``*DATE`` line, which the sign-off command writes.

Weaknesses left
---------------

- Only channel 0's counters are saturated; the other channels share the
  code and are checked at small counts.
- The reference model's own command line does not read the stimulus loop
  form; only the generator and the testbench do.
- The testbench does not apply its check against a repeat line while
  ``rst_n`` is low to replayed loop lines; resets inside loops are refused.
- The broadcast report finds a copy of the stall's driving gate only if it is
  the same cell on the same nets.
- The reports' check that a SPEF is not older than the layout reads file
  times, so a build folder copied without them would fail it falsely.
