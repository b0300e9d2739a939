Sign-off run 1
==============

The first whole sign-off ran on the routed layout of the working tree that
became commit 2044b28, in 50 minutes (44 of them in DRC). It ended in
SIGNOFF FAIL with three checks failed and 27 passed::

    FAIL  crossings    9 of 10 items passed, 144 s
          fail unlisted/func: 3 crossings with no [[crossing]] entry: rst_n (asynchronous)
          to u_apb_bridge.req (apb_pclk)
    FAIL  electrical   17 of 19 items passed, 154 s
          fail slew/func/slow_1p08V_125C: 2 pins over; worst
          u_sample_packer.bank_wdata[177]$_DFF_P_/D 2.566 ns (at most 2.507)
    PASS  slack        42 of 42 items passed, 161 s
    PASS  drc          3 of 3 items passed, 2617 s
    PASS  lvs          11 of 11 items passed, 842 s
    figures: setup_slack_ns=0.56493 hold_slack_ns=0.034311 power_mw=24.387
             die_area_um2=1.7306e+06 wire_length_um=2.1065e+06
    SIGNOFF FAIL lodos_fex (not signed off): 27 passed; failed: crossings, electrical, record

The crossing is the bridge's core-in-reset flag. ``rst_n`` clears it without
a clock, and three flops of the bridge read it to decide an access (request,
refusal and error). Each decision lands in one flop, and the completion
follows a cycle later from registered state alone, which is the design's
protection against a flag that changes at a clock edge. The crossing is now
listed with that reason, under the scheme that takes the reason as given.

The two slew misses were a long net from the sample packer's write data at
the slow corner with maximum RC, 2.5% over the limit. The flow's repair had
judged them met with its own estimate, so the ECO round now repairs slew and
capacitance with a 15% margin on the routed database.

The record check failed because runs/signoff.csv did not exist yet. It is
written by a run with ``--record``.

The project's floorplan check failed on the final DEF only: it followed the
scan chains through buffers but not through the hold delay cells that repair
had put on the shift paths, so every chain seemed to stop at its first delay
cell. It now follows delay cells too, and finds eight chains of 698 to 704
flops on the final layout.

=============  ===========  ===========================
check          run 1        after the fixes (run 2)
=============  ===========  ===========================
crossings      fail         pass
electrical     2 pins over  pass
record         no file      written by the release run
=============  ===========  ===========================
