Release 4.0 relayout
====================

Release 4.0 was laid out again with three faults mended: the output FIFO
stood turned with its pins away from the logic, the slow and fast Liberty
models were timed on the flow's one nominal extraction, and ``record_held``
raised a false alarm after a short core reset with ``scan_mode`` at 1. The
function, ports, outline and pins are release 4.0's as before. Everything
here ran on one machine at 8 threads a stage, from the commits named.

FIFO orientation
----------------

Every signal pin of ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` lies on the bottom
edge of its own frame (``A_CLK`` at x 386.40 um). The floorplan turned it
R90 (DEF ``W``), which brings that edge to the east face, against the core's
east edge, so every FIFO net crossed the macro on Metal5 or ran round its
ends, and the clock tree put the FIFO's tap buffer under the macro's south
end, about 400 um from ``A_CLK``. R270 (DEF ``E``) puts the pins on the west
face, towards the logic column between the bank stack and the FIFO.

The floorplan now finds each macro's pin edge from its signal pins, gives
that edge the 5 um keep-out and the others 10 um, and cuts rows at 5 um on
every side (the blockages widen the other sides). The tap buffer stands just
outside the keep-out on the edge nearest the clock pin. The floorplan check
reads the pin side from the kit's LEF and the placed orientation; on the old
R90 placement it fails::

    FAIL macro u_output_fifo.u_sram.u_macro at W has its signal pins on east (350), target all west, facing the logic
    check_floorplan.py: 1 failures on build/flow/r40-r90/layout/global_place.def

Rows cut at 5 um let a free stretch begin off the site grid where a 10 um
blockage edge falls inside a row, and 126 spare cells placed from such an
edge failed detailed placement's site check. The spare script now snaps to
the row's own sites; releases 2.0 to 3.1 rebuild to their recorded GDS with
it.

Global route, the same flow on the same machine (setup and hold after the
flow's repair at that stage, slow and fast corner):

==========================  ==================  ======================  =====  ======
FIFO, channel               over real capacity  over adjusted capacity  setup  hold
==========================  ==================  ======================  =====  ======
R90, 86 um (old)            0                   364 edges, 521 tracks   0.000  +0.070
R270, 86 um                 12 edges, 222       904 edges, 2,728        0.000  +0.009
R270, 104 um, 3.1 pins      0                   1,247 edges, 2,128      0.000  +0.032
==========================  ==================  ======================  =====  ======

With the pins facing the logic, the extractor settled north of the bank
stack and the sample packer and discriminators south of it, and 863 nets
left the bank channel at global route against 685 in the R90 layout. The
12 edges over their real capacity were at the channel's two mouths. Three
trials that did not serve, each from synthesis to global route: a partial
blockage (40%) over the whole channel pushed its cells to the mouths' sides
(2,935 edges over the adjusted capacity, setup -1.71 ns), the same over the
channel's 80 um ends gave 1,745 edges, and rows cut at 10 um as before gave
1,621 edges. Global placement in its routability mode with a target of 0.9
(run r40-rc09) left no edge over its real capacity and 1,502 over the
adjusted one, and routed clean, but its log shows no cell swollen for
routes, only another timing pass, so the gain could not be told from a
different placement and the option was not kept. The channel then grew by the share of extra nets, from 86 to
104 um, which moves the bank rows to 98.28 and 612.36 um. The west pins
keep release 3.1's places (the pin script runs with release 3.1's rows),
so the LEF still equals release 3.1's in size and every pin shape. A first
run with the taller channel had moved the APB and scan pins with the rows,
and the LEF check failed on 96 pins.

The final layout routes with no violation. The routed repair on the flow's
extraction ends at setup +0.202 ns and hold +0.095 ns. The FIFO's tap
buffer stands at (1,113.60, 570.78) um, beside ``A_CLK`` at (1,130.88,
583.17) um. The tap lead of the FIFO's clock is 0.450 ns (window 0.35 to
0.65 ns).

.. image:: relayout-4.0-congestion.png

Tracks over the adjusted capacity at global route, yellow 1 to red 8 or
more, macros grey.

Corner models
-------------

The views script read ``final.spef``, the flow's nominal extraction, for
both corners. Each views target now runs the sign-off command's extraction
alone (``--only parasitics``, 71 to 98 s) and times the slow model on its
slow SPEF and the fast model on its fast SPEF; a session without its
corner's SPEF stops (``make views-spef-check``, which failed on the old
script: "the session ran to its end without the slow corner's
extraction"). Sign-off's slow corner carries 7.9% more capacitance than the
flow's extraction on release 1.0, its fast corner 15% less, and both 4.3
times its resistance.

Release 1.0, functional models, 0.1 ns transition, 20 fF:

==================================  ================  ================
figure                              nominal wires     corner wires
==================================  ================  ================
slow, ``clk`` insertion max / min   2.787 / 2.190     2.853 / 2.269
slow, ``hit_data`` clock to output  3.36 to 3.76      3.46 to 3.86
slow, ``hit_ready`` hold            1.894             1.980
fast, ``clk`` insertion max / min   1.204 / 0.965     1.232 / 0.992
fast, ``smp_data`` hold             0.891             0.907
==================================  ================  ================

Releases 1.0 to 3.1 were rebuilt from committed files, each GDS equal to
its record, and their Liberty models written again (LEF, SDCs and spare
lists unchanged); the integration notes' port-timing tables follow. The 18
unused inputs (``apb_paddr[1:0]``, ``apb_pwdata[31:16]``) carry no
parasitics in sign-off's extraction, so their pin capacitance in the models
is 0 (0.1 fF before).

Release 4.0 on its new layout (``make r40-port-timing``), least input hold
margins slow / fast in ns:

==============================  ================  ================
input                           before            after
==============================  ================  ================
``smp_data``, ``smp_valid``     0.22 / 0.13       0.51 / 0.18
``hit_ready``                   0.15 / 0.10       0.58 / 0.23
``scan_in``                     0.52 / 0.26       0.67 / 0.24
==============================  ================  ================

``hit_data`` leaves up to 3.20 ns after the clock at the slow corner (3.36
ns before), and the least setup margins are ``hit_ready`` 0.16 ns and
``smp_data`` 0.36 ns at the slow corner (0.48 and 0.91 ns before).

Assertions after short core resets
----------------------------------

With ``scan_mode`` at 1 a core reset pulse can fall and rise between two
``clk`` edges. ``record_held`` sampled ``pack_full && stall`` before the
pulse and the held record after it, when the reset had cleared it. In
release 4.0 and release 3.1 a simulation-only flag now excuses that edge,
and release 3.1's ``strobe_spacing`` keeps its own strobe record, which the
reset clears, in place of ``$past``. The synthesized netlists are byte for
byte as before. ``make reset-pulse`` drives the pulses while a record waits
under a write-slot stall: before the correction Verilator failed
``record_held`` in all five held cases on both trees (``[1834.000 ns]
%Error: fex_record_packer.sv:59: Assertion failed in
reset_pulse_tb.dut.u_record_packer.record_held``) and both simulators
failed release 3.1's ``strobe_spacing`` in ``strobe_restart``; now all 72
runs end as expected, the faults that put the old assertions back raise
them, and a dropped held record still raises the corrected one. Poppy ends
a pending ``record_held`` attempt when ``rst_n`` falls and never raised
that false alarm. Only a pulse in the cycle after the held edge meets a
pending attempt, and the full flag never holds a record in the pack stage.

Register-map run
----------------

Release 4.0's sign-off list runs ``+test=clear_burst +regs40`` again where
release 3.1's runs ``regs+clear_burst``: the whole map with release 4.0's
``IDENT`` and a full 1,024-record FIFO under back-pressure (``STATUS``
0x24000010). The sign-off's planted fault ``byte_address_refused`` fails
that run alone.

Sign-off
--------

``make signoff-4.0`` ran every project check of release 4.0 and its
sign-off on the final layout (GDS SHA-256 ``3142f607...``, now in
``eco/4.0_gds.sha256``), and run so40-record ran ``signoff run
signoff/lodos_fex_4.0.toml --record`` on the same build, without the
release bars, so its drc check also ran the kit's extra rules::

    PASS  drc          3 of 3 items passed, 1082 s
    PASS  faults       1 of 1 items passed, 356 s
    SIGNOFF PASS lodos_fex_4.0: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS lodos_fex_4.0: 32 passed; not applicable: frozen, levels

The second line is ``make signoff-4.0``'s own run, whose record check held
its figures to the row that so40-record wrote. Every project check of the
target passed: GDS and LEF records, port timing, ``views-spef-check``, the
APB hold, lockstep, FIFO, strobe and reset-pulse benches, the reset table's
checks, the proofs on mutant 13, the placed design's checks and
equivalence, the floorplan, scan and reset-X checks.

======================================  ===============  ===============
figure                                  first layout     relayout
======================================  ===============  ===============
setup, slow / typical / fast (ns)       +0.227 / +1.147  +0.133 / +1.006
                                        / +1.602         / +1.503
hold, slow / fast (ns)                  +0.308 / +0.084  +0.229 / +0.079
power, workload (mW)                    21.07            21.29
power, low rate / back-pressure (mW)    16.01 / 23.34    16.30 / 23.54
clock power (mW)                        5.69             5.87
clock tree buffers, skew, latency (ns)  1,207, 0.446,    1,235, 0.357,
                                        2.26             1.90
wire length (m)                         2.178            2.131
placed cells                            37,419           37,449
IR drop                                 0.099%           0.052%
FIFO read capture, multicycle (ns)      +4.087           +3.639
FIFO macro inputs (ns)                  +1.229           +1.699
coverage; mutants                       100, 100;        100, 100;
                                        93.3, 100        93.3, 100
======================================  ===============  ===============

The worst setup path is now ``hit_ready`` into the output stage's head
gate ``g_head[4]`` (+0.133 ns), the class that limited release 3.1
(+0.123 ns); the discriminator path that limited the first layout reads
+0.469 ns. The worst hold path at the fast corner is an SRAM input
(+0.080 ns). The classes beside release 3.1's come from ``make
r40-worst-paths-beside``, whose register figures lie within 0.4 ps of
sign-off:

=============================  ==============  =============  ==============  =============
class                          3.1 setup slow  3.1 hold fast  4.0 setup slow  4.0 hold fast
=============================  ==============  =============  ==============  =============
all paths                      +0.123          +0.037         +0.133          +0.080
stall                          +0.682          +0.237         +1.046          +0.313
clock gate enables             +0.123          +0.348         +0.133          +0.348
input ports                    +0.380          +0.088         +0.205          +0.097
output ports                   +1.181          +0.037         +0.865          +0.135
SRAM read capture              +0.240          +1.524         +0.571          +1.537
SRAM inputs                    +0.551          +0.064         +0.718          +0.080
discriminator                  +0.181          +0.090         +0.469          +0.093
extractor divider              +0.249          +0.111         +0.208          +0.127
extractor, other stages        +0.173          +0.108         +0.426          +0.107
other, u_window_queue          +0.341          +0.123         +0.206          +0.245
other, u_output_fifo           none            +0.152         +0.933          +0.189
=============================  ==============  =============  ==============  =============

The broadcast report on the corner extractions gives the stall, strobe and
threshold +0.878, +1.325 and +1.038 ns of setup at the slow corner and
+0.313, +0.329 and +0.135 ns of hold at the fast corner.

Not run or open
---------------

- Releases 1.0 and 3.0 keep their uncorrected ``record_held`` and
  ``strobe_spacing``: their sources are those of their recorded releases.
- A held record dropped in the same cycle as a short reset is excused by
  the corrected ``record_held``; the reset-pulse bench catches it at the
  port.
