Release 1.0
===========

Release 1.0 of lodos-fex is commit b4b9efb. Release run 6 checked it out
clean, beside the locked limits, with ``build`` linked to an empty cache
folder, and ran ``make signoff SIGNOFF_FLAGS=--release``, the whole build from
synthesis to GDS and views followed by the sign-off command under the release
bars and the project's own checks. It took 16 minutes and passed. Release
run 5, the same command on a clean checkout of 90ef6b7 (the same design,
constraints and flow, with fewer tests and documents), passed the same way
and serves as the second clean build below.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 216 s
    PASS  slack        42 of 42 items passed, 240 s
    PASS  coverage     3 of 3 items passed, 280 s
    PASS  gatesim      24 of 24 items passed, 439 s
    PASS  mutants      2 of 2 items passed, 567 s
    PASS  ir           2 of 2 items passed, 582 s
    PASS  rtl          7 of 7 items passed, 652 s
    PASS  lvs          11 of 11 items passed, 680 s
    PASS  drc          3 of 3 items passed, 775 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lodos_fex: 31 passed; not applicable: frozen, levels, faults

The other 17 checks (size, placement, structure, antenna, crossings, equiv,
grid, parasitics, electrical, corners, macros, exceptions, constrained,
clocks, sdc, power, routing) passed too. ``frozen``, ``levels`` and
``faults`` have nothing to judge: the configuration freezes nothing, no
macro is a hardened block of this project, and no fault is listed.
``signoff/pending`` is empty. Notes that the command printed and that bear on
the result:

- drc: the kit's extra rules were not run, as the release bars leave them out
  for a block of over 10,000 cells. They passed on the same layout in run
  closure-0, without the release bars. Density was not checked.
- rtl: 31 of 18,080 compare points rest on 20,000 random cycles, not on a
  proof (bits of ``u_extractor.cmp_charge``).
- mutants: survivors 13 and 26, as in ``runs/closure.rst``.

Project checks
--------------

All passed on the final layout of the run:

==========================  ========================================================================
check                       result
==========================  ========================================================================
floorplan                   ``check_floorplan.py: PASS``; utilization 60.8% (cells and macros over
                            the core), 51.6% (cells over the free core)
scan shift                  ``scan-check PASS: 8 chains of 701 to 702 flops, 2 lockup latches``
scan capture                ``scan-capture-check PASS: 106 closed gates, 4556 flops behind them held``
four-state reset            ``reset-x-check PASS: rtl and netlist``
clock tree                  ``PASS tree on every clock`` at slow and fast; ``clk`` skew 0.249 / 0.124
                            ns, SRAM taps 0.24 to 0.38 ns ahead at slow
broadcast                   stall +1.024 / +4.601 ns setup, +1.065 / +0.372 ns hold, 1,679 registers;
                            strobe +1.304 / +4.737, +1.236 / +0.438, 2,518; threshold +1.230 /
                            +4.710, +0.460 / +0.136, 60 (slow / fast)
worst paths                 by class as in ``runs/worst-paths.rst``, the same slacks
==========================  ========================================================================

Views and their reproduction
----------------------------

The files of release run 6:

========================================  ==========  ================================================================
file                                      bytes       SHA-256
========================================  ==========  ================================================================
``build/views/lodos_fex.gds``             46,305,976  dcac9a11688539c5b52c511dcf3583b1cf31f7640ad984716e6f9fc4e70ac333
``build/flow/main/layout/final.v``        6,280,375   3e674b2629a0097df1023f465d4f87fa596462d0f8e1bd913d630cc946407ba4
``build/views/lodos_fex.v``               4,572,551   a46953497b8ec5f57416e6287c9ab3f047ac08580aebd0b21ece157850608c35
``build/views/lodos_fex_nominal.spef``    51,695,658  90ea5e516b8e73da52e74eac9ac3fb1d13fa3bee9b3a270d374a13858ac0fb7f
``build/views/lodos_fex_slow.spef``       38,039,880  ac53353fc02a571becbec4a6cbdb8f6413b10164bed678f375d016e104e7c5ab
``build/views/lodos_fex_fast.spef``       38,039,880  d00c8d2df37ecbd40a15b7067b902d4dbd43336ea8b3da7b293c80668b13bf24
``build/views/lodos_fex.lef``             158,446     638cfb853e6b97f0da32998c53554182702e3c1b98f56b25dfac753972b353fa
``build/views/lodos_fex_func_slow.lib``   1,143,858   d6147ce754842ed547e6ba656bb30142759a13bba416f379b54083fac1ed1182
``build/views/lodos_fex_func_fast.lib``   1,148,639   5ceac82fb665add62e11a8d729c42e31a3307a03fec77555de4e13bc763f2529
``build/views/lodos_fex_shift_slow.lib``  1,147,752   9809b2e7dd41aed1cb19ad8ef133daa85e2e8031a5cb2a3f1dc2b567b049ebf7
``build/views/lodos_fex_shift_fast.lib``  1,152,542   7a5e4b27c9e531190563a96711f040f2dd064eb98205ccc3ea09e35c145d56ae
``build/views/lodos_fex_func.sdc``        133,070     588af60e26671f041d1fef12668025262aaa4774298e358e8d4f74de53fb4ce9
``build/views/lodos_fex_shift.sdc``       133,610     0ada39ce030db4dd5e98aef44bb0667452eb8bf9b0d5f7db5f1f62644a509351
========================================  ==========  ================================================================

LEF, Liberty and SDC equal the committed files in ``views/`` byte for byte,
besides the rebuilt check's pass. Release runs 5 and 6 are two clean builds
at the flow's fixed eight threads. They gave the same bytes for every file
above except the two corner SPEFs, which differ only in their ``*DATE`` line
(the time at which the sign-off command extracted them). The project writes
the GDS without time stamps, and its own netlists and SPEF carry none.

Figures against the run table
-----------------------------

=======================  ==========  ==========  ==========
figure                   release-4   closure-0   release-6
=======================  ==========  ==========  ==========
setup slack, ns          +0.197      +0.197      +0.197
hold slack, ns           +0.086      +0.086      +0.086
cells, final layout      34,000      34,000      34,000
synthesized cells        26,592      26,592      26,592
power, mW                23.36       23.36       23.36
IR drop                  0.048%      0.048%      0.048%
die area, um2            1,730,593   1,730,593   1,730,593
coverage, lines          100%        100%        100%
coverage, branches       99.5%       99.5%       100%
mutants, all / control   90% / 95%   90% / 95%   93.3% / 100%
checks passed            30          30          31
=======================  ==========  ==========  ==========

The layout and its figures did not move from release run 4 to release 1.0;
coverage and mutants rose with the new tests, and the rebuilt check joined
the run with the committed views.
