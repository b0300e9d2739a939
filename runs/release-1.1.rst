Release 1.1
===========

Release 1.1 of lodos-fex is commit 5b1a98f. Release run 7 checked it out
clean, beside the locked limits, with ``build`` linked to an empty cache
folder, and ran ``make signoff SIGNOFF_FLAGS=--release``. That built release
1.0 from synthesis to GDS and views, ran its sign-off and project checks,
checked its GDS against the recorded SHA-256, and then built the ECO of
release 1.1 from a copy of that database and ran its sign-off and project
checks. It took 56 minutes, and both configurations gave **SIGNOFF PASS**:

::

    SIGNOFF PASS lodos_fex: 31 passed; not applicable: frozen, levels, faults
    eco: released GDS matches its record
    SIGNOFF PASS lodos_fex_eco: 33 passed; not applicable: levels

Sign-off of the ECO
-------------------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 9 s
    PASS  equiv        6 of 6 items passed, 323 s
    PASS  frozen       10 of 10 items passed, 402 s
            note: placement: frozen.except allows 2 changes
    PASS  bench        16 of 16 items passed, 493 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 503 s
    PASS  gatesim      24 of 24 items passed, 816 s
    PASS  mutants      2 of 2 items passed, 997 s
            note: survivor 13 (all): .../eco/src/rtl/fex_record_packer.sv:35: u_record_packer.u_cg_load.enable stuck at 1
    PASS  ir           2 of 2 items passed, 1092 s
    PASS  rtl          7 of 7 items passed, 1134 s
    PASS  drc          3 of 3 items passed, 1204 s
    PASS  lvs          11 of 11 items passed, 1242 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       4 of 4 items passed, 802 s
    PASS  record       16 of 16 items passed, 0 s

=====================  ===========================================================
item                   release run 7, ECO
=====================  ===========================================================
frozen                 ports, pins, pin order, outline, placement (two removed gates
                       listed), clock tree, Metal5, TopVia1, TopMetal1: 0 changes
goals                  cells added 4 (at most 4), removed 2 (2), resized 0 (0),
                       moved 0 (0), nets re-routed 14 (20)
setup / hold           +0.197 / +0.086 ns, as release 1.0
power, IR              23.36 mW; 0.048% (0.581 mV), as release 1.0
coverage               100% of 667 lines, 100% of 215 branches
mutants                96.7% (29 of 30; survivor 13), 100% in control (20 of 20)
faults                 ``flag_from_pin``, ``flag_seen_any_low``: bench failed;
                       ``ack_set_in_reset``: ``ack_after_request`` failed;
                       ``released_netlist``: gate simulation failed from every start
=====================  ===========================================================

The mutant of the changed logic that survived run eco-2 (``flag_seen &&
!request`` stuck at 1 in the bridge's ``forward_next``) is caught by the
stricter ``scan_short_reset``. Release 1.0's own sign-off in the same run
still lists it as survivor 26, since release 1.0's bench is unchanged.

The project's checks on the ECO layout all passed: floorplan and scan
targets, scan shift through all eight chains, scan capture (4,556 flops
behind 106 closed gates held), the four-state reset check on the patched RTL
and netlist, the clock-tree report at both corners, the broadcast report and
the worst paths by class, whose figures are those of ``runs/eco-1.1.rst``.

Views and their reproduction
----------------------------

The files of release run 7. The first line is release 1.0's GDS, which
equals its record in ``runs/release-1.0.rst``; the rest are release 1.1's:

============================================  ============  ================================================================
file                                          bytes         SHA-256
============================================  ============  ================================================================
``build/flow/main/layout/final.gds``          46,305,976    dcac9a11688539c5b52c511dcf3583b1cf31f7640ad984716e6f9fc4e70ac333
``build/eco/views/lodos_fex.gds``             46,307,542    db3bc9afb2204afc1f83e78aa4fa8652e4d8027a3289f27fe514a269f034584c
``build/flow/eco/layout/final.v``             6,280,694     ec3ff5ce16259a35cb0937f3199cb8beb9722654ccc6ac1c2a674abe1f198543
``build/eco/views/lodos_fex.v``               4,572,805     0351f490f1c5a4988ab36425a0493d20de788e9f3cd4a4110ac608206af63a4e
``build/eco/views/lodos_fex_nominal.spef``    51,694,060    f219a81b1e737d5eaefb905d427d2ad77a98b90eb3482caa6b4dc9532f7560fb
``build/eco/views/lodos_fex_slow.spef``       38,041,238    68f14c170b2bbd9563baae71d67a09254e0d65d355714e613c4e0779ee80e65b
``build/eco/views/lodos_fex_fast.spef``       38,041,238    8973d7f079042faf68025eef1ff8665a24d1724f38ebccb1ac587d4a969527c5
``build/eco/views/lodos_fex.lef``             158,446       638cfb853e6b97f0da32998c53554182702e3c1b98f56b25dfac753972b353fa
``build/eco/views/lodos_fex_func_slow.lib``   1,143,770     20a0cf6e6c6b32c71a3e8dfedaa156e04c7ee9c253afd04b83eb18b726fab683
``build/eco/views/lodos_fex_func_fast.lib``   1,148,668     c31dff2fcfff69462536bfa3e85101218d2ca0d3fa8a7f7d9ad37b912a5aca12
``build/eco/views/lodos_fex_shift_slow.lib``  1,146,150     a67caf256273c0139fed2b902defb056597f29e4c1d45023fa46fc817ef71996
``build/eco/views/lodos_fex_shift_fast.lib``  1,151,025     20f2738c0ca4598a67b3e18db6bf8e9c85d2990c03c2beb36827f16b307e7134
``build/eco/views/lodos_fex_func.sdc``        133,070       588af60e26671f041d1fef12668025262aaa4774298e358e8d4f74de53fb4ce9
``build/eco/views/lodos_fex_shift.sdc``       133,610       0ada39ce030db4dd5e98aef44bb0667452eb8bf9b0d5f7db5f1f62644a509351
============================================  ============  ================================================================

The LEF is release 1.0's, byte for byte (same SHA-256 as in
``runs/release-1.0.rst``), and the ECO's rebuilt check holds it against
``views/lodos_fex.lef`` in every sign-off run. The Liberty models and SDCs
equal the committed ones in ``views/1.1/``. The ECO built in the working tree
from a copy of release run 6's release 1.0 database gave the same bytes for
the GDS, netlist, nominal SPEF, LEF and models as the clean build of release
run 7.
