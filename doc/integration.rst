lodos-fex integration notes
===========================

lodos-fex is delivered as one hard block, ``lodos_fex``, which the chip
places four times. These notes say what the chip must provide around it. The
ports and registers are described in the *lodos-fex interface*, and the
floorplan, budgets and clocking in the *lodos-fex specification*, section
Physical plan.

Views
-----

``make views`` builds every view from a clean checkout into ``build/views``,
after the whole layout flow. Nothing of it is committed.

==========================  ================================================
file                        contents
==========================  ================================================
``lodos_fex.gds``           layout, merged with the kit's cell and SRAM views
``lodos_fex.lef``           abstract: outline, pins, obstructions, supply pins
``lodos_fex_slow.lib``      timing model at slow_1p08V_125C
``lodos_fex_fast.lib``      timing model at fast_1p32V_m40C
``lodos_fex.v``             final netlist with scan chains and clock tree
``lodos_fex_nominal.spef``  extracted parasitics of the final layout
``lodos_fex.sdc``           functional-mode constraints of the block
==========================  ================================================

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without the driving cells of the ports, so
the fast model carries the fast clock-to-output times. The models describe
the functional mode. Scan shift is timed inside the block at 25 MHz.

Outline and pins
----------------

The block is a rectangle of 1,600.80 by 1,081.08 um. The sample bus enters on
the south edge in channel order, ``smp_data[0]`` at the west end. The hit port
leaves on the north edge. APB, ``ts_sync``, the scan pins, ``clk`` and
``rst_n`` are on the west edge, with ``clk`` and ``rst_n`` in its middle.
Signal pins and all signal routing use Metal1 to Metal5. TopMetal2 is free
over the whole block.

Supplies
--------

The block has one supply pair, VDD and VSS at 1.2 V nominal, with the SRAMs'
array supply joined to VDD inside. The supply pins are vertical TopMetal1
straps, 3 um wide, at a 50 um pitch per net over the full height of the
block. The chip connects them from horizontal TopMetal2 straps.

The block's static IR drop is analysed with the supply fed only where the
chip's TopMetal2 straps cross these pins. The analysis assumes TopMetal2
straps alternating VDD and VSS every 50 um, so each net is fed every 100 um
vertically and at every one of its TopMetal1 pins. The block's own limit is
3% of the supply from those points to its cells. The chip's drop up to those
points adds to it, so the chip's grid must be budgeted with the block's
figure in the README on top. A coarser TopMetal2 pitch than 100 um per net
raises the block's drop, and the block must then be analysed again.

Clocks and resets
-----------------

``clk`` (140 MHz) and ``apb_pclk`` (50 MHz) are asynchronous to each other,
and the block synchronizes everything that crosses between them. The clock
insertion delay of ``clk`` inside the block is about 2.7 ns at the slow
corner and 1.2 ns at the fast one. The port budgets count from the mean
arrival at the block's registers, so the chip's tree should balance to that
point, which the timing models include.

``rst_n`` and ``apb_presetn`` may be asserted at any time, without a clock,
and are released inside the block through their own synchronizers. Either
reset may be applied alone (see the interface, section Resets).

Test
----

With ``scan_mode`` at 1 the reset synchronizers pass their pins straight
through. ``scan_en`` selects shift and opens every clock gate. In capture
(``scan_en`` 0) each gate follows its functional enable, so patterns for the
enables of the strobe, stall and register writes must load those enables
through the chains like any other logic. Eight chains run
from ``scan_in[k]`` to ``scan_out[k]``, each of about 700 flops (within 10%
of each other), in the order that the flow writes with the netlist. The chain that holds the ``apb_pclk`` registers enters and
leaves them through lockup latches, so the two clocks may shift together at
25 MHz. Shift mode is timed with every port at 10 ns in and out.
