Release 2.0: release run 8
==========================

Release 2.0 is the release 1.1 RTL in a die of 1,477.44 by 994.14 um, with
spare cells and the block slew limit (specification, section *Release 2.0
outline*; the floorplan trials and the runs that closed the layout are in
``outline-2.0.rst``). Release run 8 ran ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of commit 61281d1, with ``build/`` empty, and took 78
minutes. In order it built release 1.0 and signed it off, checked its GDS
against ``eco/released_gds.sha256``, built the release 1.1 ECO from a copy of
that database, checked its GDS against ``eco/eco_gds.sha256``, signed it off,
and built and signed off release 2.0. The sign-off lines::

    SIGNOFF PASS lodos_fex: 31 passed; not applicable: frozen, levels, faults
    eco: released GDS matches its record
    eco: release 1.1 GDS matches its record
    SIGNOFF PASS lodos_fex_eco: 33 passed; not applicable: levels
    SIGNOFF PASS lodos_fex_2.0: 31 passed; not applicable: frozen, levels, faults

Every project check passed on all three layouts (floorplan with the 2.0
targets, scan shift and capture, reset-X, clock tree, broadcast and worst
paths). The 2.0 build of release run 8 gave the same final DEF, byte for
byte, as the working build from which ``views/2.0/`` was committed.

Release 1.0 against release 2.0
-------------------------------

Sign-off figures of release run 8, each release under its own
configuration. Power is at the typical corner on the sign-off workload.

=====================================  ==============  ==============
figure                                 release 1.0     release 2.0
=====================================  ==============  ==============
die area, um2                          1,730,593       1,468,782
core, um                               1,580.64 x      1,457.28 x
                                       1,058.40        971.46
standard cells, um2                    639,857         645,959
placed cells                           34,000          34,687
cells and macros over the core         60.8%           72.2%
standard cells over the free rows      51.6%           66.0%
wire length, um                        2,049,678       2,103,967
wire capacitance, slow corner, pF      338.5           376.2
power, mW                              23.36           21.74
clock power, mW                        7.26            5.39
sequential / combinational power, mW   10.14 / 2.33    10.16 / 2.55
clock insertion delay, slow, ns        2.82            2.00
clock skew, slow, ns                   0.27            0.55
static IR drop                         0.048%          0.058%
worst setup slack, ns                  +0.197          +0.389
worst hold slack, ns                   +0.086          +0.073
=====================================  ==============  ==============

Release 2.0 spends 0.6% more cell area and 2.6% more wire than release 1.0
in 15% less die. Its clock tree, built with its cells up to 500 um apart,
draws 1.9 mW less, which pays for the slew limit's repair buffers and the
spares. Its skew is larger, since the tree aims at the registers' slew and
not at the last picoseconds of skew, and the hold repair covers it.

Worst slack in ns of each path class of the functional mode, from
``make worst-paths`` on each layout at each corner's sign-off extraction
(``build/flow/main`` and ``build/flow/r2``, ``reports/paths``)::

    =====  ======  ================================  =====  ===========  ===========
    mode   corner  path class                        check  release 1.0  release 2.0
    =====  ======  ================================  =====  ===========  ===========
    func   slow    sample packer bank write data     setup        0.195        0.977
    func   slow    sample packer bank write data     hold         0.388        0.416
    func   slow    SRAM read capture                 setup        1.039        0.396
    func   slow    SRAM read capture                 hold         4.466        4.470
    func   slow    SRAM inputs                       setup        1.149        0.921
    func   slow    SRAM inputs                       hold         0.414        0.257
    func   slow    discriminator sum to trigger      setup        0.542        0.398
    func   slow    discriminator sum to trigger      hold         0.375        0.331
    func   slow    extractor                         setup        0.547        0.536
    func   slow    extractor                         hold         0.324        0.344
    func   slow    crossing apb_pclk to clk          setup        4.404        6.453
    func   slow    crossing apb_pclk to clk          hold          none         none
    func   slow    crossing clk to apb_pclk          setup        6.294        6.352
    func   slow    crossing clk to apb_pclk          hold          none         none
    func   slow    scan data inputs                  setup        3.590        3.914
    func   slow    scan data inputs                  hold         0.324        0.331
    func   slow    input ports                       setup        0.823        0.498
    func   slow    input ports                       hold         0.309        0.316
    func   slow    output ports                      setup        1.951        2.117
    func   slow    output ports                      hold         0.425        0.405
    func   slow    reset recovery and removal        setup        1.340        1.431
    func   slow    reset recovery and removal        hold         0.480        0.431
    func   fast    sample packer bank write data     setup        4.425        4.702
    func   fast    sample packer bank write data     hold         0.129        0.136
    func   fast    SRAM read capture                 setup        4.764        4.553
    func   fast    SRAM read capture                 hold         1.610        1.551
    func   fast    SRAM inputs                       setup        4.679        4.649
    func   fast    SRAM inputs                       hold         0.108        0.073
    func   fast    discriminator sum to trigger      setup        4.338        4.286
    func   fast    discriminator sum to trigger      hold         0.106        0.099
    func   fast    extractor                         setup        4.306        4.347
    func   fast    extractor                         hold         0.112        0.106
    func   fast    crossing apb_pclk to clk          setup        6.858        6.865
    func   fast    crossing apb_pclk to clk          hold          none         none
    func   fast    crossing clk to apb_pclk          setup        6.807        6.831
    func   fast    crossing clk to apb_pclk          hold          none         none
    func   fast    scan data inputs                  setup        4.543        4.675
    func   fast    scan data inputs                  hold         0.086        0.080
    func   fast    input ports                       setup        2.292        2.233
    func   fast    input ports                       hold         0.089        0.080
    func   fast    output ports                      setup        2.807        2.869
    func   fast    output ports                      hold         0.108        0.134
    func   fast    reset recovery and removal        setup        4.739        4.709
    func   fast    reset recovery and removal        hold         0.168        0.146
    =====  ======  ================================  =====  ===========  ===========

The SRAM read capture class lost 0.64 ns (bank 0's read path, see the
outline record), and the sample packer's bank write data, release 1.0's
worst class, gained 0.78 ns now that the sample packer sits beside the
stack. The stall, strobe and threshold broadcasts keep +0.79, +1.94 and
+1.38 ns of setup at the slow corner and +0.42, +0.25 and +0.18 ns of hold
at the fast corner.

Views of release 2.0
--------------------

``build/r2/views`` of release run 8. LEF, Liberty, SDC and the spare list are
committed in ``views/2.0/`` and held to these by the sign-off rebuilt check.

==============================  ==========  ================================================================
file                            bytes       SHA-256
==============================  ==========  ================================================================
``lodos_fex.gds``               46,982,296  6e1ca445bdc4b75abb896dbacf320da2282ce6eb9a5e8852398a18acf7b78b78
``lodos_fex.lef``                  155,842  8125f7d9d41d0b92255afd21dacc97a111e5785fa4f79a9f78ec8d93315a99a6
``lodos_fex.v``                  4,664,110  f2c9d22ddfffe8ab637d7af1823c3d882c94119c0e50b0cc4bf2b1e27e7452fc
``lodos_fex_fast.spef``         39,611,305  c1eae250add534d17e8c27790b23e68e3f7e863d17b38afbe0dd9d29e7eaac26
``lodos_fex_func.sdc``             133,712  e375cb383f274842d5908d36eefc8248c1bba98c3647a50272784db8ad2abe5e
``lodos_fex_func_fast.lib``        991,080  117b1c5a0fdf7743104392e9b4b9e1b8501ce49a7a2fefdf3c48143531bb8c81
``lodos_fex_func_slow.lib``        989,086  34dd49b9a37b8b34e5f1b6400bc2c5e997c14e7f6a481ce21952304ec489e026
``lodos_fex_nominal.spef``      55,232,119  3f428cd76a00a2a72777b0b9dad9f43f485305a3259b2f9aa8fc7ad16bfca99b
``lodos_fex_shift.sdc``            134,250  ae2042fe15f00322b162460b4d18a4641da042f7a23defc9f1c21694278bfe93
``lodos_fex_shift_fast.lib``       992,942  689357a296fa0c5cbc75b95146424e665b2e0a3e9a409f53d415f19e323cae13
``lodos_fex_shift_slow.lib``       990,994  2499dacc8173b32b6bc49cb82a56741824503b3a20e72f2d76a919a66a05f79d
``lodos_fex_slow.spef``         39,611,305  5a314037b23cb04379334bf8d5b8aa16e2d898c3f855d34a0546d1fa1c3d8cae
``lodos_fex_spares.txt``            49,095  0466983fe3c3fa65cde064162ef305f247ed1a16767d4fd6094c369d8602ec57
==============================  ==========  ================================================================
