Worst paths of release 3.1's final layout, by class
===================================================

Release 3.1 closes the core clock at the slow corner with +0.124 ns of setup
slack (sign-off). This record says which path that is and groups every
other endpoint of the final layout by what limits it, so that release 4.0's
layout can be read against it class by class.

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
hold check, so they have no hold figure. The release 4.0 columns stay open
until the same target runs on release 4.0's layout (see Release 4.0 below).

=============================  ==============  =============  ==============  =============
class                          3.1 setup slow  3.1 hold fast  4.0 setup slow  4.0 hold fast
=============================  ==============  =============  ==============  =============
all paths                      +0.123          +0.037         not run         not run
reset recovery and removal     +0.752          +0.176         not run         not run
scan lockup latches            +2.295          +0.113         not run         not run
crossing, apb_pclk to clk      +5.503          none           not run         not run
crossing, clk to apb_pclk      +5.430          none           not run         not run
scan data inputs               +1.972          +0.077         not run         not run
stall                          +0.682          +0.237         not run         not run
counter clock gate enables     +1.712          +0.507         not run         not run
clock gate enables             +0.123          +0.348         not run         not run
input ports                    +0.380          +0.088         not run         not run
output ports                   +1.181          +0.037         not run         not run
SRAM read capture              +0.240          +1.524         not run         not run
SRAM inputs                    +0.551          +0.064         not run         not run
sample packer bank write data  +0.631          +0.186         not run         not run
discriminator                  +0.181          +0.090         not run         not run
extractor divider              +0.249          +0.111         not run         not run
extractor, other stages        +0.173          +0.108         not run         not run
other, u_record_packer         +0.329          +0.119         not run         not run
other, u_window_queue          +0.341          +0.123         not run         not run
other, u_scheduler             +0.750          +0.135         not run         not run
other, u_sample_packer         +0.800          +0.119         not run         not run
other, u_capture               +1.040          +0.089         not run         not run
other, u_registers             +1.417          +0.146         not run         not run
other, g_bank                  +2.354          +0.248         not run         not run
other, u_apb_bridge            +17.648         +0.176         not run         not run
other, u_output_fifo           none            +0.152         not run         not run
=============================  ==============  =============  ==============  =============

The same classes with setup at the fast corner and hold at the slow corner:

=============================  ==============  =============  ==============  =============
class                          3.1 setup fast  3.1 hold slow  4.0 setup fast  4.0 hold slow
=============================  ==============  =============  ==============  =============
all paths                      +1.522          +0.271         not run         not run
reset recovery and removal     +3.983          +0.505         not run         not run
scan lockup latches            +2.670          +0.348         not run         not run
crossing, apb_pclk to clk      +5.950          none           not run         not run
crossing, clk to apb_pclk      +5.929          none           not run         not run
scan data inputs               +3.430          +0.278         not run         not run
stall                          +3.890          +0.637         not run         not run
counter clock gate enables     +4.385          +1.387         not run         not run
clock gate enables             +1.522          +0.937         not run         not run
input ports                    +1.587          +0.305         not run         not run
output ports                   +1.977          +0.271         not run         not run
SRAM read capture              +3.851          +4.366         not run         not run
SRAM inputs                    +3.986          +0.283         not run         not run
sample packer bank write data  +4.081          +0.539         not run         not run
discriminator                  +3.605          +0.453         not run         not run
extractor divider              +3.698          +0.326         not run         not run
extractor, other stages        +3.696          +0.332         not run         not run
other, u_record_packer         +3.739          +0.403         not run         not run
other, u_window_queue          +3.835          +0.588         not run         not run
other, u_scheduler             +3.943          +0.382         not run         not run
other, u_sample_packer         +4.094          +0.398         not run         not run
other, u_capture               +4.103          +0.486         not run         not run
other, u_registers             +4.266          +0.434         not run         not run
other, g_bank                  +4.612          +0.687         not run         not run
other, u_apb_bridge            +18.953         +0.497         not run         not run
other, u_output_fifo           none            +0.388         not run         not run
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

The release 4.0 columns above are filled by the same target on release
4.0's layout once that layout has been signed off. With run r40, its
sign-off in ``build/signoff/lodos_fex_4.0`` and its SDCs in
``constraints/4.0``, the call is::

    make worst-paths-table FLOW_RUN=r40 SIGNOFF_OUT=build/signoff/lodos_fex_4.0 \
        STALL_NETS="stall stall_extractor stall_packer" \
        VIEW_SDC_func="constraints/4.0/func.sdc constraints/4.0/crossings.sdc constraints/4.0/lockup.sdc constraints/4.0/slew.sdc" \
        VIEW_SDC_shift="constraints/shift.sdc constraints/4.0/crossings.sdc constraints/4.0/slew.sdc" \
        PATHS_OUT=build/r40/paths PATHS_RELEASE=4.0 \
        PATHS_TABLE_ARGS="--run 3.1 build/r31/paths build/signoff/lodos_fex_3.1/report.json"

or, once release 4.0 has its own make variables, ``$(R40_MAKE)
worst-paths-table`` with the last three. Release 3.1's columns need
``make r31-worst-paths`` to have run first. The table then holds both
releases side by side, and the target fails if either release's register
figures stray from its own sign-off by more than 5 ps. The class rules
name release 3.1's instances, so a release 4.0 path that fits none of them
shows up under "other" with its unit. A stall net that the layout lacks
stops the report with an error, so STALL_NETS must name release 4.0's.

What was not checked
--------------------

- The output ports are 66 to 99 ps pessimistic in this report, as above.
  The table check compares only the register setup and hold figures.
- Path details were read only for the worst setup and hold path of each
  class (``paths_*_class_*.txt``). The per-endpoint lists
  (``paths_*_ends.tsv``) give every endpoint's worst path and class.
- The SRAM figures rest on the kit's Liberty models of the macros.
- Release 3.0's figure for the worst path comes from the same target on
  run r3, kept outside the build folders. Its other classes were not read.
