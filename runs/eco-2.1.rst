Release 2.1 ECO
===============

Release 2.1 removes the last high-severity finding of the design review, E2:
an APB reset that cut a request the core had already taken could let the
next access complete with the cut access's answer. Releases 1.1 and 2.0
only kept it out by a condition on the chip. The fix lets such a request run
to the end of its handshake (specification, section Release 2.1 reset fix),
and it is built in metal from the spare cells of the routed release 2.0
database. The RTL, scripts and records of releases 1.0, 1.1 and 2.0 stay as
they are, and ``make`` still rebuilds release 2.0, whose GDS must match
``eco/2.0_gds.sha256`` before the ECO starts from it.

The patch
---------

``eco/2.1/rtl.patch`` changes ``fex_apb_bridge`` only, on top of release
1.1's patch:

- ``req`` is cleared by the core's reset alone, no longer by the APB reset;
- its next state gains ``req && !ack_sync``, so it holds until the
  acknowledge is seen;
- ``idle`` gains ``!req``, so no access is taken while it is up;
- the request registers' clock gate is enabled by ``!req && !request`` in
  place of ``take`` (added after the review, finding R1);
- the assertion on a rising ``req`` looks at the edge that raised it
  (finding R2).

``eco/2.1/tb.patch`` adds the run ``apb_reset_taken`` to the sign-off list
(in the entry ``apb_start+apb_reset+apb_reset_taken``) and the netlist
bench of ``make r21-reset-race``.

Plan against what was done
--------------------------

The specification's plan was written for the four cells of the fix as first
proposed and then raised by the fifth cell of R1. The ECO stage
(``flow/spare_eco.tcl``) applied the edits that ``scripts/spare_eco.py``
mapped from ``eco/2.1/spare_fix.txt`` onto named spares.

=====================  ================================  ================================
item                   plan (specification)              done (release run 9)
=====================  ================================  ================================
spares used            5 of ``spare_0_5``: 2 ``inv_2``,  the same: ``spare_0_5_inv_2_0``,
                       2 ``nor2_1``, 1 ``mux2_1``        ``_inv_2_1``, ``_nor2_1_0``,
                                                         ``_nor2_1_1``, ``_mux2_1_0``
spare flops            none                              none; chains unchanged, 701 to
                                                         702 flops
tie connections cut    9, on 3 tie nets                  9, on 3 tie nets
nets                   5 new, 8 of the layout changed,   the same; 15 routed, one removed
                       one removed (16)                  (``_21342_``)
nets rerouted          at most 20 (16 and 4 neighbours)  19 (16 and 3 neighbours)
cells added, removed,  0                                 0, 0, 0, 0
resized, moved
layers changed         Metal1, Via1, Metal2, Via2,       the same; Metal4 and Via3 lose
                       Metal3, Via3, Metal4              ``core_held_n``'s wire, and two
                                                         neighbours (``ack_rdata[7]``,
                                                         ``ack_rdata[16]``) move there
layers kept            base layers, Via4, Metal5,        frozen check passes: ports,
                       TopVia1, TopMetal1                pins, pin order, outline, base
                                                         layers, clock tree and those
                                                         four layers
die area               1,468,782 um2                     1,468,782 um2
power                  at most 23.36 mW                  21.82 mW (21.74 in release 2.0)
=====================  ================================  ================================

So seven masks are made again: Metal1, Via1, Metal2, Via2, Metal3, Via3 and
Metal4. The new wires all lie on Metal1 to Metal3. The Metal4 and Via3
changes are the core reset net's old wire, which goes because the net gains
``req``'s reset pin, and two neighbours that the router moved to make way.

How the stage got there
-----------------------

The first trial runs of the stage routed the touched nets with guides on
Metal1 to Metal3, as release 1.1's ECO did, and the router still took three
nets up to Metal4 and one (``eco21_penable_open``) to Metal5. A top routing
layer of Metal3 for the router is no answer, since it routes again every
net with wire above its top layer. The stage now holds each touched net to
Metal1 to Metal3 on its own (``net_layers`` in the layout tool's hooks), and
lets a net that only gains pins keep its wire for the router to extend.
That kept ``req``, ``request`` and ``ack_sync`` as they were, but not the
core reset net, whose wire leaves the range. The stage checks that no cell
changed and that the wiring has no open, and takes about 30 seconds.

The review
----------

One reviewer worked the fix from the requirements, the specification, the
interface and the patch (design review, section Review of the release 2.1
reset fix). In zero-delay runs every case held. In runs of the routed
netlist with delays it found R1: with the request registers enabled by
``take``, an APB reset that fell about 2 ns ahead of the taking edge closed
their clock gate through the reset tree, but ``req`` still rose, and the core
performed the previous access again. ``make r21-reset-race`` now sweeps that
window on the final netlist with sign-off's delays:

==========================  ============  ============  ============  ============
layout                      slow, mode 0  slow, mode 1  fast, mode 0  fast, mode 1
==========================  ============  ============  ============  ============
fix with four spares        17 of 231     16 of 231     6 of 231      6 of 231
release 2.1 (five spares)   0 of 231      0 of 231      0 of 231      0 of 231
==========================  ============  ============  ============  ============

The first row is failed trials on a layout made by the same stage from the
fix without the fifth spare, with the flow's own extraction for both corners.
The second is release run 9 on sign-off's extraction of each
corner. A failure reads::

    BENCH FAIL reset 1.110 ns ahead of the taking edge: CONFIG reads 0000031a
    with pslverr 0, not 00000424 (the earlier write was performed again)

Timing
------

The fix's paths, from ``make r21-paths`` in release run 9 on each layout's
own sign-off extraction, in ns (release 2.0 / release 2.1). Release 2.0 has
no path from ``req`` into the access decision, and its register enable
comes from ``take``:

================================  ================  =================  ===============  ===============
path                              setup slow        setup fast         hold slow        hold fast
================================  ================  =================  ===============  ===============
``apb_penable`` to the access     +9.135 / +8.242   +10.142 / +9.840   +0.405 / +0.731  +0.132 / +0.240
decision
``req`` to the access decision    none / +17.100    none / +18.775     none / +1.039    none / +0.369
next state of ``req``             +9.102 / +8.242   +10.131 / +9.840   +0.750 / +0.953  +0.265 / +0.339
reset of ``req`` (recovery,       +5.739 / +5.922   +6.584 / +6.667    +0.948 / +0.864  +0.343 / +0.304
removal)
enable of the request registers   +9.320 / +18.245  +10.220 / +19.203  +0.818 / +1.211  +0.298 / +0.439
================================  ================  =================  ===============  ===============

The plan estimated +8.5 ns of setup for ``apb_penable`` at the slow corner;
the two spares cost 0.89 ns there, not 0.62, since the NOR gate's rising
output into the longer wire is slower than its Liberty figure at 45 fF. The
core reset net, routed again below Metal4, gains 0.18 ns of recovery and
loses 0.08 ns of removal at the slow corner.

No net of the stall, strobe or threshold broadcasts changed, and the
broadcast report gives release 2.0's figures: setup at the slow corner
+0.790, +1.937 and +1.381 ns, hold at the fast corner +0.420, +0.248 and
+0.181 ns. The clock tree is unchanged (frozen check), with the same 0.55 ns
of skew. Sign-off's worst slacks are +0.389 ns setup and +0.073 ns hold, as
in release 2.0. ``apb_penable``'s setup time in the Liberty views grows from
1.10 to 1.92 ns at the slow corner and from 0.43 to 0.75 ns at the fast one,
against a budget of 9 ns.

Spares left
-----------

``views/2.1/lodos_fex_spares.txt`` marks the five spares as used. Measured
over the rest, the farthest point of the rows lies 300 um from an unused
``mux2_1``, 290 um from an unused ``nor2_1`` and 278 um from an unused
``inv_2``, all at the die's north-west corner, whose cluster gave them up.
Every other kind stays within 188 um. There is no goal for this figure.

Tests and faults
----------------

The mutation run of release run 9 caught 28 of 30 mutants over all modules
and 20 of 20 in control. Besides survivor 13 of the earlier releases, mutant
1 survived: the first flop of the acknowledge synchronizer without its
reset. Release 2.0's run proved that mutant equivalent. In release 2.1 it
moves the fall of a held request one ``apb_pclk`` cycle earlier after an APB
reset, since the stale first stage shows the acknowledge that the core has
indeed raised, and the next access then completes a cycle earlier, within
the interface's bound. No run of the sign-off list checks the exact cycle of
the first access after such a reset, and no better test was written for it
in this release.

``apb_reset_taken`` fails on release 1.1's RTL and on release 2.0's netlists
(a read after the release returned the cut read's answer in both clock
settings), and passes on release 2.1's RTL and netlists. The configuration
lists four faults, all caught in release run 9:

==============================  ===========================================  ======================================
fault                           what it puts back                            caught by
==============================  ===========================================  ======================================
``request_cut_by_apb_reset``    ``req`` cleared by the APB reset             bench: ``apb_reset_taken``
``request_not_held``            ``req`` without its hold term                bench: ``apb_reset_taken``
``take_over_request``           ``idle`` without ``!req``                    bench: ``apb_reset_taken`` and
                                                                             ``scan_short_reset``
``release_2.0_netlist``         release 2.0's netlist                        gate simulation of
                                                                             ``apb_reset_taken``, from every start
==============================  ===========================================  ======================================

The netlist check (``make r21-netlist-check``) compares the final netlist
with the patched synthesis at 21,762 points over 4,096 random vectors and
finds no difference; on release 2.0's layout it finds the six changed
points of the fix. Sign-off's equivalence check proves the same.

Extra DRC rules
---------------

Under the release bars the sign-off command leaves out the kit's extra DRC
rules on a block of this size. The final layouts ran the decks group without
the release bars to the end (``signoff/lodos_fex_2.0_extra_drc.toml`` and
``signoff/lodos_fex_2.1_extra_drc.toml``, patience 6):

==============  ==========================  ================================  ====
run             GDS (SHA-256, first bytes)  DRC                               LVS
==============  ==========================  ================================  ====
extra-drc-2.0   ``6e1ca445``, release 2.0   pass, 3 of 3 items, 1,601 s       pass
extra-drc-2.1   ``9f99a49f``, four spares   pass, 3 of 3 items, 1,740 s       pass
extra-drc-2.1b  ``2ad9c2ca``, release 2.1   pass, 3 of 3 items, 1,882 s       pass
==============  ==========================  ================================  ====

Each ran the main, front-end, back-end, well and six extra rule decks, and
every report is empty. The longest extra deck took 1,313, 1,295 and
1,479 s. The density rules are not run, since the block carries no fill.

What was not checked
--------------------

- No run of the sign-off list holds an access phase across an APB reset
  after its request rose, which performs the access twice (finding R4).
- The race sweep covers one access pattern (a read after a completed
  write) at nominal clocks; it does not model metastability beyond the
  timing checks, which it reports without failing.
