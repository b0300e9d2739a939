Release 2.0 outline: floorplan trials at global route
=====================================================

Release 2.0 puts the release 1.1 RTL into a die of 1,477.44 x 994.14 um
(84.9% of release 1.0's), which leaves 66% cell density outside the macros
and their halos. Three floorplans were taken to global route at that
outline, each with the spare cells, the 2.0 slew limit and the same flow
settings (``make r2-trials`` at commit 4cc4b6c, runs ``r2-open_stack``,
``r2-stack`` and ``r2-columns``, 8 threads, on a clean clone; an earlier
run of the same scripts in the working tree gave the same figures). The specification's section *Release 2.0
outline* describes the chosen one.

Trials
------

``columns``
    Release 1.0's arrangement: banks 0 and 1 on the west edge, 2 and 3 on
    the east, both rows facing one 71.6 um channel, the gaps between the
    columns at 40% density. The gaps are now 264 um wide, 244 um between
    the halos.

``stack``
    The four banks in one column in the middle, in two facing pairs (0 and
    1, 2 and 3), each pair with its own 60.2 um channel. Logic fills two
    full-height side columns of 420 um.

``open_stack``
    The four banks in one column in the middle. Bank 0 faces the south band
    and bank 3 the north band, and banks 1 and 2 face each other across one
    71.6 um channel. Side columns as for ``stack``.

Results
-------

Slack is the flow's own at the slow corner, on global-route parasitics; the
worst path after repair leaves out ``scan_en`` into the clock gates, which
sign-off's functional mode holds at 0. "Over adjusted" counts the gcell
edges whose routes use tracks that the layer adjustments hold back; "hard
overflow" counts edges with more wires than tracks.

=============================  ============  =============  =============  ============
figure                         release 1.0   columns        stack          open_stack
=============================  ============  =============  =============  ============
south / north band, um         371.8 / 175   269.7 / 190    88.3 / 54      116.0 / 74.1
channel, um                    71.6 (one)    71.6 (one)     60.2 (two)     71.6 (one)
worst slack before repair, ns  +0.46         +0.20          +0.44          +0.23
worst path after repair, ns    +0.464        +0.077         +0.432         +0.271
hold after repair, ns          +0.100        +0.070         +0.099         +0.100
over adjusted, edges/tracks    984 / 2,015   1,717 / 4,873  2,868 / 5,378  1,397 / 3,742
hard overflow, edges/tracks    0             50 / 408       0              0
slew misses after repair       0             19             0              1
movable cell area, um2         638,110       650,319        655,704        648,147
=============================  ============  =============  =============  ============

.. image:: outline-2.0-columns.png
.. image:: outline-2.0-stack.png
.. image:: outline-2.0-open_stack.png

Congestion maps (tracks over the adjusted capacity, yellow 1 to red 8 or
more; macros grey), from ``scripts/congestion_map.py``:

.. image:: outline-2.0-columns-congestion.png
.. image:: outline-2.0-stack-congestion.png
.. image:: outline-2.0-open_stack-congestion.png

Reading
-------

``columns`` overflows. Every bus of the west and east banks runs along the
channel to the gaps, and at 244 um the gaps cannot take it: 50 gcell edges
near (576, 417) um, the channel's west mouth, carry more wires than tracks
after repair, and the long write-data nets there miss the slew limit by up to
0.70 ns. Its worst path is 0.39 ns worse than release 1.0's at this stage.

``stack`` routes with no hard overflow and keeps release 1.0's timing, but
its two channels fill from both mouths with the sample packer's write data
(``u_sample_packer.bank_wdata``), which every bank takes, and the
over-adjusted edges more than double. The two channels also take 130 um of
height from the bands, so the south band is 88 um high and pushes the
discriminators into the side columns.

``open_stack`` is chosen. It has the least congestion of the three, 3,742
tracks over the adjusted capacity against 5,378 for ``stack``, almost all of
them inside the one channel, and no hard overflow. Its worst functional path
(``u_capture.sample_data`` into a discriminator's tracker, +0.271 ns) has less
margin than ``stack``'s but is met with repair done, and its one slew miss,
``scan_en`` into a clock gate, is repaired by the routed ECO round. The
picture shows the side columns evenly filled and the bands clear.

For ``columns`` the over-adjusted figure is the one before repair; after
repair its report gives 5,257 tracks on 1,225 listed edges and the hard
overflow above.

Detailed route of ``open_stack`` (the first run ``r2``, scripts of commit
172b3b4) ended with 0 violations in under a minute, and the flow's ECO round
left +0.254 ns of setup and +0.095 ns of hold on its own extraction, with no
slew or capacitance miss.

From the first sign-off to the final layout
-------------------------------------------

The first sign-off run of ``r2`` (not under the release bars) passed every
check it finished but three, and the plan's review (design review, section
*Review of the release 2.0 outline*) added three faults of its own. The
runs below each changed one thing; sign-off figures come from runs of the
checks named, each with its own output folder.

===========  ===========================================  =========  =======================  ========  =================
run          change                                       setup, ns  electrical, clocks       power mW  over adjusted
===========  ===========================================  =========  =======================  ========  =================
r2           first layout, plain spare flops on ``clk``   pass       23 slew pins; 4 clock    23.51     1,397 / 3,742
                                                                     pins at 185 ps (typ)
r2-fix       bank port regions, constant trees out,       -0.142     pass; pass               n/a       301 / 578
             scan-flop spares
r2-fix2      spare clock gates on the tree, routed        +0.106     pass; pass               24.32     219 / 424
             repair aimed at +0.25 ns
r2-fix4      spare gates hung on the tree after it is     +0.074     1 SRAM input pin; pass   24.35     234 / 400
             built
r2-v2        regions for bank 0 only, slew repaired       +0.288     pass; pass               23.16     4,089 / 8,105,
             again after hold                                                                           1 edge over
r2-v1        no regions                                   +0.116     pass; pass               23.18     1,345 / 3,136
===========  ===========================================  =========  =======================  ========  =================

The 23 slew pins of the first run lay on buffer and inverter trees that
timing-driven placement had grown behind tie cells to the ``RESET_B`` pins
of flops without a reset. The flow times no constant net, so its repair
never saw them (``rebuffer257/A`` at 1.40 ns in sign-off, 0.00 in the flow).
``flow/constant_trees.tcl`` now takes such trees out before repair, 618
cells in the final layout. The clock slew misses of the first run went with
its placement. The setup miss of ``r2-fix`` was a deep path inside
discriminator 15 that the flow timed at +0.06 ns, 0.2 ns above sign-off's
slow corner, so the routed repair now aims at +0.25 ns. The SRAM input of
``r2-fix4`` was driven by a hold buffer that the routed repair had added
after its slew repair, so slew is repaired once more after hold.

Power set the rest. The free-running spare flops drew 0.40 mW of the first
run's 23.51 mW; behind their gates they draw 0.12 mW. The regions cut the
channel's demand to a tenth, but they did not restore the read margins
(bank 0 +0.55 ns, banks 1 and 2 +0.55 and +0.65 ns in ``r2-fix4``, against
+0.42, +1.40 and +1.10 ns without them) and every run with them built a
clock tree of 1,550 to 1,730 buffers, with more ``buf_8``, against 1,297
without them. The clock tree then drew 7.4 mW in place of 6.3 mW. Regions
for bank 0 alone moved the congestion to the north band, with one edge over
its real capacity. The layout therefore has no regions. Built as run ``r2``,
it equalled ``r2-v1`` byte for byte.

The first whole sign-off run of that layout (the recording run, every check
but DRC) passed 28 checks and failed one. With the spare flops in the
chains, the constrained check found 53 ``SCD`` pins without a launching
clock in each mode, each behind a spare flop whose gate is shut::

    fail endpoints/func: 53 endpoints are unconstrained: g_bank[0].u_bank.rd_data[12]$_DFF_P_/SCD, ...

The spare flops therefore left the chains again (the stitching skips them),
and the specification gives the metal steps that link a used spare into a
chain. The layout was built again as run ``r2``, with the chains at 701 to
702 flops; its figures are those of the release run.

That rebuild (spares out of the chains, clusters 1.9 um wider) placed
differently, and two things moved with it. The clock tree came out at 1,552
buffers with 3.1 ns of latency, and global routing left 33 edges at the
channel's west mouth, near (446, 432) um, over their real capacity after
repair (detailed routing still ended clean). The tree builder had kept its
cells within 200 um (``cts_buffer_distance``) and strung repeaters along the
trunks; in ``r2-v1`` it had given up that distance (CTS-0945) and built 1,297
buffers. Trees built from the same placement at 350 and 500 um:

===========  =======  ===========  ====================  ====================
distance     buffers  latency, ns  slew at a register    clock power (flow
                                                         estimate, slow), mW
===========  =======  ===========  ====================  ====================
200 um       1,552    3.04 - 3.19  165 ps                7.93
350 um       1,256    1.86 - 2.03  163 ps                7.07
500 um       1,159    1.76 - 1.88  165 ps                6.72
===========  =======  ===========  ====================  ====================

Release 2.0 builds its tree at 500 um. For the channel, heights of 86 and
100 um with release 1.0's layer adjustments still left one edge over after
repair or before it, and a partial blockage of the channel at 50% or even
100% density left 72 cells off the site grid in legalization. A channel of
86.68 um with 0.35 in place of 0.5 held back on Metal3 (run ``r2-ch86m3``)
routed with 1,712 edges and 3,710 tracks over the adjusted capacity and none
over the real one. Setup after repair read -0.23 ns at global route, on a
path from the sample capture into discriminator 11, and +0.38 ns after
detailed routing and the routed repair.

Its recording run (every check but DRC) passed 28 checks at 21.88 mW and
+0.297 ns of setup, and failed one: seven registers' clock pins reached
155 ps at the typical corner, against sign-off's 150 ps
(``u_output_fifo.read_pointer[7]``). The tree builder had aimed at 167 ps at
the slow corner, the cap it takes from the 2.0 constraints' clock limit.
With ``-max_sink_slew`` of 0.14 ns it aims at 112 ps (run ``r2-slew``): 1,138
buffers, 104 ps at the worst register as the builder estimates it, +0.48 ns
of setup after the routed repair, and global routing with 2,415 edges and
4,695 tracks over the adjusted capacity and none over the real one. That is
the final layout, built as run ``r2``.

The regions trial can be repeated at commit 66bb001, which has the region
step with ``bank_port_depth`` set for all four banks, and the later repair
of slew after hold that ``r2-fix4`` did not have. The commit after it
removes the step.

Floorplan check on a bad input
------------------------------

The floorplan check's spare part was run once on a copy of the placed DEF
with the clusters at grid points (1, 2) and (1, 3) taken out. It failed, as
it should::

    FAIL spares: the row point (225, 496) lies 233 um from the nearest sg13g2_inv_2, target at most 200
    ...
    check_floorplan.py: 9 failures on bad.def
