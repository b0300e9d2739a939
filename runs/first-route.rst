First route
===========

The first pass beyond placement met two faults before detailed routing.

The power grid stopped with PDN-0179 as soon as Metal5 straps were added over
the core. A strap that lies on top of a Metal1 rail blocks that rail's via
stacks to TopMetal1, and pdngen then finds the rail unconnected. The straps
are now centred midway between two rails, with their pitch a whole number of
rows (1.8 um wide at 45.36 um), and the grid builds with straps over the core
and over every SRAM.

Global routing then overflowed at both mouths of the bank channel, by about a
third of the capacity there. At 49 um the channel has to pass each bank's
write data, read data and address buses around the strip ends as well as the
south-north traffic of the gaps. The channel was widened to at least 68 um
(71.6 um as built, on whole rows).

=========================  ==============  ===============
                           channel 49 um   channel 71.6 um
=========================  ==============  ===============
global-route overflow      about 1/3 at    0
                           the mouths
detailed-route violations  not routed      0
antenna violations         not routed      0
worst setup, slow (flow)   n/a             +0.25 ns
worst hold, fast (flow)    n/a             +0.070 ns
=========================  ==============  ===============

The SRAM clock pins took an earlier tap of the tree by buffer, which puts them
0.2 to 0.5 ns ahead of the mean register arrival at the slow corner. The flow's
slack figures use its own extraction. An ECO round on the routed database was
tried once with a forced hold margin (953 delay cells added, no new router
violation) to show that the stage works.
