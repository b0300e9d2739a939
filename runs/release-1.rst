Release run 1
=============

The fixes after sign-off run 1 were checked by a second run on the working
tree (29 checks passed, ``record`` open because ``runs/signoff.csv`` did not
exist yet). Then ``make signoff SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit ad54793, from synthesis to views and the whole sign-off,
in 48 minutes. It is the first run that signs the design off::

    PASS  crossings    11 of 11 items passed, 144 s
    PASS  electrical   19 of 19 items passed, 158 s
    PASS  slack        42 of 42 items passed, 165 s
    PASS  ir           2 of 2 items passed, 685 s
    PASS  lvs          11 of 11 items passed, 892 s
    PASS  drc          3 of 3 items passed, 2695 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_window_cycles=14.45 synth_cells=26490 cell_area_um2=6.6305e+05
             wire_length_um=2.1081e+06 power_mw=24.396 setup_slack_ns=0.57819
             hold_slack_ns=0.034438
    SIGNOFF PASS lodos_fex: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The checkout stood in a folder without the locked limits beside it, so the
lock check had nothing to compare there; CI compares them on every landing.
The record check wrote ``runs/signoff.csv`` in this run, which later runs are
held to. The project's own reports passed on the same layout: the clock tree
report (5,539 registers at 2.59 to 2.90 ns slow, skew 0.31 ns, SRAM taps 0.23
to 0.48 ns ahead), the floorplan and scan check (eight chains of 698 to 704
flops), and the broadcast report. The numbers of the layout equal those of
the working-tree run, stage by stage.

================  ===============  ===============
figure            sign-off run 1   release run 1
================  ===============  ===============
setup slack       +0.565 ns        +0.578 ns
hold slack        +0.034 ns        +0.034 ns
slew misses       2 pins           0
crossings         3 unlisted       0
power             24.39 mW         24.40 mW
verdict           FAIL             PASS
================  ===============  ===============

Release run 2
-------------

``make signoff`` then ran again on a clean checkout of commit f787651, this
time in a folder with the locked limits beside it, in 40 minutes. The layout
figures equal those of release run 1, and the two checks that had nothing to
judge before now pass::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 2202 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS lodos_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
