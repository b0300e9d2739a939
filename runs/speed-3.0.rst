Release 3.0 speed grade: trials at global route
===============================================

Every trial was run at 6.25 ns from the start, with the constraints of
``constraints/3.0`` (5% derates, 0.21 ns of setup uncertainty), scan flops,
clock gates and the clock tree in, in release 2.0's floorplan and pins
(``flow/floorplan_2.0.tcl`` with ``flow/settings_3.0.tcl``). Each went to
global route (``make r3-global-route R3_RUN=NAME``), and its classes of worst
paths were read there with ``make r3-trial-paths``, which times the global
route database on placement estimates at the slow corner in functional
mode. The flow's own figure after its repair at global route is given
beside them.

Trials
------

``r3-base``
  Release 2.1's RTL unchanged. The flow ended at -0.010 ns after repair,
  and the classes showed the discriminator at -0.586 ns, the SRAM inputs at
  -0.026 ns and ``hit_ready`` at -0.029 ns. The divider, release 2.0's worst
  extractor path, did not show: synthesis and repair against 6.25 ns made it
  fast enough, and the extractor's worst was the crossing select at
  +0.214 ns. This trial set the plan (specification, section Release 3.0
  speed grade).

``r3-t1``
  The plan's RTL changes: the three-sample partial sum and the late trigger
  in the discriminator, the ring probe as a register, ``hit_ready`` off the
  output stage's data select, ``k*`` last in the crossing select, three
  copies of the stall's registers, and an SRAM clock lead of 0.30 to 0.50 ns.
  The flow met 6.25 ns at global route (0.000 ns). Two classes stayed thin:
  the discriminator at +0.120 ns, and ``hit_ready`` at +0.022 ns, now into
  the enables of the output stage's clock gates. Those gates sat 0.87 ns
  early in the tree (1.14 ns against a mean of 2.01 ns), while the port
  budget counts from the mean::

      3.600    5.613 ^ input external delay
      ...
      0.002    6.959 ^ u_output_fifo.u_cg_tail.u_icg/GATE (sg13g2_slgcp_1)
      1.141    7.391   clock network delay (propagated)
      0.022   slack (MET)

``r3-t2``
  Three more changes. The discriminator compares the sample with ``level -
  partial``, which comes from registers alone, in place of adding first. The
  tail of the output stage loads every arrival while an entry is held, so
  its gate no longer reads ``hit_ready``, and the head's 64 bits sit behind
  eight gates of eight bits, which the tree places just above their flops.
  The SRAM lead window moved to 0.35 to 0.65 ns, since at 0.40 to 0.60 ns no
  tap among the nearest 40 suited the FIFO (the stage stopped with "no tap
  within 600.0 um gives u_output_fifo.u_sram.u_macro a lead"), and the
  search now tries 100. Every class kept +0.43 ns or more at global route.

Classes
-------

Worst setup slack in ns at the slow corner, functional mode, at global route
on placement estimates. Release 2.0's column is its final layout on
sign-off's extraction at 7.142 ns (release run 9), for reference.

==============================  ==========  =========  =========  =========
class                           2.0 final   r3-base    r3-t1      r3-t2
                                7.142 ns    6.25 ns    6.25 ns    6.25 ns
==============================  ==========  =========  =========  =========
discriminator sum to trigger    +0.398      -0.586     +0.120     +0.479
SRAM inputs                     +0.921      -0.026     +0.773     +1.023
input ports (``hit_ready``)     +0.498      -0.029     +0.022     +0.604
SRAM read capture               +0.396      +0.154     +0.141     +0.438
extractor                       +0.536      +0.214     +0.262     +0.451
sample packer bank write data   +0.977      +0.647     +1.040     +0.861
reset recovery and removal      +1.431      +0.327     +1.053     +0.983
output ports                    +2.117      +1.424     +1.526     +1.345
scan data inputs                +3.914      +2.939     +3.025     +2.777
stall broadcast                 +0.790      +0.373                +0.641
strobe broadcast                +1.937      +1.350                +2.446
flow, after repair              n/a         -0.010     0.000      0.000
==============================  ==========  =========  =========  =========

The broadcast figures come from ``make broadcast-report`` at global route
(not run on ``r3-t1``). The stall reaches 1,687 registers in ``r3-t2``,
through three nets of its own.

Clock tree and routing demand
-----------------------------

=============================  =========  =========  =========
figure                         r3-base    r3-t1      r3-t2
=============================  =========  =========  =========
clock buffers (both trees)     1,162      1,201      1,261
latency at the registers, ns   1.70-1.85  1.78-1.89  1.71-1.83
skew, builder's estimate, ps   148        109        115
SRAM leads, ns                 0.23-0.43  0.41-0.48  0.43-0.63
cell area, um2                 653,543    645,279    660,296
edges over adjusted capacity   1,139      1,422      249
=============================  =========  =========  =========

No trial had an edge over the real capacity. The eight head gates and the
larger lead window cost ``r3-t2`` 60 tree buffers more than ``r3-t1``,
within the bound of 1,320 that the clock tree stage enforces.

What decided each step
----------------------

``r3-base`` showed that the RTL, not the floorplan, limited the discriminator,
so the floorplan stayed release 2.0's. ``r3-t1`` showed the early clock of
the output stage's gates, which no floorplan change would move. ``r3-t2``
met the period at global route with more than 0.4 ns in every class, which
is within 5% of the period with margin for sign-off's heavier extraction,
and was routed.

Routed trial
------------

``r3-t2`` was routed and repaired (``make r3-route R3_RUN=r3-t2``), and
sign-off's slack, electrical, clocks and power checks were run on it
(``signoff run signoff/lodos_fex_3.0.toml -D run=r3-t2 --only
slack,electrical,clocks,power,goals``). All four passed: setup +0.365 ns at
the slow corner, hold +0.090 ns, and 26.07 mW against the limit of
26.70 mW. The goals item could not be judged in a run of those checks
alone. The RTL then took the review's last changes (the full flag's next
state from constants, ``A_DOUT`` through one multiplexer, and the
assertions), and the layout was built from the committed files as run
``r3``.

Checks seen to fail
-------------------

The clock tree bound was run once on ``r3-t2``'s placement with the bound set
to 1,000 buffers in a scratch copy of the settings. The stage stopped::

    clock tree: 1261 buffers, at most 1000
    Error: clock_tree.tcl, 57 clock tree: 1261 buffers, more than 1000

The LEF check (``scripts/compare_lef.py``) passed on release 2.0's LEF
against itself and failed on a copy with the pin ``apb_paddr[0]`` moved up
by 0.42 um::

    FAIL pin apb_paddr[0]: shapes differ, 1 new (first [('Metal3', (0.0, 768.45, 1.0, 768.75))]), 1 gone (first [('Metal3', (0.0, 768.03, 1.0, 768.33))])
    compare_lef: FAIL, 1 differences against views/2.0/lodos_fex.lef

It also fails on release 1.0's LEF, whose size and pins differ.

Final layout
------------

Run r3 is the layout built from the committed files. ``make worst-paths``
timed it on sign-off's own extraction of each corner. Setup at the slow
corner and hold at the fast one, in ns, against release 2.0's final layout
at 7.142 ns (release run 9):

==============================  ============  ============  ============  ============
class                           2.0 setup     3.0 setup     2.0 hold      3.0 hold
                                slow          slow          fast          fast
==============================  ============  ============  ============  ============
discriminator sum to trigger    +0.398        +0.306        +0.099        +0.100
SRAM read capture               +0.396        +0.364        +1.551        +1.518
extractor                       +0.536        +0.358        +0.106        +0.114
input ports                     +0.498        +0.529        +0.080        +0.094
SRAM inputs                     +0.921        +0.790        +0.073        +0.091
reset recovery and removal      +1.431        +0.819        +0.146        +0.147
output ports                    +2.117        +1.003        +0.134        +0.069
sample packer bank write data   +0.977        +1.066        +0.136        +0.115
scan data inputs                +3.914        +2.742        +0.080        +0.094
==============================  ============  ============  ============  ============

Every class keeps at least 0.3 ns of setup at 6.25 ns. The four classes
that the shorter period would have failed by arithmetic keep within 0.2 ns
of their slack at 7.142 ns (the input ports gain 0.03 ns), while the
classes with room to spare gave up part of it (the output ports the whole
0.9 ns that the period takes from them). The broadcasts on the
same extraction: the stall +1.111 ns, the strobe +2.139 ns and the threshold
+1.089 ns of setup at the slow corner. The SRAM taps lead the mean register
arrival by 0.36 to 0.65 ns, and the clock tree has 1,175 buffers.
