Window size and the trial placement
===================================

The first full placement of the RTL at ``MAX_WINDOW`` 32 missed the slow
corner by 1.27 ns. The worst paths started at ``scan_mode``, which the flow's
constraints left free so that both sides of its multiplexers get repaired.
Timed edge to edge it reached every reset synchronizer and clock gate. The
pin only changes with the clocks stopped, and sign-off holds it by case
analysis in each mode, so the flow now bounds its paths to two core periods
instead (with the reason beside the line). The next worst paths, -0.61 ns,
were the APB request and the read data crossing into the core, which had one
core period. The handshake holds them stable for at least two synchronizer
cycles, so they now get two core periods as their bound.

With both fixed, every size from 24 to 40 placed with no negative slack.
The size moves the cell count far less than planned:

==========  ============  =====  ===========  =============
MAX_WINDOW  cells placed  flops  worst slack  worst latency
==========  ============  =====  ===========  =============
24          29,872        5,396  +0.68 ns
28          29,920        5,448  +0.62 ns
32          30,674        5,555  +0.55 ns     29 cycles
36          31,277        5,608  +0.31 ns     30 cycles
40          31,269        5,660  +0.42 ns     31 cycles
==========  ============  =====  ===========  =============

Latencies come from the reference model's sweep. Slack is the flow's own
slow-corner figure at detailed placement with ideal clocks.

We chose 36. It and 40 both lie within 1% of the planned 31,000 cells, the
difference between them is eight cells, which is within the noise of one
placement, and 36 keeps a cycle more of margin against the 32-cycle latency
bound and a smaller comparator array. The worst paths at 36 run inside a
discriminator, from its sample history through the four-sample sum, the
trigger and the window update to ``win_done`` (+0.31 ns).

Not checked at this stage: hold, clock tree, routing.
