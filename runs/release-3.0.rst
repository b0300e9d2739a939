Release 3.0: release run 10
===========================

Release 3.0 is the 160 MHz speed grade of release 2.1 in release 2.0's
outline and pins (specification, section Release 3.0 speed grade; the trials
are recorded in ``speed-3.0.rst``). Release run 10 ran ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit 67341c2, with
``build/`` empty, and took 142 minutes. In order it built and signed off
release 1.0, checked its GDS, built the release 1.1 ECO from a copy of that
database, checked its GDS and signed it off, built and signed off release
2.0, checked its GDS, built the release 2.1 ECO from a copy of that
database, checked its GDS and signed it off, and built and signed off
release 3.0. The sign-off lines::

    SIGNOFF PASS lodos_fex: 31 passed; not applicable: frozen, levels, faults
    eco: released GDS matches its record
    eco: release 1.1 GDS matches its record
    SIGNOFF PASS lodos_fex_eco: 33 passed; not applicable: levels
    SIGNOFF PASS lodos_fex_2.0: 31 passed; not applicable: frozen, levels, faults
    r21: release 2.0 GDS matches its record
    r21: release 2.1 GDS matches its record
    SIGNOFF PASS lodos_fex_2.1: 33 passed; not applicable: levels
    SIGNOFF PASS lodos_fex_3.0: 31 passed; not applicable: frozen, levels, faults

Every project check passed on all five layouts. On release 3.0 these were
the LEF check against release 2.0, the floorplan check with release 2.0's
outline and spare targets, scan shift and capture, reset-X, clock tree,
broadcast and worst paths::

    compare_lef: PASS, SIZE 1477.44 BY 994.14 and 361 pins (533 shapes) equal views/2.0/lodos_fex.lef
    scan-check PASS: 8 chains of 708 to 708 flops, 2 lockup latches, 772 shift cycles with apb_pclk 5 and 35 ns behind clk
    scan-capture-check PASS: 169 closed gates, 4765 flops behind them held

The APB hold runs and the lockstep bench joined ``make signoff-3.0`` after
this run. Both passed in the CI dry run from a clean clone of ff4cbde with an
empty ``HOME``, which ran all 13 steps in 953 s beside this run. A second
dry run, from a clean clone of 43aa9e2 after the records were written, passed
all 13 steps in 1,059 s on its own. The kit's
extra DRC rules ran on the same layout, without the release bars, in run
extra-drc-3.0 and found nothing.

Release 2.1 against release 3.0
-------------------------------

Sign-off figures of release run 10, each release under its own
configuration. Power is at the typical corner on the sign-off workload, at
each release's clock.

=====================================  ==============  ==============
figure                                 release 2.1     release 3.0
=====================================  ==============  ==============
``clk`` period, ns                     7.142           6.25
die area, um2                          1,468,782       1,468,782
placed cells                           34,687          37,059
cell area, um2                         645,959         668,071
wire length, um                        2,104,915       2,121,104
power, mW                              21.82           25.61
clock power, mW                        5.42            6.71
clock buffers, both trees              1,155           1,175
clock skew, slow, ns                   0.55            0.36
clock latency, slow, ns                2.00            2.04
static IR drop                         0.058%          0.043%
worst setup slack, ns                  +0.389          +0.307
worst hold slack, ns                   +0.073          +0.076
coverage, lines and branches           100%, 100%      100%, 100%
mutants, all and control               93.3%, 100%     93.3%, 100%
window rate, cycles                    14.45           14.45
=====================================  ==============  ==============

Release 3.0 draws 17% more than release 2.1, against the 14% that the
faster clock alone would give: its cells grew by 7% (the repair of the
shorter period and the plan's changes), and its clock trees by 20 buffers.
Both mutation runs keep survivors 1 and 13 (README, Open weaknesses).

Views of release 3.0
--------------------

``build/r3/views`` of release run 10. LEF, Liberty, SDC and the spare list
are committed in ``views/3.0/`` and held to these by the sign-off rebuilt
check. The GDS digest is recorded in ``eco/3.0_gds.sha256``. The SPEF files
hold the time of the extraction, so their digests change from run to run.

==============================  ==========  ================================================================
file                                 bytes  SHA-256
==============================  ==========  ================================================================
``lodos_fex.gds``               48,785,332  ed6166baae8fa1aa2e6e4aaf59a17310307a9de2897c17fb01031822af11d311
``lodos_fex.lef``                  155,844  afb9b8a786dad0da17a218150b40f53b7dffbcce427f4f5abfb07de3e848df46
``lodos_fex.v``                  4,901,629  d9ebc36f1c1374a49e3c7823cc5c50af424353da448120876194be0b39a23c60
``lodos_fex_fast.spef``         41,402,934  c5f11199934dca67cc5a7a91f34923d02c808a06568cb2083bc1fc7e0b076225
``lodos_fex_func.sdc``             130,962  6da49f4d30b5a07c87656e23e768e2741f464ae56ee783b311bd54015e080d2c
``lodos_fex_func_fast.lib``        862,342  aa25a2db4438e7db5f7ccc57947cebfb9feb57d38650e68554a402c1ad171945
``lodos_fex_func_slow.lib``        864,563  952f623b25bfa8f1cd014e4af9a75245bd80be17faa553d3aa40f973547c89f4
``lodos_fex_nominal.spef``      57,622,166  4611028047581b774a1da4e50b44179c8557722e8bacccf752018560ce1fc492
``lodos_fex_shift.sdc``            129,248  aa331e57de000421b4e2f0226ec9ad5cafeaf739eea1de233d1b17562a3a47b7
``lodos_fex_shift_fast.lib``       863,859  eadc057f3d9849acc9573287e04c7073a641f3f3093de7c3c2cbacdbbe8a6e52
``lodos_fex_shift_slow.lib``       866,132  b8d78a10dcd503f428261f7e2eefbc32c80d24a1aecf3650d840ec7890a25882
``lodos_fex_slow.spef``         41,402,934  06e7b8aac3be7c2492d283f83f2c537c63530b11611a945b30275a80c8339577
``lodos_fex_spares.txt``            49,095  3df618ea86487bc69ab1238ea9612e4cf6ab014a64548f15c916a6510a61c1fc
==============================  ==========  ================================================================
