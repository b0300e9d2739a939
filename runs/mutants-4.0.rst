Surviving mutants 1 and 13 in release 4.0
=========================================

Release 3.1's sign-off mutation run (release run 12) left two survivors:
mutant 1, the first flop of the bridge's acknowledge synchronizer
(``u_apb_bridge.u_ack_sync.meta``) without its reset, and mutant 13, the
record packer's load gate (``u_record_packer.u_cg_load``) with its enable
stuck at 1. Release 4.0 keeps the bridge, the synchronizers and the record
packer of release 3.1 and brings a new output FIFO, so both survivors were
taken up on release 3.1's RTL and again on release 4.0's. Neither answer
changes the RTL.

Mutant 1: the acknowledge synchronizer's reset
----------------------------------------------

The reset table in the specification's section "Register file and APB" lists
``u_ack_sync`` among the flops that ``apb_presetn`` clears through
``u_apb_reset_sync``. Without the reset, ``meta`` keeps taking the
acknowledge while the bridge is in reset, and an APB reset that meets a raised
acknowledge lets the held request fall one ``apb_pclk`` cycle early. The
ports stay within the interface's bounds, which is why no bench run could
see it.

``tb/4.0/fex_reset_checks.sv`` states the table's row as an assertion,
``ack_sync_cleared``. It is bound into ``fex_apb_bridge`` and looks at
``u_ack_sync.meta`` and ``u_ack_sync.q`` through the bind, so the bench
itself still never reaches inside ``dut``. At every ``apb_pclk`` edge that
finds the bridge's reset (``apb_rst_n``, the output of ``u_apb_reset_sync``)
low for the second edge in a row, both flops must read 0. The first edge is
left out because the benches start every flop at a random value and a reset
held from time zero only takes effect at that edge.

``make reset-checks`` builds a sign-off list's bench with the bind file
added and runs its runs; ``make reset-checks-mutant1`` applies the mutant to
a copy of the RTL with the patch that ``make mutant1-compare`` uses
(``tb/3.0/faults/ack_meta_unreset.patch``) and runs the list's run of
``apb_reset_taken``, which must end on ``ack_sync_cleared``. Both take the
list of ``design_4.0.json`` unless ``RESET_CHECKS_DESIGN`` names another,
and both are among release 4.0's checks in ``make r40-signoff``. The
results, in Verilator and in Poppy (the ``-poppy`` targets):

======================  ===================  ======================
RTL and list            Verilator            Poppy
======================  ===================  ======================
release 3.1             12 of 12 runs pass   12 of 12 runs pass
mutant 1 on 3.1         fails at 8,454 ns    fails at 9,734 ns
release 4.0             12 of 12 runs pass   not run
mutant 1 on 4.0         fails at 8,454 ns    not run
======================  ===================  ======================

::

    [8454.000 ns] %Error: fex_reset_checks.sv:19: Assertion failed in lodos_fex_tb40.u_tb.dut.u_apb_bridge.u_reset_checks.ack_sync_cleared: 'assert' failed.

The check costs no time that can be measured on this machine. The twelve
runs were timed three times, alternating the bench with and without the
bind file, by the CPU time that Verilator reports:

=====  ================  =============
round  without the bind  with the bind
=====  ================  =============
1      24.5 s            26.3 s
2      22.8 s            22.5 s
3      21.3 s            21.2 s
=====  ================  =============

The sign-off mutation run will still count mutant 1 as a survivor. It
simulates a flattened netlist that keeps neither names nor assertions, and
compiles the RTL modules beside it without an instance. The bind then
attaches to nothing: with the bind file added to that build, mutant 1's run
(``+signoff_mutant=1``) ends with BENCH PASS, as before. The assertion acts
in the RTL runs of the bench and of the coverage build, not in the mutation
count.

Mutant 13: the packer's load gate
---------------------------------

The packer's data register ``pack_data`` loads when the pipeline moves and a
record arrives (``~stall & rec_valid``). With the enable stuck at 1 it loads
in every cycle. This changes no output, because
``pack_data`` is only read while ``pack_valid`` is high, and the record word
at the packer's inputs cannot change while the packer holds a record. The
last divider stage of the extractor loads only without a stall and only with
a record in the stage before, and the extractor's ``record_spacing``
assertion keeps that stage empty whenever the last one holds a record. So
after an edge that met a stall or a record, the word stays as it was until
the next edge, and the mutant reloads the value the design keeps.

This was proved in two steps with SymbiYosys (``tools/mutant13.sby``,
``make mutant13``), on
a global-clock model in which ``clk`` and ``rst_n`` are free inputs and the
clock gates use the latch model of the bench's kit cell. The proofs ran on
release 3.1's RTL and on release 4.0's RTL, whose extractor and packer are
those of release 3.1 (``make mutant13 MUTANT13_RTL=rtl/4.0``, among
release 4.0's checks in ``make r40-signoff``):

=====================  ==================================================  ==================  ==================
task                   claim                                               release 3.1         release 4.0
=====================  ==================================================  ==================  ==================
``hold``               ``fex_extractor`` keeps the hold rule, given that   proved by           proved by
                       ``div2_record`` and ``div3_record`` are never       k-induction, 12 s   k-induction, 8 s
                       both set at an edge out of reset
``equiv``              packer and output FIFO with the mutant equal the    proved by PDR,      proved by PDR,
                       design at every output in every step, given the     918 flops, 40 s     948 flops, 33 s
                       hold rule and ``scan_en`` at 0
``reach``              a record taken, held through a stalled edge and     covered at step 4   covered at step 4
                       then offered is reachable under those assumptions
``hold_unspaced``      ``hold`` without the spacing assumption             counterexample      counterexample
                                                                           at step 17          at step 17
``equiv_hold_free``    ``equiv`` without the hold rule                     counterexample      counterexample
                                                                           at step 7           at step 7
``equiv_scan_free``    ``equiv`` with ``scan_en`` free                     counterexample      counterexample
                                                                           at step 3           at step 3
=====================  ==================================================  ==================  ==================

The three runs with an assumption taken away show that each assumption is
needed and that the assertions can fail. ``equiv`` compares ``hit_valid``,
``hit_data``, the three full flags, ``fifo_count`` and ``stage_count``, and
cuts the FIFO at its SRAM wrapper (``fex_sram_256x64``, in release 4.0
``fex_sram_1024x64``). Both copies read the same free SRAM data, which is
sound because their SRAM pins are proved equal as well: enable, write and
address in every step, write data on a write. The IHP macros read ``A_DIN``
only on a write, and the wrappers tie the bit mask to ones. Every flop and
latch of both copies starts at 0, as in the sign-off's own proofs.
In ``lodos_fex``, ``pack_valid`` and ``pack_data`` go to the output FIFO and
nowhere else.

Release 4.0's FIFO reads ``pack_data`` once with ``pack_valid`` low: a record
that meets a read in flight is written in the next cycle from the packer's
register. The design's register keeps the record then, because record
spacing keeps the next record out of the last stage, and the mutant's
register reloads the same word, which the hold rule covers. ``equiv`` on
release 4.0 includes that case.

The assumptions rest on these:

=========================================  ==================================================
assumption                                 where it holds
=========================================  ==================================================
record hold rule at the packer's inputs    proved on ``fex_extractor`` (``hold``)
``div2_record`` and ``div3_record`` never   ``record_spacing`` in ``fex_extractor``, asserted
both set                                   in every sign-off run
the packer's stall is the extractor's      ``stall_copies_agree`` in ``fex_scheduler``,
                                           asserted in every sign-off run
``scan_en`` is 0                           functional operation; the bench ties it to 0 and
                                           gate-level runs hold scan inputs at 0
=========================================  ==================================================

Mutant 13 therefore changes no output of the block in functional operation.
The sign-off replaces a mutant only when a proof holds under every input, and
its own attempt on mutant 13 ended with "Networks are not equivalent". With
``scan_en`` free the mutant is indeed visible (``equiv_scan_free``): one
cycle with ``scan_en`` high opens every clock gate, the FIFO's output
register takes ``pack_data`` while ``pack_valid`` is low, and ``hit_data``
differs while ``hit_valid`` is low. No sign-off run drives ``scan_en``, so no
bench run can catch the mutant, and it stays a survivor of the count. Scan
capture does observe this enable, as it observes every gate enable.

Release 4.0 sign-off mutation run
---------------------------------

The sign-off's mutants check on release 4.0's RTL and bench list
(``signoff run signoff/lodos_fex_4.0.toml --only
lock,design,bench,coverage,mutants,gatesim``, 351 s for the mutants) gave:

==============================  ====================  ====================
figure                          release 3.1           release 4.0
==============================  ====================  ====================
all modules (bar 85%)           93.3%                 93.3%, 28 of 30
control logic (bar 70%)         100%                  100%, 20 of 20
set aside by the sign-off's     15, 16                15, 16
rule and redrawn
survivors                       1 and 13              1 and 13
==============================  ====================  ====================

Mutant 1 survives the count because the mutation run judges ports only:
the assertion that catches it lives in the bind file, which the sign-off's
bench list may not hold (its design check refuses a bench that reaches
inside the design), and the mutation run's flattened netlist keeps no
assertion. Mutant 13 survives because no bench run can tell it apart in
functional operation, as the proof above shows. Both stay listed as
survivors in the README.

Commands
--------

Each ran from the project's root:

==============================================  ============================  ==========================
command                                         result                        time
==============================================  ============================  ==========================
``make reset-checks``                           12 passed, 0 failed           4 min build, 23 s of runs
``make reset-checks-mutant1``                   mutant 1 caught               4 min
``make reset-checks-poppy``,                    release 3.1: 12 passed;       under 1 min each
``make reset-checks-mutant1-poppy``             mutant 1 caught
``make mutant13 MUTANT13_RTL=rtl/4.0``          6 tasks ended as they must    69 s
==============================================  ============================  ==========================

Not checked
-----------

- The proofs start from zeros. A start from any state that both copies share
  was not tried.
- The hold rule leans on two assertions that the sign-off runs check by
  simulation, not on a proof of them.
- The bind file was built and run beside the mutation netlist. Beside the
  final gate-level netlist it was only elaborated, not run.
- The Poppy targets ran on release 3.1's list only.
