Release 4.0: release runs 13 to 16
==================================

Release 4.0 is release 3.1 with a 1,024-record output FIFO in one
``RM_IHPSG13_1P_1024x64_c2_bm_bist``, laid out in release 3.1's outline and
pins at 160 MHz (specification, section Release 4.0 output FIFO). Its
floorplan trials are in ``fifo-4.0.rst``, its worst paths by class beside
release 3.1's in ``worst-paths-final.rst``, and the survivors of its
mutation run in ``mutants-4.0.rst``.

Release run 16
--------------

Release run 16 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 31f34ea (release 4.0 as in release run 15, with its
records), with ``build/`` empty and nothing else running, on a machine of
15 cores with ``signoff`` 1.6d, from 03:27 to 04:21, 54 minutes, in the
four lanes. All seven releases signed off with the same seven lines as
release run 15 below, and ``make signoff`` ended with exit 0. Every GDS
matched its record, every project check passed, and all 46 committed view
files (``views/`` and ``views/2.0`` to ``views/4.0``) equal the ones this
run wrote, byte for byte; release 4.0's GDS and scan netlist have the
SHA-256 of the table below. The floorplan check on release 4.0's final
layout gave::

    ok   utilization of the placed design: cells and macros over the core 86.5%, standard cells over the free core 83.4%
    check_floorplan.py: PASS on build/flow/r40/layout/final.def

The lockstep wrap runs took 112 s (release 3.0), 133 s (release 3.1) and
143 s (release 4.0) of their 600 s.

Release run 15
--------------

Release run 15 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 190873c, the relayout of release 4.0 (``relayout-4.0.rst``:
the FIFO's pins facing the logic, every release's Liberty models timed on
the corner extractions, the register-map run back in release 4.0's list, the
corrected assertions), with ``build/`` empty and nothing else on the
machine, from 01:02 to 01:53, 51 minutes, in the four lanes. All seven
releases signed off and ``make signoff`` ended with exit 0::

    SIGNOFF PASS lodos_fex: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lodos_fex_eco: 33 passed; not applicable: levels
    SIGNOFF PASS lodos_fex_2.0: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lodos_fex_2.1: 33 passed; not applicable: levels
    SIGNOFF PASS lodos_fex_3.0: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lodos_fex_3.1: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lodos_fex_4.0: 32 passed; not applicable: frozen, levels

Every GDS matched its record, release 4.0's the new one of
``eco/4.0_gds.sha256``, and every project check passed on all seven
layouts, among them ``reset-pulse``, ``views-spef-check``, the LEF and
port-timing checks and release 4.0's planted register-map fault. Every
committed Liberty model of the seven releases equals the one this run
wrote, byte for byte, and release 4.0's LEF, SDCs and spare list too. The
lockstep wrap runs took 111 s (release 3.0), 143 s (release 3.1) and 145 s
(release 4.0) of their 600 s.

Views of release 4.0 from release run 15 (``build/r40/views``; the GDS is
``eco/4.0_gds.sha256``'s, the SPEF files are sign-off's corner extractions
and carry their date):

============================  ==========  ================================================================
file                               bytes  SHA-256
============================  ==========  ================================================================
``lodos_fex.gds``             48,613,542  3142f607d51648fcfb98362eed5831bb097799d8d8dc270e562d61256823fb9c
``lodos_fex.lef``                156,296  578a9cdc40d905c33f40272270fd238096840f93e094da72774540677b52d71b
``lodos_fex.v``                4,966,033  c5e5916ab9582dcb034ec0000f258298d60079e395ab6b83231a8765b1ec3aa5
``lodos_fex_func.sdc``           151,781  7d47d0a4d69cfbe709661eb5a163359fa600a60bd4b833554be64f7ad64598e6
``lodos_fex_func_fast.lib``      871,854  e05be6b7b273d56427f25b071d68bc2565f28dca6103d44ca9bc1cfc76152069
``lodos_fex_func_slow.lib``      869,068  f2102864adf3910f4d55c5166dc6adcd9007911a040d050c0f50fc8d3543fbb0
``lodos_fex_shift.sdc``          136,544  a0de5de75af1cab403f55548f69e367f6d0fd077a3504fca9778461b9addf26f
``lodos_fex_shift_fast.lib``     873,421  c07e898a373754b64d99ccddf8f305655a0c9bdaaf3a62429e78f38d48f5c845
``lodos_fex_shift_slow.lib``     870,676  9f83fe2504df8f825c97c5a07af1ac4903a83ec161f914c697315725a16ed5b5
``lodos_fex_spares.txt``          48,969  ec9839cc0a91bb9ebe2239d25edd657f2e7b5abf9b5efef33272b5d7efa8a203
============================  ==========  ================================================================

The sections below are of release 4.0's first layout, with its FIFO turned
R90.

Release run 13
--------------

Release run 13 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit b93565d with ``build/`` empty and nothing else on the
machine, from 13:34 to 14:36, 62 minutes. It ran four lanes side by side:
release 1.0 then the release 1.1 ECO, release 2.0 then the release 2.1 ECO,
release 3.0 then release 3.1, and release 4.0. The sign-off lines::

    SIGNOFF PASS lodos_fex: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lodos_fex_eco: 33 passed; not applicable: levels
    SIGNOFF PASS lodos_fex_2.0: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lodos_fex_2.1: 33 passed; not applicable: levels
    SIGNOFF PASS lodos_fex_3.0: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lodos_fex_3.1: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL lodos_fex_4.0 (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Release 4.0 failed one check, ``record``: ``runs/signoff.csv`` had no row
for ``lodos_fex_4.0``, since no run had yet recorded release 4.0's figures
(the sign-off records them only in a run outside the release bars). Every
other check of release 4.0 passed, and so did every project check of the
seven releases but that one, so ``make signoff`` ended with exit 2. All
seven GDS matched their records. The run then recorded the figures (below),
and release run 14 repeats the whole.

Release 3.0's lockstep bench, whose wrap run reached its former limit of
240 s in release run 12, passed all seven runs here with the limit of
600 s; its wrap run took 130 s under this run's load, release 3.1's
112 s and release 4.0's 179 s.

The four lanes ran their layout steps at eight threads each on the
machine's 15 cores, so the load stood between 20 and 35 for most of the
run; every stage runs at a fixed thread count, so the results do not
depend on it.

Release 4.0's project checks in release run 13::

    r40: release 4.0 GDS matches its record
    compare_lef: PASS, SIZE 1477.44 BY 994.14 and 361 pins (533 shapes) equal views/3.1/lodos_fex.lef
    port_timing: every input hold margin is 0 or more
    4 runs ended PASS as they must, 0 did not          (APB hold, release 3.0's bench)
    lockstep-4.0: 7 passed, 0 failed
    fifo-4.0 four-state: PASS
    fifo-4.0: 11 passed, 0 failed
    strobe-4.0 PASS
    12 passed, 0 failed                                (reset-checks)
    mutant 1 caught by ack_sync_cleared (exit 1)
    6 tasks ended as they must, 0 did not              (mutant13)
    [eqcheck] Verdict: EQUIVALENT (exit 0)             (placed netlist against release 4.0's RTL)
    check_floorplan.py: PASS on build/flow/r40/layout/final.def
    scan-check PASS: 8 chains of 705 to 713 flops, 2 lockup latches, 777 shift cycles with apb_pclk 5 and 35 ns behind clk
    scan-capture-check PASS: 183 closed gates, 2917 flops behind them held
    reset-x-check PASS: rtl and netlist, hit_valid, apb_pready and apb_pslverr known over 73 clk and 27 apb_pclk cycles from reset, hit_data whenever hit_valid is 1
    SIGNOFF PARTIAL lodos_fex_4.0_locked (not signed off): 2 passed; open: bench; ...
    PASS tree on every clock at final, slow
    PASS tree on every clock at final, fast
    power breakdown: 21.07 mW; clock network 5.82, registers 8.21, SRAMs 4.08, logic 2.96 mW
    figures: power_mw=16.008                           (low-rate workload)
    figures: power_mw=23.34                            (back-pressure workload)

``lodos_fex_4.0_locked`` runs release 3.1's twelve locked runs on release
4.0's RTL: three pass and nine fail, each as its row in ``signoff/pending``
gives (a changed ``IDENT``, or a record that reaches the port a cycle or
two later once it passes through the two-cycle SRAM), so the sign-off
reports the bench as open, not failed.

The record and the kit's extra DRC rules
----------------------------------------

Run so40-record ran ``signoff run signoff/lodos_fex_4.0.toml --record``
in the checkout and build of release run 13, right after it, without the
release bars, so its drc check also ran the kit's extra rules on run r40's
final layout. It passed every check and wrote release 4.0's 17 figures to
``runs/signoff.csv``, equal to release run 13's::

    PASS  drc          3 of 3 items passed, 999 s       (ran 862 KLayout rules, no marker)
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lodos_fex_4.0: 30 passed; not applicable: frozen, levels, faults, record

The drc check ran the kit's deck with its extra rules, 862 rules against
the 590 of the release bars, on the GDS that ``eco/4.0_gds.sha256``
records, and found nothing; density is not checked, and the macros are
black boxes, as on the earlier releases.

Release run 14
--------------

Release run 14 ran ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit 0ae9c85, which adds release 4.0's figures to
``runs/signoff.csv``, with ``build/`` empty and nothing else on the
machine, from 14:57 to 15:57, 59 minutes, in the same four lanes. All
seven releases signed off and ``make signoff`` ended with exit 0::

    SIGNOFF PASS lodos_fex: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lodos_fex_eco: 33 passed; not applicable: levels
    SIGNOFF PASS lodos_fex_2.0: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lodos_fex_2.1: 33 passed; not applicable: levels
    SIGNOFF PASS lodos_fex_3.0: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lodos_fex_3.1: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS lodos_fex_4.0: 31 passed; not applicable: frozen, levels, faults

Every GDS matched its record (releases 1.0, 1.1, 2.0, 2.1, 3.0, 3.1 and
4.0), and every project check passed on all seven layouts; on release 4.0
they gave the same lines as in release run 13 above, with the record check
now comparing release 4.0's figures with ``runs/signoff.csv``. The
lockstep wrap runs took 126 s (release 3.0), 230 s (release 3.1) and
162 s (release 4.0) of their 600 s.

Release 3.1 against release 4.0
-------------------------------

Sign-off figures of release run 13 (the same layouts as runs r31 and r40):

=====================================  ==============  ==============
figure                                 release 3.1     release 4.0
=====================================  ==============  ==============
records held while ``hit_ready`` is 0  258             1,026
power at the workload, mW              21.03           21.07
  of it clock, by sign-off             5.78            5.69
power at the low rate, mW              16.16           16.01
power under back-pressure, mW          not run         23.34
IR drop, worst rail                    0.055%          0.099%
placed cells                           37,867          37,419
cell area, um2                         676,758         674,888
macro area, um2                        376,580         547,346
utilization of the core                74.4%           86.3%
wire length, m                         2.114           2.178
worst setup slack, ns                  +0.124          +0.227
worst hold slack, ns                   +0.063          +0.084
clock tree buffers                     1,267           1,207
clock skew, ns                         0.509           0.446
clock latency, ns                      2.03            2.26
coverage, lines and branches           100%, 100%      100%, 100%
mutants, all and control               93.3%, 100%     93.3%, 100%
window rate, cycles                    14.45           14.45
scan chains, flops                     706 to 710      705 to 713
=====================================  ==============  ==============

The clock figures are sign-off's: skew is the spread of the register clock
arrivals that its clocks check reports, and latency the mean arrival of
``clk`` at the slow corner. The tree buffers are the tree builder's count
(1,190 and 17 for the two clocks in release 4.0). The tree of release 4.0
has 60 fewer buffers and 0.23 ns more latency; what in the floorplan
causes either was not analysed. The low-rate and back-pressure workloads
are ``signoff/lodos_fex_4.0_lowrate.toml`` and
``signoff/lodos_fex_4.0_backpressure.toml``; the back-pressure workload is
the held-records case, with ``hit_ready`` low until the FIFO is full and
windows are lost and then high until it has drained. At the sign-off
workload the FIFO is bypassed, and its macro draws 0.025 mW, idle.

Views of release 4.0
--------------------

``build/r40/views`` of release run 13. LEF, Liberty, SDC and the spare list
are committed in ``views/4.0/`` and equal these byte for byte; the sign-off
rebuilt check holds them. The GDS digest is recorded in
``eco/4.0_gds.sha256``. The SPEF files hold the time of the extraction, so
their digests change from run to run. Each Liberty view was written in a
session with only its corner's libraries loaded.

============================  ==========  ================================================================
file                               bytes  SHA-256
============================  ==========  ================================================================
``lodos_fex.gds``             48,457,714  0038fa3989d51dc79937b6a292d39c7be6b9f3bbea0b1d98da35ded5f83ad856
``lodos_fex.lef``                166,708  e23e888a55a2c895910f325b35bcc0eb464e0636103eae7558749fb68e485f71
``lodos_fex.v``                4,955,137  b867679da11683484da4dbc22e056d2db652d3b8f85b1afa2b17bb18cb6335a6
``lodos_fex_fast.spef``       41,029,061  8b752d1266e5d638c69537121e5cf142e2d8b78f8ed4f0b1b33b1a9a14c90ae3
``lodos_fex_func.sdc``           151,985  d1651d2eb9dee2ee3006d35fd61f431539767a5a9df347c778f718cd9297c82a
``lodos_fex_func_fast.lib``      880,242  5194df21b9d8eba276b6ff5c1f155fc3329b7336a6a898dacfdb2312fdfc6d2f
``lodos_fex_func_slow.lib``      880,131  d1643c139a4b9f9ca5bcec029fb9b543e7a8746e26b43822fd267361c2769a69
``lodos_fex_nominal.spef``    60,858,824  4ce9f6d0537cf371a6b6644fd951f2a459d40f0e3cf3dcb562202b2f9ecc95ca
``lodos_fex_shift.sdc``          132,422  ccf0dc6f7e4dc541d3bfa639f1aca590e5c2ac4f29b485952083e10692c24a59
``lodos_fex_shift_fast.lib``     881,832  6208c9a26c1aaf980fe6049856a865b5f5addf5f001569a51903ba7950c433c1
``lodos_fex_shift_slow.lib``     881,745  2fc9c3f21dcbb785ef4dd5c16cfee5971bc990cb824d7399576184c1f6db7ef3
``lodos_fex_slow.spef``       41,029,061  e0919622d7b2c6fdbae6c696a91f6da550051d1b9beef04fad6416c21ea107d8
``lodos_fex_spares.txt``          49,023  ab9fc3a450f3323a4f89f1eb3e82c8adddd7fa11ddf38a03515f72d93d95b913
============================  ==========  ================================================================

CI dry runs
-----------

Dry runs of ``.ci/run`` from clean clones with an empty ``HOME``, each
alone on the machine:

==========  ==================  ==========  =====================================================
commit      steps passed        time        failed
==========  ==================  ==========  =====================================================
9fd150c     16 of 17            21 min      ``ci-scan-capture``: no model of the 1024x64 macro
                                            (fixed in b93565d; the step then passed in that clone)
75d40a5     15 of 17            19 min      ``bench-saturation``, ``bench-jitter``: the long
                                            benches took release 4.0's case arguments
                                            (fixed in c1007ea)
c1007ea     17 of 17            17 min      none
37c8c9a     18 of 18            17 min      none (after release run 15; ``reset-pulse`` is the
                                            new step)
0bd7aeb     18 of 18            19 min      none (after release run 16, on the machine of
                                            15 cores)
==========  ==================  ==========  =====================================================

CI's steps on release 4.0 are its source checks (lock, design, the twelve
runs of its list, coverage and mutants), its flow to global placement with
the floorplan check, equivalence, the early sign-off run and scan capture,
and, beside them, the lockstep, FIFO and ``strobe_spacing`` benches and
release 3.0's APB hold bench on its RTL.
