Worst paths of the final layout, by class
=========================================

We read the 20 worst setup and hold paths of each path group on the final
layout, at the slow and the fast corner, each corner on its own sign-off
extraction, and grouped them by what limits them. The reports come from
``make worst-paths`` (``flow/report_paths.tcl``), run on the layout of run
closure-0 (``make signoff`` at commit 299e715, the design of release run 4)
with the parasitics that its sign-off run wrote. The worst setup and hold
slack at each corner agree with the sign-off command's timing check within
2 ps (+0.195 against +0.197 ns setup at slow, +0.086 ns hold at fast), except
the fast corner's setup, which reads 32 ps lower here (+2.292 against
+2.324 ns, an input port path whose budget counts from the mean clock
arrival that each run computes itself).

Worst slack by class
--------------------

Slack in ns, functional mode. Crossing paths carry a maximum delay and no
hold check (the specification, section Clock domain crossings).

==============================  ==========  ==========  =========  =========
class                           setup slow  setup fast  hold slow  hold fast
==============================  ==========  ==========  =========  =========
sample packer bank write data   +0.195      +4.425      +0.388     +0.129
discriminator sum to trigger    +0.542      +4.338      +0.375     +0.106
extractor divider               +0.547      +4.306      +0.324     +0.112
SRAM read capture               +1.039      +4.764      +4.466     +1.610
SRAM inputs                     +1.149      +4.679      +0.414     +0.108
crossing, apb_pclk to clk       +4.404      +6.858      none       none
crossing, clk to apb_pclk       +6.294      +6.807      none       none
scan data inputs (SCD)          +3.590      +4.543      +0.324     +0.086
input ports                     +0.823      +2.292      +0.309     +0.089
output ports                    +0.512      +2.807      +0.425     +0.108
reset recovery and removal      +1.340      +4.739      +0.480     +0.168
==============================  ==========  ==========  =========  =========

In shift mode (25 MHz) the shift paths themselves have more than 16 ns of
setup slack, and hold is the same as in functional mode, since they are the
same wires. The two crossing classes are the exception: sign-off gives
+4.404 ns at the slow corner for ``apb_pclk`` to ``clk``
(``setup_slack_shift_slow_1p08V_125C_ns``). That figure is the functional
bound of 7.142 ns on the request, which ``constraints/crossings.sdc`` sets and
the shift mode reads too.

Shift keeps the crossing bounds on purpose. In shift both clocks come from
the tester in phase and are timed as one related pair, so without the bounds
every crossing path would be timed as an ordinary path between them, with a
hold check, although its capturing flop takes the scan input while the
chains shift. With the bounds, those paths carry in shift exactly the limit
and the missing hold check that they carry in functional mode, and the shift
analysis reports on the chains alone.

Setup at the slow corner
------------------------

Of the 20 worst setup endpoints, four are bits of the sample packer's bank
write data (``u_sample_packer.bank_wdata``), nine are the extractor's third
divider stage (``div3_remainder``), and seven are discriminator registers
(``track``, ``win_done``, ``window_open``, ``win_start``).

**Sample packer bank write data.** The worst path of the design starts at
``u_capture.sample_index[0]`` in the south band and ends at
``u_sample_packer.bank_wdata[155]`` next to bank 3's pins::

    3.037  clock network delay (propagated)
    3.662 ^ u_capture.sample_index[0]$_DFF_PP1_/Q (sg13g2_sdfrbpq_2)   fanout 6, 0.102 pF
    ...     12 inverters and buffers of the select's fan-out tree
    6.909 ^ _33005_/Y (sg13g2_a22oi_1)
    8.618 v _33007_/Y (sg13g2_nand2_1)                  0.235 pF, slew 2.187 ns
    8.792 v u_sample_packer.bank_wdata[155]$_DFF_P_/D   setup 0.726 ns
    0.195   slack (MET)

The logic is two gates deep: the sample index selects which lane of the
assembly register goes to each bank. The time goes to wire. The select bit
fans out to 192 multiplexers, which costs 3.0 ns in its buffer tree, and the
last NAND, a minimum-size cell placed at (1,451, 378) um beside the
multiplexer inputs, drives 0.235 pF to the register at (1,406, 544) um. That
stage alone takes 1.71 ns, and its 2.2 ns slew raises the register's setup
time from about 0.3 to 0.73 ns. The next three paths (bits 167, 176 and 25)
have the same shape. This path is not the stall, strobe or threshold
broadcast. The design's worst setup slack fell from +0.578 to +0.197 ns
between release runs 2 and 3, while the changes between them did not touch
this logic, so the loss comes from where placement put these cells.

If the margin were needed, we would first let repair act on the long nets
of this class: a maximum transition of about 1 ns for the flow's repair (in
the flow SDC, not in the sign-off limits) makes the router-stage repair
buffer or upsize the last NAND, which removes most of the 1.7 ns and 0.4 ns
of setup. Second, a placement group that keeps each bank's multiplexers next
to the bank's write-data registers. Duplicating ``sample_index[0]`` in the
RTL would shorten the select tree, but it is an RTL change and was not
needed.

**Extractor divider.** ``u_extractor.div2_divisor[3]`` to
``div3_remainder[*]``: 34 stages of small gates, none above 0.46 ns, so the
limit is the logic depth of one restoring-division step per cycle, not
wire.

**Discriminator sum to trigger.** ``u_capture.sample_data`` to
``g_disc[*].u_disc.track[17]`` and ``win_done``: 32 to 38 stages, none above
0.54 ns. The running sum, the comparison with the threshold and the window
start are logic depth, as the specification's pipeline foresees.

**SRAM read capture.** The macro's clock-to-output at the slow corner is
5.61 ns of the 7.14 ns period (``g_bank[1].u_bank.u_sram.u_macro/A_DOUT[2]``),
followed by one buffer into the read register. The margin (+1.04 ns) rests on
the macro's own Liberty model and on the clock taps that make the SRAM clock
lead its read registers by 0.25 to 0.40 ns.

Hold at the fast corner
-----------------------

The 20 worst hold endpoints are two scan shift paths inside the sample
packer (``assembly[142]`` to the SCD pin of ``assembly[69]``, +0.086 ns),
17 APB input bits into the bridge's request registers (``apb_pwdata``,
``apb_paddr`` to ``req_wdata``, ``req_addr``, +0.089 to +0.107 ns) and one
discriminator shift path. All of them are one or two short stages, and their
slack is set by the flow's hold repair, which stops at its margin of 0.1 ns
(the 50 ps hold uncertainty included). The APB inputs have a minimum input
delay of zero, which is the pessimistic reading of the port budget.

Crossings
---------

The APB request and acknowledge paths and their held data are bounded by
maximum delays of one and two ``clk`` periods
(``constraints/crossings.sdc``). The worst is +4.404 ns at the slow corner,
from ``u_apb_bridge.req_addr[7]`` through the register file's read
multiplexer to ``u_registers.ack_rdata[10]``. Their hold checks are
false paths, because the receiving side samples the data only after the
synchronized request or acknowledge.

What was not read
-----------------

We read path details only for the 20 worst endpoints of each group and the
worst path of each class; the endpoint lists hold 200 endpoints a group.
The SRAM figures rest on the kit's Liberty models of the macros.
