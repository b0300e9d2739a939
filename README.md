# lodos-fex

lodos-fex is the 16-channel self-triggered feature-extraction digitizer of a
photodetector readout ASIC. Each channel delivers a 12-bit sample every fourth
cycle of a 140 MHz clock. A running-sum discriminator per channel finds
pulses, four lookback SRAMs keep 256 samples of every channel, and one shared
pipelined extractor turns each pulse window into a 64-bit hit record
(channel, coarse and constant-fraction fine time, charge, pileup, baseline)
that leaves through a valid/ready port. Configuration and counters sit behind
a 32-bit APB slave on its own clock. The block is hardened flat in IHP SG13G2
with five SRAM macros, and the chip carries four copies.

![routed block](doc/layout.png)

The routed block, 1,600.8 by 1,081.1 um: the four lookback banks in two
columns facing the bank channel, the output FIFO under the north edge.

## Status

The RTL was frozen at `MAX_WINDOW` 36 and then changed once, for three faults
that a second review of the plan found and a failing check confirmed: a
window that waits 2^20 samples behind a stopped port was read as fresh, the
bridge's core-in-reset flag reached the APB outputs without a clock, and the
clock gates' test pins kept every gate open in scan capture
(`runs/second-review.rst`, `doc/design_review.rst`). A clean checkout of
commit b961a06, which holds those changes, builds from synthesis to GDS and
the hand-off views and gives **SIGNOFF PASS** with all 29 applicable checks
passing, lock included (release run 3, `runs/second-review.rst`), and every
project check passes on the same layout. That run recorded
`runs/signoff.csv` again, since the design had changed. Release run 4, on a
clean checkout of 51fcd24 (the same design with the new tests and records),
gave the same figures and SIGNOFF PASS with all 30 applicable checks, record
included. `signoff/pending` is empty. The figures below come from release
run 3.

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C) | 140 MHz, setup slack >= 0 with 210 ps uncertainty and 5% OCV | +0.197 ns worst setup slack over both modes and all corners | release run 3 |
| hold, both corners | >= 0 with 50 ps uncertainty | +0.086 ns (both modes, fast) | release run 3 |
| APB clock | 50 MHz, asynchronous | met (slack above), crossings listed and checked | release run 3 |
| sustained rate, 32-sample windows | one window per 15 cycles | 14.45 cycles per window | testbench run `workload` |
| drops below the queue's capacity | none | none | testbench run `workload` |
| latency, first read to port | <= 32 cycles | 30 cycles worst | reference model sweep; the testbench checks every record's arrival cycle against the model |
| stall, strobe and threshold paths | positive slack at both corners | setup slow / fast: stall +1.10 / +4.52 ns (1,618 registers), strobe +1.40 / +4.66 ns (2,518), threshold +1.34 / +4.65 ns (60) | broadcast report on the final layout of release run 3, nominal extracted parasitics |
| static IR drop | <= 3% per rail | 0.048% (0.58 mV), fed at the assumed TopMetal2 crossings | release run 3 |
| outline | width 1.5 x height, 56% starting utilization | 1,580.64 x 1,058.40 um core (1.49), 55.99%; die 1,600.80 x 1,081.08 um | floorplan report |
| size | about 31,000 cells plus five SRAMs | 31,364 cells at placement; 34,000 in the final layout with clock tree, hold and repair buffers | release run 3 |
| utilization of the final layout | | 60.8% (cells and macros over the core), 51.6% (cells over the core outside macros and halos) | floorplan check, release run 3 |
| power, workload | | 23.4 mW at the typical corner | release run 3 |
| scan | eight chains, balanced within 10%; capture observes every clock-gate enable | 701 to 702 flops (0.1%), two lockup latches; 4,556 flops behind 106 closed gates hold in capture | floorplan check, scan shift and capture checks, release run 3 |
| DRC and LVS | clean, no waiver | clean | release run 3 |
| slew, capacitance, fanout | Liberty and SDC limits | met | release run 3 |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | release run 3 |
| mutants | 85% over all modules, 70% in control | 90%, 95% (survivors in `runs/second-review.rst`) | release run 3 |

The stall reaches 1,618 registers rather than the 2,500 that the plan
estimated, because the held set of the RTL is smaller. Open weaknesses, none
of which fails a check: the scan bypass of the reset synchronizers is the one
branch that the functional testbench does not reach (the scan shift check
covers it on the netlist); the saturation of the per-channel counters and a
clear in the cycle of an increment are not tested by the top-level testbench
(a unit bench exercised them during design, and the repository does not keep
it); two of the four surviving mutants (the bridge's request gate and a
register file that serves a request twice) are caught only by `make
bench-jitter`, which the sign-off mutation run does not use; the jitter model
also delays the rise of the flag's own output into its synchronizer, which
cannot be late in silicon, and it does not model late resolution inside the
reset synchronizers.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's source checks (lock, design, the testbench's
twelve runs, coverage and mutants), checks that the reference model still
gives the committed test cases, runs the long stale-window bench and the
synchronizer jitter runs, runs synthesis, floorplan and global placement with
their checks, proves the placed netlist equal to the RTL, runs the sign-off
command's early checks on the placed design, holds it to the floorplan and
scan targets, and runs the scan capture check on its stitched netlist. It
takes about ten minutes.

Other targets:

| target | what it does |
| --- | --- |
| `make model` | regenerates `tests/cases` from the reference model |
| `make bench` | every testbench run in the simulator |
| `make place` | synthesis through detailed placement, with the placed timing report |
| `make signoff` | the whole build to GDS and views, then the sign-off run and the project's own checks |
| `make views` | GDS, LEF, Liberty (slow and fast), netlist, SPEF and SDC in `build/views` |
| `make scan-check`, `make reset-x-check` | scan shift through every chain, and the four-state reset check |
| `make scan-capture-check` | one scan capture edge: flops behind closed clock gates must hold |
| `make bench-stale` | a window held 2^20 samples and more behind a full FIFO (4.2 million cycles) |
| `make bench-jitter` | the APB reset runs with synchronizers that may resolve a cycle late, ten seeds |

`build/` may be a link to a cache folder; every stage reruns when the
content of its inputs changes.

## Project checks

Besides the sign-off command, the project runs its own checks on what the
command does not measure. Each was seen to fail once on a bad input.

| check | what it holds | seen to fail on |
| --- | --- | --- |
| testbench (`make bench`) | every record, its order and the cycle it reaches the port against the reference model; counters; register map; resets | a corrupted expected record, a garbled stimulus line, a missing case file, a port-only stub (watchdog) |
| `make model-check` | the committed cases are what the model generates | an edited `.exp`, a deleted `.stim` |
| `make ci-flow` checks | no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected | a constraint naming a missing instance |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, routing layers, eight balanced scan chains | a bank turned to FS, a truncated DEF, chains cut at delay cells |
| `make broadcast-report` | slack of the stall, strobe and threshold paths at both corners and the registers each reaches | a netlist without the `stall` net |
| `make clock-tree-report` | insertion delay and skew over every register, SRAM tap lead | a design without a clock tree |
| `make scan-check` | shift through all eight chains on the netlist | a cut chain, swapped flops, a bypassed lockup latch |
| `make reset-x-check` | no control output unknown after reset, RTL and netlist | a removed reset in the RTL and in the netlist |
| `make equivalence` | placed netlist equal to the RTL in functional mode | an XOR of the scheduler turned into an AND in a copy of the placed netlist |
| `make scan-capture-check` | flops behind a clock gate whose enable is 0 hold through a capture edge | the layout before the test-pin change (1,509 flops clocked), a missing chain file, a truncated trace, an assign on a clock path |
| `make bench-stale` | no record built from samples newer than its window after a 2^20-sample wait; every waiting window counted as discarded | the RTL before the stale bits (17 records from the hold), a missing file list, a 1 ms watchdog |
| `make bench-jitter` | APB outcomes under core and APB resets when synchronizers resolve late; one clear per request | a bridge with its request gate held open, a register file that serves a request twice, a file list without `fex_sync` |

The block is flat, so the check of flat timing across levels has nothing to
do here.

## Tools

The project needs the installed sign-off command `signoff` (the project's
sign-off: only SIGNOFF PASS signs the design off), the IHP SG13G2 kit under
`$PDK_ROOT`, and the synthesis, layout, simulation and equivalence tools
listed with their versions in [tools/README.rst](tools/README.rst), which
also says which tool runs each step. Python 3.11 with its standard library
runs the reference model and the project's scripts.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with the
  floorplan, clocking and the derivation of sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, registers and what happens when
  requests meet
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and the
  tests that cover each finding
- [runs/](runs/README.rst): the run table and the records of the runs that
  decided something

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; `rtl/files.f` gives the order |
| `tb/` | the self-checking testbench, and small harnesses for the netlist checks |
| `model/` | the reference model and the generator of the test cases |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `tools/` | everything that names a particular tool |
