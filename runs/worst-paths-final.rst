Worst paths of the final layouts of releases 3.1 and 4.0, by class
==================================================================

Release 3.1 closes the core clock at the slow corner with +0.124 ns of setup
slack (sign-off), and release 4.0's first layout with +0.227 ns. Release
4.0 has since been laid out again with its FIFO's pins facing the logic;
the relayout's classes are in ``relayout-4.0.rst``, and the release 4.0
figures below are of the first layout. This record says which
paths those are and groups every other endpoint of each final layout by
what limits it, so that release 4.0's layout can be read against release
3.1's class by class.

What was run
------------

``make r31-worst-paths``, at the commit that adds this record, times the
final layout of run r31 (``build/flow/r31/layout/final.odb``, whose GDS is
the one recorded in ``eco/3.1_gds.sha256``) in both modes at the slow and
the fast corner. Each corner reads the parasitics that release 3.1's
sign-off extracted for it (``build/signoff/lodos_fex_3.1/parasitics/``), and
the constraints are release 3.1's sign-off SDCs. The functional mode reads
``constraints/3.1/func.sdc``, ``crossings.sdc``, ``lockup.sdc`` and
``slew.sdc``, and the shift mode reads ``constraints/shift.sdc`` with
``constraints/3.1/crossings.sdc`` and ``slew.sdc``.

The GDS of run r31 matches its record, the sign-off read the same DEF, and
the SDCs are byte for byte those that the sign-off read. The reports and the
tables below are written to ``build/r31/paths`` (``worst_paths.rst``). The
four timing sessions and the table took 11 s on four threads.

The target is ``make worst-paths-table`` with release 3.1's variables. It
runs ``make worst-paths`` (``flow/report_paths.tcl``) into a folder of its
own and then ``scripts/worst_paths_table.py``, which builds the tables and
fails when a report is missing or cannot be parsed, when the classes do not
add up to all endpoints, or when the register setup or hold figure of any
mode and corner differs from the sign-off's by more than 5 ps.

The report now reads the parasitics before the SDCs. The port budgets
count from the register nearest the clock's mean arrival, which the SDC
picks as it is read, and without the parasitics it picked another
register. The worst path below read +0.273 ns that way, 150 ps above
sign-off. The release 1.x record (``runs/worst-paths.rst``) found its 32 ps
gap at the fast corner on an input port path too, but release 1.x was not
run again here.

How the paths are classed
-------------------------

Each endpoint's worst setup path and worst hold path go to the first class
whose rule fits the path's start and end points. A class's figure is
therefore the worst slack among the endpoints that it limits, and a path
that would fit two rules is counted once, under the earlier one. Endpoints
that fit no named rule are grouped by the unit that holds the endpoint
("other, ``u_scheduler``").

=================================  ==============================================================
class                              rule, in this order
=================================  ==============================================================
reset recovery and removal         a recovery or removal check, or a start at ``rst_n``,
                                   ``apb_presetn`` or a reset synchronizer
scan lockup latches                starts or ends at a ``scan_lockup_*`` latch
crossing, A to B                   launched by one clock and captured by the other
scan data inputs                   ends at a flop's ``SCD`` pin
stall                              the endpoint's worst path runs through a driver of
                                   ``stall``, ``stall_extractor`` or ``stall_packer``
counter clock gate enables         ends at the enable of a counter's clock gate
                                   (``u_drop_gate``, ``u_discard_gate``,
                                   ``u_strobe_error_gate``, new in release 3.1)
clock gate enables                 ends at the enable of any other clock gate
input ports                        starts at an input port
output ports                       ends at an output port
SRAM read capture                  starts at an SRAM macro
SRAM inputs                        ends at an SRAM macro
sample packer bank write data      ends at ``u_sample_packer.bank_wdata``
discriminator                      ends in ``g_disc``
extractor divider                  ends at ``u_extractor.div*``
extractor, other stages            ends elsewhere in ``u_extractor``
=================================  ==============================================================

Worst slack by class
--------------------

Slack in ns, functional mode. Crossing paths carry a maximum delay and no
hold check, so they have no hold figure. The release 4.0 columns come from
``make r40-worst-paths-beside`` on run r40's final layout as release run 13
built it (see Release 4.0 below).

=============================  ==============  =============  ==============  =============
class                          3.1 setup slow  3.1 hold fast  4.0 setup slow  4.0 hold fast
=============================  ==============  =============  ==============  =============
all paths                      +0.123          +0.037         +0.226          +0.085
reset recovery and removal     +0.752          +0.176         +0.701          +0.142
scan lockup latches            +2.295          +0.113         +2.401          +0.112
crossing, apb_pclk to clk      +5.503          none           +5.469          none
crossing, clk to apb_pclk      +5.430          none           +5.470          none
scan data inputs               +1.972          +0.077         +2.322          +0.085
stall                          +0.682          +0.237         +0.759          +0.312
counter clock gate enables     +1.712          +0.507         +2.218          +0.555
clock gate enables             +0.123          +0.348         +0.365          +0.376
input ports                    +0.380          +0.088         +0.501          +0.097
output ports                   +1.181          +0.037         +0.879          +0.136
SRAM read capture              +0.240          +1.524         +0.300          +1.448
SRAM inputs                    +0.551          +0.064         +0.690          +0.091
sample packer bank write data  +0.631          +0.186         +1.248          +0.166
discriminator                  +0.181          +0.090         +0.226          +0.104
extractor divider              +0.249          +0.111         +0.343          +0.127
extractor, other stages        +0.173          +0.108         +0.608          +0.112
other, u_record_packer         +0.329          +0.119         +0.681          +0.124
other, u_window_queue          +0.341          +0.123         +0.823          +0.229
other, u_scheduler             +0.750          +0.135         +0.487          +0.152
other, u_sample_packer         +0.800          +0.119         +3.749          +0.105
other, u_capture               +1.040          +0.089         +0.989          +0.168
other, u_registers             +1.417          +0.146         +0.889          +0.179
other, g_bank                  +2.354          +0.248         +1.369          +0.252
other, u_apb_bridge            +17.648         +0.176         +17.282         +0.176
other, u_output_fifo           none            +0.152         +0.765          +0.202
=============================  ==============  =============  ==============  =============

The same classes with setup at the fast corner and hold at the slow corner:

=============================  ==============  =============  ==============  =============
class                          3.1 setup fast  3.1 hold slow  4.0 setup fast  4.0 hold slow
=============================  ==============  =============  ==============  =============
all paths                      +1.522          +0.271         +1.602          +0.308
reset recovery and removal     +3.983          +0.505         +3.886          +0.428
scan lockup latches            +2.670          +0.348         +2.710          +0.343
crossing, apb_pclk to clk      +5.950          none           +5.942          none
crossing, clk to apb_pclk      +5.929          none           +5.939          none
scan data inputs               +3.430          +0.278         +3.604          +0.311
stall                          +3.890          +0.637         +4.059          +0.928
counter clock gate enables     +4.385          +1.387         +4.563          +1.481
clock gate enables             +1.522          +0.937         +1.602          +0.993
input ports                    +1.587          +0.305         +1.654          +0.321
output ports                   +1.977          +0.271         +1.841          +0.409
SRAM read capture              +3.851          +4.366         +3.928          +4.267
SRAM inputs                    +3.986          +0.283         +3.966          +0.308
sample packer bank write data  +4.081          +0.539         +4.269          +0.546
discriminator                  +3.605          +0.453         +3.674          +0.382
extractor divider              +3.698          +0.326         +3.735          +0.387
extractor, other stages        +3.696          +0.332         +3.886          +0.346
other, u_record_packer         +3.739          +0.403         +3.856          +0.369
other, u_window_queue          +3.835          +0.588         +4.007          +0.639
other, u_scheduler             +3.943          +0.382         +3.853          +0.443
other, u_sample_packer         +4.094          +0.398         +5.195          +0.394
other, u_capture               +4.103          +0.486         +4.011          +0.526
other, u_registers             +4.266          +0.434         +4.198          +0.508
other, g_bank                  +4.612          +0.687         +4.226          +0.696
other, u_apb_bridge            +18.953         +0.497         +18.799         +0.498
other, u_output_fifo           none            +0.388         +3.922          +0.573
=============================  ==============  =============  ==============  =============

In shift mode the worst setup path is the crossing from ``u_registers.ack``
to the bridge's synchronizer (+5.430 ns slow, +5.929 ns fast), which keeps
its functional bound there, and the worst register hold paths are those of
the functional mode (+0.278 ns slow, +0.064 ns fast).

The stall row counts only the endpoints whose worst path runs through the
stall. Its +0.682 ns is not the +0.456 ns that ``make broadcast-report``
gives for the stall, which times the flow's SDC rather than the sign-off's.

Agreement with sign-off
-----------------------

Sign-off's setup and hold figures count the register checks (recovery,
removal and output ports are reported apart). The same checks here:

======================  ===========  ========  ==========
figure (ns)             this report  sign-off  difference
======================  ===========  ========  ==========
setup, func, slow       +0.1229      +0.1236   -0.7 ps
hold, func, slow        +0.2781      +0.2774   +0.7 ps
setup, func, fast       +1.5225      +1.5226   -0.1 ps
hold, func, fast        +0.0636      +0.0633   +0.3 ps
setup, shift, slow      +5.4299      +5.4300   -0.1 ps
hold, shift, slow       +0.2782      +0.2774   +0.8 ps
setup, shift, fast      +5.9293      +5.9293   0.0 ps
hold, shift, fast       +0.0637      +0.0633   +0.4 ps
======================  ===========  ========  ==========

Both the worst setup path at the slow corner and the worst hold path at the
fast corner are the ones that sign-off names: ``hit_ready`` to
``u_output_fifo.g_head[0].u_cg_head.u_icg/GATE``, and
``u_sample_packer.bank_wdata[19]`` to
``g_bank[0].u_bank.u_sram.u_macro/A_DIN[19]``.

The output ports do not agree. The layout tool's timer reads an output
budget with the reference register's clock latency taken on the pessimistic
side of each check, and sign-off's timer does not. Output paths therefore
read 66 to 99 ps lower here: output setup +1.181 against +1.280 ns at the
slow corner and +1.977 against +2.044 ns at the fast corner, output hold
+0.271 against +0.370 ns slow and +0.037 against +0.103 ns fast
(``hit_data[2]``). The "all paths" hold figures above are these output
paths. The same script run in sign-off's timer on sign-off's own database
gives sign-off's output figures (+2.0442 and +0.1032 ns at the fast corner),
so the gap lies in the timer, not in the layout or the constraints.

The worst path
--------------

The +0.124 ns path of release 3.1 is in the class **clock gate enables**. It
runs from the input port ``hit_ready`` to the enable of the output FIFO's
first head gate, ``u_output_fifo.g_head[0].u_cg_head.u_icg/GATE``. The second head gate has
the same slack (+0.123 ns); the other six read +0.38 to +0.40 ns. Since the
path starts at a port, it is also the worst input-port path, which
without it would be +0.380 ns (``hit_ready`` to
``u_output_fifo.hit_valid``)::

    2.133    2.133   clock network delay (propagated)
    3.600    5.733 ^ input external delay
    0.009    5.742 ^ hit_ready (in)
    ...      9 cells, nand2, inv, inv, xnor2, nor3, a21oi, inv (fanout 6), buf_1
    0.003    7.234 ^ u_output_fifo.g_head[0].u_cg_head.u_icg/GATE (sg13g2_slgcp_1)
    1.479    7.729   clock network delay (propagated)
   -0.210    7.519   clock uncertainty
   -0.162    7.357   library setup time
             0.123   slack (MET)

The 3.6 ns budget of ``hit_ready`` counts from the register nearest the
mean clock arrival (``u_registers.window_length[1]``, 2.133 ns). The
gate's own clock pin sits 0.65 ns earlier in the tree, at 1.479 ns, and
the gate needs its enable 0.162 ns before that edge, so the 1.50 ns of
logic behind the port leaves 0.123 ns. On release 3.0's layout (run r3)
the same target gives +0.562 ns for this path. There the logic took
1.18 ns and the gate's clock arrived at 1.600 ns.

Release 4.0
-----------

``make r40-worst-paths-beside`` ran in the checkout of release run 13
(commit b93565d) after the run, on run r40's final layout (whose GDS
matches ``eco/4.0_gds.sha256``), release 4.0's sign-off parasitics
(``build/signoff/lodos_fex_4.0/parasitics/``) and its sign-off SDCs, which
add ``constraints/4.0/fifo_read.sdc`` to the functional mode. It read
release 3.1's reports from the same run's ``make r31-worst-paths``. The
four timing sessions and the table took 9 s. Release 4.0's register
figures lie within 1 ps of its sign-off:

=======  ==================  ===========  ========  ==========
release  figure              worst-paths  sign-off  difference
=======  ==================  ===========  ========  ==========
3.1      setup, func, slow   +0.1229      +0.1236   -0.7
3.1      hold, func, slow    +0.2781      +0.2774   +0.7
3.1      setup, func, fast   +1.5225      +1.5226   -0.1
3.1      hold, func, fast    +0.0636      +0.0633   +0.3
3.1      setup, shift, slow  +5.4299      +5.4300   -0.1
3.1      hold, shift, slow   +0.2782      +0.2774   +0.8
3.1      setup, shift, fast  +5.9293      +5.9293   -0.0
3.1      hold, shift, fast   +0.0637      +0.0633   +0.4
4.0      setup, func, slow   +0.2256      +0.2266   -1.0
4.0      hold, func, slow    +0.3081      +0.3080   +0.1
4.0      setup, func, fast   +1.6023      +1.6022   +0.1
4.0      hold, func, fast    +0.0846      +0.0845   +0.1
4.0      setup, shift, slow  +5.4682      +5.4682   -0.0
4.0      hold, shift, slow   +0.3081      +0.3080   +0.1
4.0      setup, shift, fast  +5.9393      +5.9394   -0.0
4.0      hold, shift, fast   +0.0845      +0.0845   +0.0
=======  ==================  ===========  ========  ==========

Release 4.0's worst setup path of each class, functional mode, slow corner:

=============================  =======  =========  =====================================================  ========================================================
class                          slack    endpoints  start                                                  end
=============================  =======  =========  =====================================================  ========================================================
reset recovery and removal     +0.701   3413       ``u_core_reset_sync.release_n$_DFF_PN0_/Q``            ``u_capture.sample_index[5]$_DFF_PP1_/RESET_B``
scan lockup latches            +2.401   4          ``u_registers.sync_filled[1]$_DFF_PP0_/Q``             ``scan_lockup_6_0/D``
crossing, apb_pclk to clk      +5.469   861        ``u_apb_bridge.req$_DFF_PP0_/Q``                       ``u_registers.u_req_sync.meta$_DFF_PP0_/D``
crossing, clk to apb_pclk      +5.470   34         ``u_registers.ack$_DFF_PP0_/Q``                        ``u_apb_bridge.u_ack_sync.meta$_DFF_PP0_/D``
scan data inputs               +2.322   5665       ``scan_in[6]``                                         ``u_registers.g_counter[5].discards[7]$_DFFE_PP0P_/SCD``
stall                          +0.759   54         ``u_scheduler.cur_busy$_DFF_PP0_/Q``                   ``g_bank[0].u_bank.u_cg_capture.u_icg/GATE``
counter clock gate enables     +2.218   33         ``u_registers.u_req_sync.q$_DFF_PP0_/Q``               ``u_registers.g_counter[2].u_drop_gate.u_icg/GATE``
clock gate enables             +0.365   68         ``hit_ready``                                          ``u_output_fifo.g_head[7].u_cg_head.u_icg/GATE``
input ports                    +0.501   225        ``hit_ready``                                          ``u_output_fifo.hit_valid$_DFF_PP0_/D``
output ports                   +0.879   106        ``u_output_fifo.hit_data[17]$_DFF_P_/Q``               ``hit_data[17]``
SRAM read capture              +0.300   197        ``g_bank[0].u_bank.u_sram.u_macro/A_DOUT[18]``         ``g_bank[0].u_bank.rd_data[18]$_DFF_P_/D``
SRAM inputs                    +0.690   313        ``u_scheduler.cur_busy$_DFF_PP0_/Q``                   ``g_bank[2].u_bank.u_sram.u_macro/A_MEN``
sample packer bank write data  +1.248   192        ``u_capture.sample_index[0]$_DFF_PP1_/Q``              ``u_sample_packer.bank_wdata[84]$_DFF_P_/D``
discriminator                  +0.226   1536       ``u_capture.sample_data[121]$_DFF_P_/Q``               ``g_disc[10].u_disc.since_trigger[4]$_DFFE_PP0P_/D``
extractor divider              +0.343   265        ``u_extractor.div1_low[1]$_DFF_PP0_/Q``                ``u_extractor.div2_remainder[9]$_DFF_PP0_/D``
extractor, other stages        +0.608   873        ``u_extractor.sel_channel[2]$_DFF_PP0_/Q``             ``u_extractor.acc_sample[2][0]$_DFF_PP0_/D``
other, u_record_packer         +0.681   65         ``u_extractor.div3_divisor[1]$_DFF_PP0_/Q``            ``u_record_packer.pack_data[32]$_DFF_PP0_/D``
other, u_window_queue          +0.823   530        ``u_capture.slot_phase[2]$_DFFE_PP1P_/Q``              ``u_window_queue.g_entry[14].stored[19]$_DFF_P_/D``
other, u_scheduler             +0.487   119        ``u_window_queue.read_pointer[0]$_DFFE_PP0P_/Q``       ``u_scheduler.next_start[19]$_DFF_PP0_/D``
other, u_sample_packer         +3.749   584        ``u_capture.sample_index[0]$_DFF_PP1_/Q``              ``u_sample_packer.waddr[7]$_DFF_P_/D``
other, u_capture               +0.989   58         ``u_capture.sample_index[0]$_DFF_PP1_/Q``              ``u_capture.ts_base[18]$_DFF_PP0_/D``
other, u_registers             +0.889   560        ``u_registers.g_threshold[13].value[13]$_DFF_PP0_/Q``  ``u_registers.ack_rdata[13]$_DFF_P_/D``
other, g_bank                  +1.369   4          ``u_scheduler.cur_busy$_DFF_PP0_/Q``                   ``g_bank[2].u_bank.pending$_DFFE_PP0P_/D``
other, u_apb_bridge            +17.282  40         ``u_apb_bridge.u_core_reset_sync_apb.q$_DFF_PP0_/Q``   ``u_apb_bridge.apb_prdata[22]$_DFF_PP0_/D``
other, u_output_fifo           +0.765   160        ``u_output_fifo.stage_count[1]$_DFF_PP0_/Q``           ``u_output_fifo.fifo_count[10]$_DFF_PP0_/D``
=============================  =======  =========  =====================================================  ========================================================

Shift mode, worst path of each release:

=======  ===========  ======  =========================
release  check        slack   class
=======  ===========  ======  =========================
3.1      setup, slow  +5.430  crossing, clk to apb_pclk
3.1      hold, slow   +0.271  output ports
3.1      setup, fast  +5.929  crossing, clk to apb_pclk
3.1      hold, fast   +0.038  output ports
4.0      setup, slow  +5.468  crossing, apb_pclk to clk
4.0      hold, slow   +0.308  SRAM inputs
4.0      setup, fast  +5.939  crossing, clk to apb_pclk
4.0      hold, fast   +0.085  scan data inputs
=======  ===========  ======  =========================

What the release 4.0 columns show:

- The worst setup path, +0.226 ns, is in the discriminator class, from
  ``u_capture.sample_data[121]`` to ``g_disc[10].u_disc.since_trigger[4]``.
  The next are the extractor divider (+0.343 ns) and the ``hit_ready`` path
  into the output FIFO's head gates (+0.365 ns, ``g_head[7]``), which was
  release 3.1's worst at +0.123 ns. The worst hold path, +0.085 ns at the
  fast corner, is a scan data input
  (``g_disc[5].u_disc.history_2[10]`` to ``u_sample_packer.assembly[131]``'s
  ``SCD``).
- The FIFO's read capture under the multicycle exception keeps +4.087 ns at
  the slow corner (``A_DOUT[57]`` to ``u_output_fifo.tail_data[57]``); the
  plan's budget gave about 4.6 ns. Its hold is not the worst path of any
  capture register, so its figure is not in the table; every register of
  the class keeps +1.448 ns or more at the fast corner.
- The FIFO's macro inputs keep +1.229 ns (``fifo_count[6]`` to ``A_WEN``),
  the full flag into its copies +2.058 ns (``fifo_count[6]`` to
  ``fifo_full_extractor``), and the output stage +0.765 ns
  (``stage_count[1]`` to ``fifo_count[10]``) and +1.305 ns into
  ``hit_data``. The stall keeps +0.759 ns.
- The output ports read +0.879 ns against release 3.1's +1.181 ns. Release
  4.0's worst, ``hit_data[17]``, takes its clock at 2.412 ns and reaches
  the pin at 3.843 ns through two repeater inverters on a 0.10 pF wire
  (0.77 ns); release 3.1's worst, ``hit_valid``, took its clock at
  2.091 ns and reached the pin at 3.293 ns. In the Liberty view
  ``hit_data`` leaves up to 3.36 ns after the clock (2.93 ns in release
  3.1), within its budget of 3.60 ns.
- Release 4.0's ``u_output_fifo`` holds endpoints that fit no named rule
  (the count, the stage and the full flags), so the class "other,
  ``u_output_fifo``" has a setup figure here; in release 3.1 every such
  endpoint fell in an earlier class.

What was not checked
--------------------

- The output ports are 66 to 99 ps pessimistic in this report, as above.
  The table check compares only the register setup and hold figures.
- Path details were read only for the worst setup and hold path of each
  class (``paths_*_class_*.txt``), and for release 4.0 the FIFO's endpoints
  in ``paths_func_*_ends.tsv``. The per-endpoint lists
  (``paths_*_ends.tsv``) give every endpoint's worst path and class.
- The SRAM figures rest on the kit's Liberty models of the macros.
- Release 3.0's figure for the worst path comes from the same target on
  run r3, kept outside the build folders. Its other classes were not read.
