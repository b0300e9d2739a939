Release 3.1: release run 12
===========================

Release 3.1 is the power recovery of release 3.0 in release 3.0's outline
and pins (specification, section Release 3.1 power recovery; the breakdown
and trials are recorded in ``power-3.1.rst``). Release run 12 ran ``make
signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit fb18328,
with ``build/`` empty, and took 93 minutes. It ran three lanes side by
side: release 1.0 then the release 1.1 ECO from a copy of its database,
release 2.0 then the release 2.1 ECO from a copy of its database, and
release 3.0 then release 3.1, each built, checked against its recorded GDS
and signed off under its own configuration. The sign-off lines::

    SIGNOFF PASS lodos_fex: 31 passed; not applicable: frozen, levels, faults
    eco: released GDS matches its record
    eco: release 1.1 GDS matches its record
    SIGNOFF PASS lodos_fex_eco: 33 passed; not applicable: levels
    SIGNOFF PASS lodos_fex_2.0: 31 passed; not applicable: frozen, levels, faults
    r21: release 2.0 GDS matches its record
    r21: release 2.1 GDS matches its record
    SIGNOFF PASS lodos_fex_2.1: 33 passed; not applicable: levels
    r3: release 3.0 GDS matches its record
    SIGNOFF PASS lodos_fex_3.0: 31 passed; not applicable: frozen, levels, faults
    r31: release 3.1 GDS matches its record
    SIGNOFF PASS lodos_fex_3.1: 31 passed; not applicable: frozen, levels, faults

Every project check passed on all six layouts but one: on release 3.0, the
lockstep bench's wrap run reached its time limit of 240 s (6 of 7 runs
passed), so ``make signoff`` ended with exit 1. The machine was then also
running release run 11 and a CI dry run. The same target on the same
checkout and build, run alone right after, passed all seven runs, the wrap
run in 84 s; the limit is now 600 s (commit 8a8b954). Release 3.1's own
lockstep wrap run took 254 s of its 600 s in the same run. On release 3.1 the
project's checks were
the GDS record, the LEF check against release 3.0, the port-timing check of
the input hold margins, the APB hold runs, the lockstep bench against
release 3.0, the counter unit bench with its nine planted faults, the
placed netlist's equivalence with release 3.1's RTL and with release 3.0's,
the floorplan check, scan shift and capture, reset-X, clock tree, broadcast,
worst paths and the power breakdown at both workloads::

    r31: release 3.1 GDS matches its record
    compare_lef: PASS, SIZE 1477.44 BY 994.14 and 361 pins (533 shapes) equal views/3.0/lodos_fex.lef
    port_timing: every input hold margin is 0 or more
    hold    scan_mode 1  PASS  246 trials, 0 errors
    hold    scan_mode 0  PASS  276 trials, 0 errors
    lockstep-3.1: 7 passed, 0 failed
    counters faults: 9 caught, 0 missed
    counters-3.1 PASS
    [eqcheck] Verdict: EQUIVALENT (exit 0) (placed netlist against release 3.1's RTL)
    [eqcheck] Verdict: EQUIVALENT (exit 0) (placed netlist against release 3.0's RTL)
    check_floorplan.py: PASS on build/flow/r31/layout/final.def
    scan-check PASS: 8 chains of 706 to 710 flops, 2 lockup latches, 774 shift cycles with apb_pclk 5 and 35 ns behind clk
    scan-capture-check PASS: 194 closed gates, 5041 flops behind them held
    reset-x-check PASS: rtl and netlist, hit_valid, apb_pready and apb_pslverr known over 73 clk and 27 apb_pclk cycles from reset, hit_data whenever hit_valid is 1
    power breakdown: 21.03 mW; clock network 5.91, registers 8.12, SRAMs 4.08, logic 2.92 mW
    power breakdown: 16.16 mW; clock network 5.32, registers 6.48, SRAMs 2.04, logic 2.31 mW

Release run 11, from commit 93b6ca8, had passed the same way but for one
check: the release 1.1 ECO's faults check, whose netlist fault found no
release 1.0 netlist in the sign-off's copy of the project. With all six
releases built, the project passed 3 GB, and the sign-off copies a project
of that size without its large built files. The fault now names the file
it needs (commit fb18328), and release run 12 was started afresh. Release
run 11 gave release 3.1 **SIGNOFF PASS** under the release bars with the
same figures as run r31 and release run 12.

CI dry runs from clean clones with an empty ``HOME``: from fb18328 beside
this run, 15 of 15 steps passed in about 37 minutes; from 8a8b954, with
release 3.0's lockstep limit raised, 15 of 15 passed in 1,090 s on their
own. A first dry run, from 93b6ca8 beside release run 11, failed only
release 3.1's lockstep wrap run at its then limit of 300 s.

The kit's extra DRC rules ran on run r31's final layout (the sign-off's
drc check without the release bars, 862 rules, clean), and release run 12
rebuilt that GDS byte for byte (``eco/3.1_gds.sha256``).

Release 3.0 against release 3.1
-------------------------------

Sign-off figures of release run 12, each release under its own
configuration. Power is at the typical corner on the sign-off workload, at
160 MHz.

=====================================  ==============  ==============
figure                                 release 3.0     release 3.1
=====================================  ==============  ==============
``clk`` period, ns                     6.25            6.25
die area, um2                          1,468,782       1,468,782
placed cells                           37,059          37,867
cell area, um2                         668,071         676,758
wire length, um                        2,121,104       2,114,389
power, mW                              25.61           21.03
clock power, mW                        6.71            5.78
power at the low rate, mW              20.55           16.16
clock buffers, both trees              1,175           1,267
clock skew, slow, ns                   0.36            0.51
clock latency, slow, ns                2.04            2.03
static IR drop                         0.043%          0.055%
worst setup slack, ns                  +0.307          +0.124
worst hold slack, ns                   +0.076          +0.063
coverage, lines and branches           100%, 100%      100%, 100%
mutants, all and control               93.3%, 100%     93.3%, 100%
window rate, cycles                    14.45           14.45
scan chains, flops                     708 to 708      706 to 710
=====================================  ==============  ==============

Release 3.1 draws 18% less than release 3.0 at the workload and 21% less
at the low rate, for 2% more cells (the 33 gates, their tree branches and
the hold delay behind the padded inputs).

Views of release 3.1
--------------------

``build/r31/views`` of release run 12. LEF, Liberty, SDC and the spare list
are committed in ``views/3.1/`` and held to these by the sign-off rebuilt
check. The GDS digest is recorded in ``eco/3.1_gds.sha256``. The SPEF files
hold the time of the extraction, so their digests change from run to run.

============================  ==========  ================================================================
file                               bytes  SHA-256
============================  ==========  ================================================================
``lodos_fex.gds``             48,682,084  1797114c6848a226386bd0ec67ac71b37ebf02c33cf49201a90b604d7fbd6975
``lodos_fex.lef``                165,508  7409db3d92c04182b2e2213c4265b052528730b1e4723ea4297f19e779df8526
``lodos_fex.v``                4,990,809  1695b29e474bba5e795f937f0f6327f4af0e471492ebaa2f3f44b8711760afb3
``lodos_fex_fast.spef``       40,666,285  0f8ab3be82cf287353a9f1eba0e0bf412228a97845f52bcd5aefe233097bf18c
``lodos_fex_func.sdc``           138,288  2794fdfd87e700143ff227ed540d97bf4cee149e71a332a8b34aad97aaf14663
``lodos_fex_func_fast.lib``      860,247  576554afe7fb78a73c1d1e99ef6504d9b569c42d99aa0c0167320b9adcb55f0c
``lodos_fex_func_slow.lib``      864,746  bdf5f9a51ba73a3c3df33a557012ceb25cd4eb8125164a31119009a2c8ea00ec
``lodos_fex_nominal.spef``    57,607,135  a8fd83bfd7691ebf09957aefa417714a6ae4d4ad4a6bcfe6c056e46b0aa093d9
``lodos_fex_shift.sdc``          138,842  a1466be53c3ec2f431ba960d86f2f0718982cf0ef9ba798401a332168532fcc2
``lodos_fex_shift_fast.lib``     861,718  1919e0edf1457c5f124866d38d0ce6f3769709476cedd204e8f7475c5cf15a60
``lodos_fex_shift_slow.lib``     866,228  4a98e45f11b89e203039d26a665f6a621e91d0110f95c370fbcf11049e7bd0ab
``lodos_fex_slow.spef``       40,666,285  34f43abb7ff3376e23a4598e1291ae7b7e302d71accb2f7571cc429ecdad6076
``lodos_fex_spares.txt``          49,095  5977ea34c9e8e5890e47084a3891d9afe41e63cf7c2c782851007fb880576b84
============================  ==========  ================================================================
