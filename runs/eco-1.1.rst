Release 1.1 ECO
===============

Release 1.1 fixes the one functional miss of release 1.0: with ``scan_mode``
at 1, a core reset that falls and rises between two ``apb_pclk`` edges left
every later APB access waiting, and one shorter than a ``clk`` period raised
the core's acknowledge without a request (run ``scan_short_reset``). The
release 1.0 layout was frozen, so the fix went in as a functional ECO on its
routed database. The RTL and scripts of release 1.0 stay as they are, and
``make`` still rebuilds release 1.0, whose GDS must match
``eco/released_gds.sha256`` before the ECO starts from it.

The patch
---------

``eco/rtl.patch`` changes three files, 43 changed lines with comments:

- ``fex_reset_sync`` gains an output ``rst_n_sync``, its second flop, which
  ``scan_mode`` does not bypass.
- ``fex_apb_bridge`` feeds ``u_core_reset_sync_apb`` from that copy instead of
  the bypassed output, and ``flag_seen`` counts a low flag only while the copy
  is released. With the bypass, a pulse between two ``apb_pclk`` edges cleared
  ``forward`` and was never sampled; and a second pulse close behind a first
  could be taken as seen from the first pulse's flag (review finding E3 in the
  design review).
- ``fex_registers`` resets ``ack`` to 0 instead of 1.

The patch adds no flop. The synchronized copy already existed inside the
bridge's reset synchronizer, the acknowledge keeps its flop with another reset
value, and ``flag_seen`` needs one more input on its next-state gate. The
behaviour it gives is specified in the interface, section Resets, and was
reviewed before the RTL was written (design review, section Review of the
release 1.1 reset change). ``eco/tb.patch`` makes ``scan_short_reset`` stricter
(tb/README.rst of the patched copy lists its trials) and the ECO's design
description (``eco/lodos_fex_eco.json``) puts it in the sign-off list, merged
into the run ``core_reset+scan_reset+scan_short_reset``.

The netlist edits
-----------------

``make eco-edits`` synthesizes the patched copy with the release 1.0 script
and compares it with the release 1.0 netlist. ``scripts/eco_diff.py`` compares
all 21,770 inputs of registers, clock gates, SRAMs and output ports by
bit-parallel simulation over 4,096 random vectors, with registers matched by
their RTL name and held in RTL polarity. Three differ::

    reg u_apb_bridge.flag_seen D
    reg u_apb_bridge.u_core_reset_sync_apb.meta D
    reg u_registers.ack reset_value

Release 1.0 stored the acknowledge as its complement, since the kit's plain
flops have no set. The patched netlist stores it plainly, so the layout's flop
keeps its cell and name, takes the new polarity, and the one gate that still
reads the old output gets it through a new inverter. Where the patched cone
meets a net that the layout already carries, with the same function or its
complement, it connects there instead of copying the gates behind it. The
result is four cells added (three ``inv_1``, one ``a21o_1``) and two removed
(``_41813_`` and ``_42122_``), in ``build/flow/eco/layout/edits.tcl``.

``flow/functional_eco.tcl`` applies the edits to a copy of the release 1.0
final database, places each new cell at the median of the cells it connects
to and legalizes only the new cells, with every other cell locked. It destroys
the wires of the ten nets whose pins changed, plans them on Metal1 to Metal3,
routes them and places fill again. The first tries let the router reach
Metal5 (its top layer set to Metal4 made it route again all 2,038 nets with
Metal5 wires, and a plan up to Metal4 still gave Metal5 vias on four nets);
the plan below Metal4 and the reuse of existing nets left Metal5 untouched.
The stage takes about two minutes.

Frozen figures
--------------

From the ECO's sign-off run (``signoff/lodos_fex_eco.toml``), against the
release 1.0 final DEF. The goals were set from the edits before the layout
run: four cells added, two removed, none resized or moved, and the ten
re-routed nets with as many neighbours again.

===============  =========  ==========
figure           measured   goal
===============  =========  ==========
cells_added      4          <= 4
cells_removed    2          <= 2
cells_resized    0          0
cells_moved      0          0
nets_rerouted    14         <= 20
===============  =========  ==========

Ports, pins, pin order, outline, placement (with the two removed gates
listed), the clock tree and every shape on Metal5, TopVia1 and TopMetal1 are
unchanged. The LEF of release 1.1 equals release 1.0's byte for byte, which
the rebuilt check holds against ``views/lodos_fex.lef``.

Timing before and after
-----------------------

Worst slack of each class in ns, release 1.0 / release 1.1, on sign-off's
extraction of each corner (``make worst-paths``):

==============================  ===============  ===============  ===============  ===============
class                           setup slow       setup fast       hold slow        hold fast
==============================  ===============  ===============  ===============  ===============
sample packer bank write data   +0.195 / +0.195  +4.425 / +4.425  +0.388 / +0.388  +0.129 / +0.129
SRAM read capture               +1.039 / +1.039  +4.764 / +4.764  +4.466 / +4.466  +1.610 / +1.610
SRAM inputs                     +1.149 / +1.149  +4.679 / +4.679  +0.414 / +0.414  +0.108 / +0.108
discriminator sum to trigger    +0.542 / +0.542  +4.338 / +4.338  +0.375 / +0.375  +0.106 / +0.106
extractor                       +0.547 / +0.547  +4.306 / +4.306  +0.324 / +0.324  +0.112 / +0.112
crossing, apb_pclk to clk       +4.404 / +4.404  +6.858 / +6.858  none             none
crossing, clk to apb_pclk       +6.294 / +6.334  +6.807 / +6.824  none             none
scan data inputs (SCD)          +3.590 / +3.590  +4.543 / +4.543  +0.324 / +0.324  +0.086 / +0.086
input ports                     +0.823 / +0.823  +2.292 / +2.292  +0.309 / +0.308  +0.089 / +0.089
output ports                    +1.951 / +1.951  +2.807 / +2.807  +0.425 / +0.425  +0.108 / +0.108
reset recovery and removal      +1.340 / +1.340  +4.739 / +4.739  +0.480 / +0.480  +0.168 / +0.168
==============================  ===============  ===============  ===============  ===============

That is functional mode; shift mode moves the same way. The crossing from
``clk`` to ``apb_pclk`` gains 40 and 17 ps, because its path from the
acknowledge lost the inverter that turned the stored complement back, and
the input ports' hold at the slow corner loses 1 ps. Sign-off's worst slacks are +0.197 ns setup and
+0.086 ns hold, as in release 1.0.

The broadcast report gives the same figures as release 1.0 at both corners:
stall +1.024 / +4.601 ns setup and +1.065 / +0.372 ns hold (slow / fast),
1,679 registers; strobe +1.304 / +4.737 and +1.236 / +0.438, 2,518
registers; threshold +1.230 / +4.710 and +0.460 / +0.136, 60 registers. The
clock-tree report is unchanged too.

The changed area
----------------

.. image:: eco-area.png

The four new cells (outlined) sit in the register file and bridge, near the
west edge; the picture spans about 145 by 50 um of the final GDS
(``make eco-picture``).

Tests and faults
----------------

``scan_short_reset`` passes on the patched RTL and on both of its netlists
(sign-off's gate simulation), and fails on release 1.0, which keeps it
outside its own sign-off list with its listed reason. The ECO's configuration
lists four faults, each caught:

=======================  ==================================================  ===========================================
fault                    what it puts back                                   caught by, in release run 7
=======================  ==================================================  ===========================================
``flag_from_pin``        the flag synchronizer on the bypassed output        bench: ``scan_short_reset`` fails (its
                                                                             accesses hang)
``ack_set_in_reset``     the acknowledge set in reset                        bench: ``ack_after_request`` fails
``flag_seen_any_low``    ``flag_seen`` set by any low flag                   bench: ``scan_short_reset`` fails (a write
                                                                             that met the second of two pulses took
                                                                             effect)
``released_netlist``     release 1.0's netlist in place of the patched one   gate simulation, from every start
=======================  ==================================================  ===========================================

The ECO configuration's mutation run draws its mutants over the patched RTL.
In release run 7 it caught 29 of 30 (96.7%) and all 20 in control. The one
mutant of the changed logic that run eco-2 left alive, ``flag_seen &&
!request`` stuck at 1 in the bridge's ``forward_next`` (release 1.0's survivor
26), is caught by the stricter ``scan_short_reset``; survivor 13 remains.
The faults and the figures above are from release run 7 (``release-1.1.rst``).

What was not checked
--------------------

- The APB reset rule of review finding E2 (``apb_presetn`` low for two
  ``clk`` periods with ``scan_mode`` at 1) is a condition on the chip, not a
  change: no run in the sign-off list goes outside it, and the case that
  breaks it was reproduced only with ``clk`` at 21 ns.
- The minimum reset pulse of 1 ns (finding E9) comes from the kit's
  Liberty and is not simulated.
- ``eco_diff.py`` finds the changed points by random simulation. It can't
  miss a change that the sign-off equivalence check then passes, since that
  check proves the final netlist equal to the patched one.
