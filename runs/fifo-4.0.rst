Release 4.0 floorplan trials
============================

Release 4.0 puts the 1024x64 FIFO macro (784.48 x 336.46 um) into release
3.1's core of 1,457.28 x 971.46 um with release 3.1's pins. The plan and the
arguments for each arrangement are in the specification, section *Release
4.0 output FIFO*, subsection Floorplan; the arrangements that were set aside
before any run (the FIFO unrotated in the north-east corner, and the banks in
two columns under a FIFO at the north centre) are argued there and in the
design review (F1). The trials below all turn the FIFO by 90 degrees
against the pinless east edge and differ only in where the bank stack
stands.

Each trial ran the flow from synthesis to global route with the same
settings (``flow/settings_4.0.tcl``, 8 threads), the style set by
``FLOORPLAN_STYLE`` and a run folder of its own: ``make r40-global-route
R40_RUN=r40-STYLE FLOORPLAN_STYLE=STYLE``, then ``make r40-trial-paths`` (worst
slack by class at the slow corner, placement-estimated parasitics) and
``make r40-power-trial`` (the sign-off workload simulated on the trial's
netlist, power with wires estimated from placement), at the commit that adds
this record, from the RTL of commit afaa2a6 (release 4.0's RTL before the
``strobe_spacing`` assertion moved, which changes no synthesized cell).

Trials
------

=============================  ==============  ==============  ==============
figure                         ``east_fifo``   ``east_fifo``   ``east_fifo``
                                               ``_gap``        ``_mid``
=============================  ==============  ==============  ==============
stack position (x, um)         0 (west edge)   40              259.7 (middle)
logic column between stack     509.3           469.5           249.6, and
and FIFO, um                                                   249.7 west of
                                                               the stack
setup after placement, ns      -0.019          -0.055          -0.295
setup at global route, ns      -0.049          0.000           0.000
hold at global route, ns       +0.073          +0.101          +0.035
gcell edges and tracks over    864 / 3,111     1,511 / 3,128   314 / 382
the adjusted capacity
edges with more wires than     33              0               0
free tracks (hard overflow)
power estimate, mW             (not reached)   21.45           21.16
=============================  ==============  ==============  ==============

Setup and hold are the flow's own after its repair at each stage. The
placed figure comes before repair. "Over the adjusted capacity" counts the
tracks that the layer adjustments hold back and that routes used anyway.

``east_fifo`` was the plan's first arrangement. Its global route left 33
gcell edges with more wires than tracks, the tightest near (0, 346) um: the
die's west margin beside the stack, where nets between the north-west band
and the south band went round the stack, and the channel's east mouth,
through which all of banks 1 and 2's ports now leave. That run used pins
placed from the FIFO's new column, which the floorplan check then failed
(``hit_data[29]`` on the east edge); with release 3.1's pins restored, the
same style stopped in clock-tree synthesis, with no tap within 600 um that
gives the FIFO's clock pin its lead of 0.35 to 0.65 ns. Its class and power
figures were therefore not taken.

``east_fifo_gap`` opens a 40 um strip of logic west of the stack. It clears
the hard overflow and meets timing at global route, but 1,511 edges still
carry 3,128 tracks over the adjusted capacity, almost all of them in and at
the east mouth of the channel, which still opens one way only.

``east_fifo_mid`` puts the stack in the middle of the space west of the
FIFO, as release 3.1 had it in the middle of the core: logic on both sides,
and the channel open at both ends. Its congestion falls to 314 edges and 382
tracks over the adjusted capacity, no edge overflows, timing is met at
global route with every class positive at the slow corner, and the power
estimate is 21.16 mW against the limit of 23.36 mW (release 3.1's trial gave
21.21 mW at the same stage and 21.03 mW signed off). It is the floorplan of
release 4.0; detailed routing followed from it.

Worst slack by class at global route
------------------------------------

Slow corner, functional mode, ns, from ``make r40-trial-paths`` (the classes
of ``runs/worst-paths-final.rst``).

=================================  ==========  ==========  ==========  ==========
class                              gap setup   gap hold    mid setup   mid hold
=================================  ==========  ==========  ==========  ==========
discriminator                      +0.266      +0.397      +0.263      +0.398
extractor divider                  +0.263      +0.354      +0.368      +0.311
extractor, other stages            +0.550      +0.379      +0.321      +0.334
clock gate enables                 +0.346      +0.956      +0.338      +0.974
input ports                        +0.508      +0.367      +0.481      +0.329
output ports                       +0.437      +0.394      +0.487      +0.345
SRAM read capture                  +0.518      +4.435      +0.490      +4.437
SRAM inputs                        +0.696      +0.132      +0.754      +0.185
stall                              +1.557      +0.887      +0.872      +0.826
reset recovery and removal         +1.209      +0.438      +0.554      +0.353
=================================  ==========  ==========  ==========  ==========

The full tables are in each run's ``reports/paths_global_route`` folder.

Pictures
--------

Layout at global route and congestion map (tracks over the adjusted
capacity, yellow 1 to red 8 or more; macros grey), ``east_fifo_gap``:

.. image:: fifo-4.0-east_fifo_gap.png
.. image:: fifo-4.0-east_fifo_gap-congestion.png

``east_fifo_mid``:

.. image:: fifo-4.0-east_fifo_mid.png
.. image:: fifo-4.0-east_fifo_mid-congestion.png
