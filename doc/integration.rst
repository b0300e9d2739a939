lodos-fex integration notes
===========================

lodos-fex is delivered as one hard block, ``lodos_fex``, which the chip
places four times. These notes say what the chip must provide around each
instance and what it can expect at the block's boundary. The ports and
registers are described in the *lodos-fex interface*, and the floorplan,
budgets and clocking in the *lodos-fex specification*, section Physical
plan. Figures marked with a run come from that run's final layout; the
runs are listed in the run table (``runs/README.rst``).

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed layout of release 1.0. It
changes what the block does when a reset pulse meets ``scan_mode`` at 1, and
nothing at the boundary:

- With ``scan_mode`` at 1, a core reset pulse that falls and rises between
  two ``apb_pclk`` edges no longer leaves every later APB access waiting, and
  a core reset shorter than a ``clk`` period no longer raises the core's
  acknowledge without a request. Both resets now behave as the *lodos-fex
  interface*, section Resets, describes at either level of ``scan_mode``,
  for pulses of 1 ns and longer.
- With ``scan_mode`` at 1, ``apb_presetn`` must stay low for at least two
  ``clk`` periods if it can fall during an APB access, and both resets must
  rise clear of their clocks' recovery and removal windows. With
  ``scan_mode`` at 0 nothing changes for the chip.
- Outline, pins, supply pins, routing blockages and the LEF are those of
  release 1.0, byte for byte, and so are the clock tree and every wire on
  Metal5 and above. Four cells were added and two removed, and 14 nets run
  differently below Metal5.
- The Liberty models and SDCs of release 1.1 are in ``views/1.1/``, and
  replace those of release 1.0 in a chip run. The port timing table below
  comes from the release 1.0 models. From the release 1.1 models it differs
  in one row: the ``apb_*`` inputs need 1.08 ns of setup at the slow corner
  in place of 1.05 ns, and 0.42 ns in place of 0.41 ns at the fast corner,
  which leaves margins of 9.32 and 10.30 ns in place of 9.35 and 10.31 ns.
- The scan chains keep their order and length. Patterns generated for
  release 1.0 expect other captured values in the APB bridge and register
  file, so test patterns are generated again from the release 1.1 netlist.

Outline and pins
----------------

The block is a rectangle of 1,600.80 by 1,081.08 um (1.7306 mm2), the same
for every instance. The core sits 10.08 um inside the die edge on the west
and east and 11.34 um on the south and north. Pins stand on the die edge:

===========  ==============================================  =======  ==========================================
edge         ports                                           layer    order
===========  ==============================================  =======  ==========================================
south        ``smp_data``, ``smp_valid``                     Metal2   channel order, ``smp_data[0]`` at the west end
north        ``hit_data``, ``hit_valid``, ``hit_ready``      Metal2   ``hit_data[0]`` at the west end
west         ``apb_*``, ``ts_sync``, ``scan_*``, ``clk``,    Metal3   ``clk`` and ``rst_n`` in the middle
             ``rst_n``
===========  ==============================================  =======  ==========================================

The east edge has no signal pins. Pin shapes and their exact positions are
in the LEF (``views/lodos_fex.lef``).

Supplies and the chip's straps
------------------------------

The block has one supply pair, VDD and VSS at 1.2 V nominal. The SRAMs'
array supply (``VDDARRAY!``) joins VDD inside. Inside the block, VDD and VSS
run as Metal1 rails, Metal5 straps and vertical TopMetal1 straps, 3 um wide.
The TopMetal1 straps are the block's supply pins. They run over the full
height of the core, VSS from x = 22.58 um and VDD from x = 47.58 um, each net
every 50 um.

The chip connects them from horizontal TopMetal2 straps, which it owns over
the whole block. The block's IR analysis feeds each net only where such a
strap crosses one of its pins, and assumes straps that alternate VDD and VSS
every 50 um, so that each net is fed every 100 um (VDD from y = 50 um, VSS
from y = 100 um).

IR share
~~~~~~~~

The specification allows 3% of the supply for static IR drop per rail. The
chip's drop up to the crossing points adds to the block's own drop from
those points to its cells, so the chip may use what the block leaves. The
sign-off command's power and IR checks give the block's own share at the
workload's power (23.4 mW):

==============================  ================  ================  ======================================
TopMetal2 strap pitch per net   feed points       worst drop        run
==============================  ================  ================  ======================================
100 um (assumed)                341 VDD, 320 VSS  0.048% (0.58 mV)  closure-0, ``make signoff``
400 um (four times coarser)     93 VDD, 96 VSS    0.057% (0.68 mV)  layout of closure-0, configuration
                                                                    ``signoff/lodos_fex_ir_pitch400.toml``
==============================  ================  ================  ======================================

The second row comes from a sign-off run of the power and IR checks alone,
with its own configuration and output folder (``signoff run
signoff/lodos_fex_ir_pitch400.toml --only power,ir``), which
``scripts/ir_sources.py`` writes for any multiple of the 100 um pitch. At
either pitch the chip may spend nearly all of the 3% on its own grid. A chip
that places straps differently should generate its own feed points and run
the same two checks.

Clocks
------

``clk`` (140 MHz) and ``apb_pclk`` (50 MHz) are asynchronous to each other,
and the block synchronizes everything that crosses between them. The chip
times both only through the block's timing models, which include the block's
clock trees. The insertion delays from the clock pin to the registers, from
the clock-tree report of run closure-0 on the sign-off extraction of each
corner, are:

============  ============  ====================  ====================  =================
clock         registers     slow, min/mean/max    fast, min/mean/max    skew slow / fast
============  ============  ====================  ====================  =================
``clk``       5,535         2.70 / 2.83 / 2.95    1.12 / 1.17 / 1.25    0.25 / 0.12
``apb_pclk``  74            0.66 (mean)           0.28 (mean)           0.04 / 0.02
============  ============  ====================  ====================  =================

Times are in ns. The SRAM clock pins take an earlier tap and lead the
registers' mean by 0.24 to 0.38 ns at the slow corner. The port budgets of
the specification count from the registers' mean arrival, so a chip tree that
balances the block's clock pin against its own registers should count this
insertion delay in, as the models do.

Resets
------

Either reset may be asserted at any time, without a clock, and may be applied
alone. Each is released inside the block through its own two-flop
synchronizer. The *lodos-fex interface*, section Resets, gives every outcome
in full, for release 1.1 at either level of ``scan_mode``. In short:

=================  =============================================  ==============================================
reset              during the reset                               after its release
=================  =============================================  ==============================================
``rst_n`` alone    ``hit_valid`` is 0 and samples are ignored.     The core leaves reset two ``clk`` cycles
                   Configuration, counters, queue and FIFO are     after ``rst_n`` rises. Channels blank 12
                   cleared; unsent records are lost. APB           samples before they trigger. The bridge sees
                   accesses end with ``apb_pslverr`` and read      the core again four to five ``apb_pclk``
                   data 0.                                         edges after the release.
``apb_presetn``    ``apb_pready``, ``apb_pslverr`` and             The first access after the release works
alone              ``apb_prdata`` are 0 and no access is taken.    normally. The core's configuration, counters
                   The core keeps running; a write in flight       and traffic were never touched.
                   takes effect completely or not at all.
=================  =============================================  ==============================================

Port timing
-----------

The chip times the block with its functional timing models,
``lodos_fex_func_slow.lib`` and ``lodos_fex_func_fast.lib``. Each model gives
the setup and hold time of every input and the delay of every output from the
rising edge at the block's clock pin, so the block's clock tree is inside
these figures. The port budgets of the *lodos-fex specification*, section Port
budgets, count instead from the mean clock arrival at the block's registers.
To compare the two we put the model's clock insertion delay back, the longest
(*Lmax*) against setup and the shortest (*Lmin*) against hold and outputs.
For a port with budget *D* on a clock of period *T* the chip keeps::

    input margin       T - D - (setup + Lmax)
    input hold margin  Lmin - hold
    output margin      T - D - (clock to output - Lmin)

The hold margin holds for the minimum delay of 0 that the specification
gives every input. None of the margins includes clock uncertainty, which the
chip's own timing adds.

Setup times are negative at many ``clk`` inputs because data may reach the pin
after the edge there and still meet the registers, which see that edge only
after the insertion delay. For the same reason most of each hold time is
insertion delay.

The functional models hold ``scan_en`` and ``scan_mode`` at 0, so they have
no checks on them. Their timing, and that of every other port in scan shift,
is in ``lodos_fex_shift_slow.lib`` and ``lodos_fex_shift_fast.lib``. The resets
carry no budget. They are asserted without a clock and released through the
block's synchronizers, and the models keep only the bound of one core period
that the constraints put on each pin. ``rst_n`` has a row on each clock
because it also clears the bridge's core-in-reset flag, which sits on
``apb_pclk``.

The rest of this section is written by ``scripts/port_timing.py`` from the
models in ``views/``::

    python3 scripts/port_timing.py --slow views/lodos_fex_func_slow.lib \
        --fast views/lodos_fex_func_fast.lib --build "BUILD"

.. generated by scripts/port_timing.py, down to the next heading

Figures in ns from ``lodos_fex_func_slow.lib`` and ``lodos_fex_func_fast.lib`` of run closure-0 (the committed views/), worst over the pins of each group, at 0.1 ns transition on every input and clock pin and 20 fF on every output.

===========================  ============  ======  ==========  ==========  ===========  ===========  =========  =========  ================  ================
inputs                       clock         budget  setup slow  setup fast  margin slow  margin fast  hold slow  hold fast  hold margin slow  hold margin fast
===========================  ============  ======  ==========  ==========  ===========  ===========  =========  =========  ================  ================
``smp_data``, ``smp_valid``  ``clk``       2.60    -0.15       -0.09       1.91         3.43         2.06       0.89       0.13              0.07
``ts_sync``                  ``clk``       2.50    -1.45       -0.62       3.31         4.05         1.91       0.81       0.28              0.16
``hit_ready``                ``clk``       3.60    -0.24       -0.14       1.00         2.47         1.89       0.81       0.30              0.15
``apb_*`` inputs             ``apb_pclk``  9.00    1.05        0.41        9.35         10.31        0.16       0.09       0.38              0.17
``scan_in``                  ``clk``       1.79    -1.25       -0.57       3.82         4.73         1.96       0.82       0.23              0.14
``scan_en``, ``scan_mode``   ``clk``       1.79    none        none        none         none         none       none       none              none
``rst_n``                    ``clk``       none    -1.44       -0.62       none         none         none       none       none              none
``rst_n``                    ``apb_pclk``  none    0.24        0.09        none         none         none       none       none              none
``apb_presetn``              ``apb_pclk``  none    0.02        -0.01       none         none         none       none       none              none
===========================  ============  ======  ==========  ==========  ===========  ===========  =========  =========  ================  ================

===========================  ============  ======  ====================  ====================  ===========  ===========
outputs                      clock         budget  clock to output slow  clock to output fast  margin slow  margin fast
===========================  ============  ======  ====================  ====================  ===========  ===========
``hit_data``, ``hit_valid``  ``clk``       3.60    3.36 to 3.76          1.44 to 1.62          1.98         2.88
``apb_*`` outputs            ``apb_pclk``  8.00    1.10 to 1.29          0.48 to 0.56          11.25        11.70
``scan_out``                 ``clk``       1.79    3.52 to 4.33          1.50 to 1.83          3.21         4.49
===========================  ============  ======  ====================  ====================  ===========  ===========

============  ==============  ==============
clock         insertion slow  insertion fast
============  ==============  ==============
``clk``       2.19 to 2.79    0.96 to 1.20
``apb_pclk``  0.55 to 0.60    0.25 to 0.28
============  ==============  ==============

Scan
----

Every flop of the block is a scan flop, in eight chains from ``scan_in[k]``
to ``scan_out[k]`` of 701 or 702 flops each. The chain order is written with
the netlist (``build/views/lodos_fex.v``). The tester drives both clocks
during shift, at 25 MHz. One chain passes through the 74 ``apb_pclk``
registers and enters and leaves them through lockup latches
(``scan_lockup_6_0`` on ``clk``, ``scan_lockup_6_1`` on ``apb_pclk``), so both
clocks may pulse together while shifting.

===============================  ==========  ==================================================
pin                              shift       capture
===============================  ==========  ==================================================
``scan_mode``                    1           1, so both reset synchronizers pass their reset
                                             pin straight to the flops
``scan_en``                      1           0, so every flop takes its functional input
``rst_n``, ``apb_presetn``       1           1, unless a pattern pulses them, since they reach
                                             the flops directly
clock gates                      all open    each gate passes the clock only when its
                                             functional enable is 1
===============================  ==========  ==================================================

``scan_en`` drives the test pin of every clock gate, so all gates are open
while the chains shift. In capture each gate follows its own enable, which
the chains load like any other logic, so the enables of the sample strobe,
the stall and the register writes are observed. In functional use
``scan_mode`` and ``scan_en`` are tied to 0. Release 1.1 also keeps the
reset handshake between the two clock domains correct with ``scan_mode`` at
1, under the rules of the interface's Resets section; release 1.0 requires
``scan_mode`` at 0 for it. Scan shift is timed in the
block at 25 MHz with every port at 10 ns in and out
(``views/lodos_fex_shift.sdc``).

Power
-----

At the testbench's sustained workload (maximum hit rate, one window per 15
cycles), the block draws 23.4 mW at the typical corner (1.2 V, 25 C) in run
closure-0: 7.3 mW in the clock network, 10.1 mW in registers, 2.3 mW in
combinational logic, 3.6 mW in the five SRAMs, and 9 uW of leakage. Four
instances draw 93 mW. The figure leaves out glitch power, since the activity
comes from a run without cell delays.

Routing over the block
----------------------

Signals use Metal1 to Metal5 inside the block, and the grid uses Metal5 and
TopMetal1. The chip may route only on TopMetal2 over the block, and must keep
its supply straps there aligned as assumed above (or rerun the IR checks).
The LEF's obstructions cover Metal1 to TopMetal1 over the whole core. Nothing
of the chip may be placed inside the outline, and the block needs no halo
beyond its own die edge, since its pins stand on it.

The block carries filler cells but no metal fill, and the kit's density rules
were not run on it. Metal fill inside the outline must be added at chip
level, with the block's wires kept out of it, before the chip's own DRC.

Views
-----

``make views`` builds every view from a clean checkout into ``build/views``,
after the whole layout flow. LEF, Liberty and SDC are small text files and
are also committed in ``views/``, each with a first line that names the
target. The sign-off run's rebuilt check holds each committed file equal to
the one just built (Liberty figures within 1%). Two clean builds at the
flow's fixed thread count give the same bytes for every view (see the
release record in ``runs/``).

==============================  =========  ===================================================
file                            committed  contents
==============================  =========  ===================================================
``lodos_fex.gds``               no         layout, merged with the kit's cell and SRAM views
``lodos_fex.lef``               yes        abstract: outline, pins, obstructions, supply pins
``lodos_fex_func_slow.lib``     yes        functional mode at slow_1p08V_125C
``lodos_fex_func_fast.lib``     yes        functional mode at fast_1p32V_m40C
``lodos_fex_shift_slow.lib``    yes        scan shift at slow_1p08V_125C
``lodos_fex_shift_fast.lib``    yes        scan shift at fast_1p32V_m40C
``lodos_fex_func.sdc``          yes        functional-mode constraints of the block
``lodos_fex_shift.sdc``         yes        scan-shift constraints of the block
``lodos_fex.v``                 no         final netlist with scan chains and clock tree
``lodos_fex_nominal.spef``      no         the flow's extraction of the final layout
``lodos_fex_slow.spef``         no         sign-off's extraction at the slow corner
``lodos_fex_fast.spef``         no         sign-off's extraction at the fast corner
==============================  =========  ===================================================

The two corner SPEFs are copied in by ``make signoff``. A chip run in
functional mode reads ``lodos_fex_func_slow.lib`` for setup and
``lodos_fex_func_fast.lib`` for hold. A chip run of scan shift reads the two
shift models. Each model is written in a session with only its own corner
loaded, from its mode's constraints without the ports' driving cells, so the
fast model carries the fast clock-to-output times. The models leave out the
block's maximum-delay bounds on its internal crossings, which the block's own
sign-off checks.
