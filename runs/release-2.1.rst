Release 2.1: release run 9
==========================

Release 2.1 is the APB reset fix as a metal-only ECO on the routed release
2.0 database (specification, section Release 2.1 reset fix; the ECO's run is
recorded in ``eco-2.1.rst``). Release run 9 ran ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit 4b5fb8e, with
``build/`` empty, and took 103 minutes. In order it built and signed off
release 1.0, checked its GDS, built the release 1.1 ECO from a copy of that
database, checked its GDS and signed it off, built and signed off release
2.0, checked release 2.0's GDS against ``eco/2.0_gds.sha256``, and built the
release 2.1 ECO from a copy of that database and signed it off. The sign-off
lines::

    SIGNOFF PASS lodos_fex: 31 passed; not applicable: frozen, levels, faults
    eco: released GDS matches its record
    eco: release 1.1 GDS matches its record
    SIGNOFF PASS lodos_fex_eco: 33 passed; not applicable: levels
    SIGNOFF PASS lodos_fex_2.0: 31 passed; not applicable: frozen, levels, faults
    r21: release 2.0 GDS matches its record
    SIGNOFF PASS lodos_fex_2.1: 33 passed; not applicable: levels

Every project check passed on all four layouts. On release 2.1 these were
the netlist check, the floorplan check with the spares in use, scan shift
and capture, reset-X, clock tree, broadcast, worst paths, the fix's paths
and the APB reset sweep::

    netlist check PASS
    scan-check PASS: 8 chains of 701 to 702 flops, 2 lockup latches, 766 shift cycles
    apb_reset_race: scan_mode 0, 231 trials, resets 0.30 to 2.60 ns ahead of the taking edge, 0 failed
    apb_reset_race: scan_mode 1, 231 trials, resets 0.30 to 2.60 ns ahead of the taking edge, 0 failed

(each sweep line once for the slow and once for the fast corner). The 2.1
GDS of release run 9 is the one that run extra-drc-2.1b checked with the
kit's extra rules.

Release 2.0 against release 2.1
-------------------------------

Sign-off figures of release run 9, each release under its own
configuration. Power is at the typical corner on the sign-off workload.

=====================================  ==============  ==============
figure                                 release 2.0     release 2.1
=====================================  ==============  ==============
die area, um2                          1,468,782       1,468,782
cells added, removed, resized, moved   n/a             0, 0, 0, 0
nets routed again                      n/a             19
wire length, um                        2,103,967       2,104,915
power, mW                              21.74           21.82
clock power, mW                        5.39            5.42
static IR drop                         0.058%          0.058%
clock skew, slow, ns                   0.55            0.55
worst setup slack, ns                  +0.389          +0.389
worst hold slack, ns                   +0.073          +0.073
coverage, lines and branches           100%, 100%      100%, 100%
mutants, all and control               96.7%, 100%     93.3%, 100%
=====================================  ==============  ==============

Release 2.1 draws 0.08 mW more, 0.06 mW of it in the clock: the request
registers now take the clock at every idle ``apb_pclk`` edge. Its mutation
run left two survivors: 13, as before, and 1, the acknowledge synchronizer's
first flop without its reset, which release 2.0's run proved equivalent
(see ``eco-2.1.rst``).

Views of release 2.1
--------------------

``build/r21/views`` of release run 9. Liberty, SDC and the spare list are
committed in ``views/2.1/`` and held to these by the sign-off rebuilt check.
The LEF equals release 2.0's, byte for byte (``views/2.0/lodos_fex.lef``).

==============================  ==========  ================================================================
file                                 bytes  SHA-256
==============================  ==========  ================================================================
``lodos_fex.gds``               46,989,890  2ad9c2ca49322de58d9ab55339686e9f72ac41512c9ab01948ec8916299fc869
``lodos_fex.lef``                  155,842  8125f7d9d41d0b92255afd21dacc97a111e5785fa4f79a9f78ec8d93315a99a6
``lodos_fex.v``                  4,664,300  47b2dcf6c3aaa34d5387d1a880bc501b72ea84f2415e19f4bd946a1ff8d1416f
``lodos_fex_fast.spef``         39,624,852  4e15abf367cd154260ec9cd5b8ce00ce3045f0046e06b4e344f2ad5544a77816
``lodos_fex_func.sdc``             133,712  e375cb383f274842d5908d36eefc8248c1bba98c3647a50272784db8ad2abe5e
``lodos_fex_func_fast.lib``        991,412  125627d0939f85ba6cc11f940bda3e76f5696ce92d0f6b09ef0442c3dd635940
``lodos_fex_func_slow.lib``        988,901  2c343e00ae9aa02e73302269cc21eecd6e34c5d833667cbbcfd30ca71329d854
``lodos_fex_nominal.spef``      55,257,456  b2d31d9bf498e010fe53f9be4499761e14d82431e598d41f5caf0c70c5e8b7a5
``lodos_fex_shift.sdc``            134,250  ae2042fe15f00322b162460b4d18a4641da042f7a23defc9f1c21694278bfe93
``lodos_fex_shift_fast.lib``       993,336  2fe49eab7b9a39e5e658e2e9911332f6d71b44b42d01dc55054c49709a0f1f45
``lodos_fex_shift_slow.lib``       990,828  1c42ff2b1c8f8b9f30e8ca5fb8a75966bb73ab66dd015a4aeaae75b84a625acd
``lodos_fex_slow.spef``         39,624,852  2e0b8f7a240959dec5e8244b0519dd3b701c779d154923e30e0d5b7ed505ff9a
``lodos_fex_spares.txt``            53,975  629d3b9c30a0a6a96436452eb9c4407cf42e5551a069d355cb2f9855c0ec8650
==============================  ==========  ================================================================
