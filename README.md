# lodos-fex

lodos-fex is the 16-channel self-triggered feature-extraction digitizer of a
photodetector readout ASIC. Each channel delivers a 12-bit sample every fourth
cycle of a 140 MHz clock, or of a 160 MHz clock in releases 3.0, 3.1 and 4.0. A running-sum discriminator per channel finds
pulses, four lookback SRAMs keep 256 samples of every channel, and one shared
pipelined extractor turns each pulse window into a 64-bit hit record
(channel, coarse and constant-fraction fine time, charge, pileup, baseline)
that leaves through a valid/ready port. Configuration and counters sit behind
a 32-bit APB slave on its own clock. The block is hardened flat in IHP SG13G2
with five SRAM macros, and the chip carries four copies.

![routed block, release 4.0](doc/layout-4.0.png)

The routed block of release 4.0, 1,477.44 by 994.14 um as in releases 2.0
to 3.1: the four lookback banks stacked in the middle of the west part,
the 1024x64 output FIFO turned against the east edge, the sample bus
entering at the south and the hit port leaving at the north. Release 3.1's
block is `doc/layout-3.1.png`.

## Release 4.0

Release 4.0 is release 3.1 with an output FIFO of 1,024 records in one
`RM_IHPSG13_1P_1024x64_c2_bm_bist`, so that the block rides out a pause of
`hit_ready` of about 93 us at the maximum hit rate instead of 23 us. It
keeps release 3.1's function, ports, modes, port budgets, 160 MHz clock,
outline and pins, and drops into release 3.1's place on the chip. Its
sources are the plain files of `rtl/4.0`, its constraints those of
`constraints/4.0`, and its plan (the FIFO's two-cycle read schedule, the
register map, the floorplan in release 3.1's outline, the budgets, the
model, power and tests) is the specification's section *Release 4.0 output
FIFO*. The review of that plan is in the design review (rows F1 to F11),
the floorplan trials in `runs/fifo-4.0.rst`, the mutation survivors in
`runs/mutants-4.0.rst`, and the release run in `runs/release-4.0.rst`.

- The macro's read access at the slow corner (7.27 ns) exceeds the 6.25 ns
  period, so a read takes two cycles: the output stage captures `A_DOUT` on
  the second edge after the read. One multicycle exception
  (`constraints/4.0/fifo_read.sdc`, setup 2 and hold 1) covers the macro's
  read data to the 128 capture registers only. Assertions in the RTL check
  in every simulated cycle that nothing reaches the macro between a read
  and its capture (`port_idle_after_read`) and that the capture register
  loads only on the second edge (`read_capture_second_edge`); the FIFO unit
  bench (`make fifo-4.0`) plants a capture one cycle early and a write
  between read and capture, and both assertions fire.
- A record that meets a read in flight waits one cycle in the pack stage's
  register and is written from it, so the extractor never stops while the
  FIFO has room. A backlog drains at one record in two cycles; with r new
  records a cycle it falls by (1 - 3r) / 2 a cycle.
- `IDENT` reads `0x4C465802`, and `STATUS` holds the FIFO's count in
  [26:16] and the output stage's in [29:28] (interface, section Release
  4.0).
- The FIFO stands turned by 270 degrees against the east edge, which has
  no pins, so that its own pins face the logic column, with its own macro
  grid; its clock tap buffer stands beside `A_CLK`. The bank stack stands
  in the middle of the space west of it (floorplan `east_fifo_mid`, the
  third of three trials), with a 104 um channel between banks 1 and 2
  (release 3.1: 86 um). The layout and its trials are in
  `runs/relayout-4.0.rst`.
- Each Liberty model is timed on sign-off's extraction of its own corner,
  in every release.

`make signoff-4.0` builds and signs off release 4.0 alone, and `make
signoff` builds all seven releases in four lanes and signs each off under
its own configuration, checking the GDS of every release against its
recorded SHA-256. `make bench` runs release 4.0's sign-off list.

The figures below come from run r40, signed off with **SIGNOFF PASS** by
`make signoff-4.0` and by run so40-record, which recorded them with the
kit's extra DRC rules clean (`runs/relayout-4.0.rst`); the GDS is the one
of `eco/4.0_gds.sha256`.

Release 4.0 is commit 190873c. A clean checkout of it with `build/` empty
gives **SIGNOFF PASS** under the release bars for all seven configurations
(release run 15, `runs/release-4.0.rst`, 51 minutes in four lanes), every
GDS matches its recorded SHA-256, every committed view equals the one the
run wrote, every project check passes, and `make signoff` exits 0. Release
run 16, of commit 31f34ea on a machine of 15 cores, gave the same in 54
minutes. The commits after 190873c change documents, run records and one
comment in a sign-off configuration only.

| target | required | measured | from |
| --- | --- | --- | --- |
| records held | `bench_held_records` >= 1024, intact and in order | 1,026 (release 3.1: 258); every record checked against the case, in order | sign-off bench figure, held-records run |
| power, workload | at most 23.36 mW | 21.29 mW (release 3.1: 21.03); clock 5.87 mW by sign-off (5.78) | sign-off power, run r40 |
| power, low rate and back-pressure | stated | 16.30 mW low rate (16.16); 23.54 mW under back-pressure | `signoff/lodos_fex_4.0_lowrate.toml`, `_backpressure.toml`, run r40 |
| core clock, slow corner | 6.25 ns, 0.21/0.05 ns uncertainty, 5% OCV, setup slack >= 0 | +0.133 ns (typical +1.006, fast +1.503) | sign-off slack, run r40 |
| hold | >= 0 at slow and fast | +0.229 ns slow, +0.079 ns fast | sign-off slack, run r40 |
| `apb_pclk`, scan shift | 20 ns; 40 ns shift, eight chains | met; eight chains of 709 flops | sign-off slack, floorplan check |
| port budgets | as release 3.1, in ns | met; margins in the integration notes | sign-off slack |
| input hold at the chip | every input's hold margin >= 0 at both corners, on each corner's extraction | least +0.17 ns (`apb_*`, fast); `smp_data` +0.51/+0.18, `hit_ready` +0.58/+0.23, `scan_in` +0.67/+0.24 | `make r40-port-timing` |
| die and pins | release 3.1's; LEF size and every pin shape equal release 3.1's | 1,468,782 um2; LEF equal (361 pins, 533 shapes) | sign-off goals, `make r40-lef-check` |
| spares, chains | every kind on a grid of at most 200 um; eight balanced chains | 54 clusters of ten kinds; eight chains of 709 flops | floorplan check, `make scan-check` |
| rate, latency | at most 15.0 cycles a window; at most 32 cycles | 14.45; 30 cycles worst, unchanged with `hit_ready` at 1 | sign-off bench figure, bench, lockstep |
| stall, strobe, threshold | positive slack at both corners, with register counts | setup +0.878/+1.325/+1.038 ns slow, hold +0.313/+0.329/+0.135 ns fast; 1,694, 2,564 and 59 registers | `make broadcast-report` on sign-off's SPEF, run r40 |
| clock tree | beside release 3.1's | 1,235 buffers (1,267), skew 0.357 ns (0.509), latency 1.90 ns (2.03), clock power 5.87 mW (5.78); the FIFO's tap buffer beside `A_CLK` | clock tree log, sign-off clocks and power |
| IR, layers, cells | 3% per rail; Metal1 to Metal5; at most 62,000 | 0.052%; met; 37,449 placed cells | sign-off ir, routing, size |
| DRC and LVS | clean, no waiver; extra rules to the end on the final layout | clean; the extra rules clean on run r40's final layout in run so40-record (1,082 s) |  sign-off drc, lvs |
| coverage, mutants | 90%; 85% all, 70% control | 100%, 100%; 93.3%, 100% (survivors 1 and 13, `runs/mutants-4.0.rst`) | sign-off coverage, mutants |
| function | release 3.1's with `hit_ready` at 1, cycle for cycle | the sign-off list's twelve runs pass; the lockstep bench finds no port difference with `hit_ready` held 1 and the same records up to release 3.1's first loss under back-pressure (7 runs); the placed netlist is proved equivalent to release 4.0's RTL | sign-off bench, `make lockstep-4.0`, CI |

What stays open for release 4.0 is listed under Open weaknesses below and in
`signoff/pending`: release 3.1's twelve locked runs on release 4.0's RTL,
nine of which fail by design (a changed `IDENT`, and records that reach the
port a cycle or two later once they pass through the two-cycle SRAM).

## Release 3.1

Release 3.1 is release 3.0 with less power: the same function, ports, modes,
register map and 160 MHz clock, cycle for cycle, in release 3.0's outline
and pins, drawing at most 23.36 mW at the sign-off workload so that four
instances at 160 MHz fit the chip's supply planned for release 1.0. Its
sources are the plain files of `rtl/3.1`, its constraints those of
`constraints/3.1`, and its plan (the breakdown of release 3.0's power, the
levers ranked by saving, the new enables' timing and the input hold at the
chip) is the specification's section *Release 3.1 power recovery*. The
review of that plan is in the design review; the breakdown, the trials and
the result are in `runs/power-3.1.rst`.

- Release 3.0's 528 flops of the `DROPS`, `DISCARDS` and `STROBE_ERRORS`
  counters took every clock edge and changed in none of the workload's
  cycles (3.64 mW, 14% of the block). Each of the 33 counters now has its
  own clock gate, open only in the cycles of its clear or its event, with
  release 3.0's next-state logic behind it, and an assertion per counter
  checks in every simulated cycle that the gate is open whenever the value
  would change.
- The flow holds `smp_data`, `smp_valid`, `ts_sync` and `scan_in` to
  minimum input delays below the budget's 0, so that every input keeps a
  hold margin of 0 or more against the shortest clock insertion of the
  Liberty models, at both corners. A chip that times the block with its
  views needs no delay of its own on any input.

For the chip: the views in `views/3.1/` replace release 3.0's, the LEF's
size and every pin shape equal release 3.0's, and test patterns are
generated again from release 3.1's scan netlist. The integration notes'
section *Release 3.1* gives the port timing and the power at both
workloads.

`make power-breakdown POWER_SO=build/signoff/NAME` breaks a signed-off
layout's power down by clock level, register, unit and SRAM from the
sign-off's own analysis; `make power-trial` estimates a layout before
routing the same way. `make signoff-3.1` builds and signs off release 3.1
alone; `make signoff` now builds all seven releases (section Release 4.0).

Release 3.1 is commit fb18328. A clean checkout of it with `build/` empty
gives **SIGNOFF PASS** under the release bars for all six configurations
(release run 12, `runs/release-3.1.rst`, 93 minutes in three lanes), and
the GDS of all six releases match their recorded SHA-256. One project check
did not pass in that run: release 3.0's lockstep wrap run reached its time
limit of 240 s while a second release run and a CI dry run shared the
machine, so `make signoff` ended with exit 1; the same target on the same
build passed alone in 84 s, and the limit is now 600 s. The figures below
come from run r31, which release run 12 rebuilt byte for byte with the same
sign-off figures. The commits after fb18328 change the documents, the run
records, release 3.0's lockstep time limit and CI's package list.

| target | required | measured | from |
| --- | --- | --- | --- |
| power, workload | at most 23.36 mW | 21.03 mW (release 3.0: 25.61); clock 5.78 mW by sign-off (6.71) | sign-off power, run r31 |
| power, low rate | stated | 16.16 mW (release 3.0: 20.55), one window in about 200 cycles | `signoff/lodos_fex_3.1_lowrate.toml`, run r31 |
| core clock, slow corner | 6.25 ns, 0.21/0.05 ns uncertainty, 5% OCV, setup slack >= 0 | +0.124 ns (typical +1.016, fast +1.523) | sign-off slack, run r31 |
| hold | >= 0 at slow and fast | +0.277 ns slow, +0.063 ns fast | sign-off slack, run r31 |
| `apb_pclk`, scan shift | 20 ns; 40 ns shift, eight chains | met; shift setup +5.43 ns | sign-off slack, floorplan check |
| port budgets | as release 3.0, in ns | met; margins in the integration notes | sign-off slack |
| input hold at the chip | every input's hold margin >= 0 at both corners | least +0.16 ns (`hit_ready`, fast); `smp_data` +0.38/+0.25, `scan_in` +0.82/+0.40 | `make r31-port-timing` |
| die and pins | release 2.0's outline; LEF size and every pin shape equal release 3.0's | 1,468,782 um2; LEF equal (361 pins, 533 shapes) | sign-off goals, `make r31-lef-check` |
| rate, latency | at most 15.0 cycles a window; at most 32 cycles | 14.45; 30 cycles worst, unchanged | sign-off bench figure, bench |
| stall, strobe, threshold | positive slack at both corners | setup +0.456/+1.781/+1.254 ns slow, hold +0.237/+0.240/+0.169 ns fast; 1,687, 2,564 and 60 registers | `make broadcast-report` on sign-off's SPEF, run r31 |
| clock tree | reported beside release 3.0's | 1,267 buffers (1,175), skew 0.509 ns (0.363), latency 2.03 ns (2.04), clock power 5.78 mW (6.71) | clock tree log, sign-off clocks and power |
| IR, layers, cells | 3% per rail; Metal1 to Metal5; at most 62,000 | 0.055%; met; 37,867 placed cells | sign-off ir, routing, size |
| DRC and LVS | clean, no waiver; extra rules to the end on the final layout | clean; the extra rules (862 rules) clean on run r31, whose GDS the release run rebuilds | sign-off drc, lvs |
| coverage, mutants | 90%; 85% all, 70% control | 100%, 100%; 93.3%, 100% (survivors 1 and 13) | sign-off coverage, mutants |
| function | release 3.0's, cycle for cycle | all twelve runs of the sign-off list pass; the placed netlist is proved equivalent to release 3.0's RTL and to release 3.1's | sign-off bench, `make r31-rtl-equivalence`, CI |

What stays open for release 3.1 is listed under Open weaknesses below.

## Release 3.0

Release 3.0 is the 160 MHz speed grade of release 2.1: the same function,
ports, modes and register map, cycle for cycle, with `clk` at 6.25 ns at the
slow corner, in release 2.0's outline and pins, so that it drops into
release 2.0's place on the chip. Its sources are the plain files of
`rtl/3.0`, its constraints those of `constraints/3.0`, and its plan,
period budget and the reasons for each change are the specification's
section *Release 3.0 speed grade*. The review of that plan is in the design
review, and the trials at global route are recorded in `runs/speed-3.0.rst`.
The changes, none of which adds a cycle:

- the discriminator keeps a three-sample partial sum and compares each sample
  with `level - partial`, so only a comparator follows the sample;
- the ring check's probe is a register;
- `hit_ready` reaches only the output stage's count and the head's eight
  clock gates, and `A_DOUT` passes one multiplexer;
- the crossing select adds `k*` last;
- the stall's registers have two copies, for the extractor and the record
  packer, with an assertion that the three stalls agree in every cycle, and
  the FIFO's full flag comes from comparisons with constants;
- the SRAM clock lead window is 0.35 to 0.65 ns, and the clock tree stage
  fails above 1,320 buffers.

For the chip: samples arrive at 40 MS/s per channel, the worst latency of 30
cycles is 187.5 ns, the port budgets stay in nanoseconds, and the LEF's size
and every pin shape equal release 2.0's. The integration notes' section
*Release 3.0* gives the port timing at 160 MHz. Views are in `views/3.0/`.

Release 3.0 is commit 67341c2. `make signoff-3.0` builds and signs off
release 3.0 alone, and `make signoff` builds all five releases, each into
its own folders, and signs each off under its own configuration. It checks
the GDS of releases 1.0, 1.1, 2.0, 2.1 and now 3.0 against their recorded
SHA-256 (`eco/*_gds.sha256`). A clean checkout of 67341c2 gives **SIGNOFF
PASS** under the release bars for all five configurations, the four earlier
GDS digests match, and every project check passes on the five layouts
(release run 10, `runs/release-3.0.rst`, 142 minutes). The figures below
come from that run unless the row names another; its release 3.0 figures
equal those of run r3-record. The commits after 67341c2 change the
documents, the run records, CI's steps and the project checks that `make
signoff-3.0` runs besides the sign-off command (the APB hold and lockstep
benches and the GDS record check, which the CI dry run and a run by hand
passed).

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock, slow corner | 6.25 ns, 0.21/0.05 ns uncertainty, 5% OCV, setup slack >= 0 | +0.307 ns (typical +1.265, fast +1.666) | sign-off slack, release run 10 |
| hold | >= 0 at slow and fast | +0.231 ns slow, +0.076 ns fast | sign-off slack, release run 10 |
| `apb_pclk`, scan shift | 20 ns; 40 ns shift, eight chains | met; shift setup +4.76 ns; chains of 708 flops | sign-off slack, floorplan check |
| port budgets | unchanged in ns | the 6.25 ns constraints hold them; margins in the integration notes | sign-off slack |
| die | at most 1,471,000 um2, release 2.0's outline and pins | 1,468,782 um2; LEF size and all 361 pins (533 shapes) equal release 2.0's | sign-off goals, `make r3-lef-check` |
| aspect | 1.47 to 1.53 | 1.500 | sign-off goal |
| power, workload | at most 26.70 mW | 25.61 mW (clock tree 6.71 mW) | sign-off power, release run 10 |
| rate | at most 15.0 cycles a window | 14.45 | sign-off bench figure |
| latency | at most 32 cycles | 30 cycles worst (model sweep, unchanged); every record's arrival cycle checked against the model | bench |
| stall, strobe, threshold | positive slack at both corners | setup +1.11/+2.14/+1.09 ns slow, hold +0.27/+0.38/+0.16 ns fast; 1,687, 2,564 and 60 registers | `make broadcast-report` on sign-off's SPEF |
| clock tree | designed for the period | 1,175 buffers (bound 1,320); sign-off skew 0.363 ns, latency 2.04 ns, slew 76 ps | clock tree log, sign-off clocks |
| IR, layers, cells | 3% per rail; signals Metal1 to Metal5; at most 62,000 | 0.043%; met; 37,059 placed cells | sign-off ir, routing, size |
| DRC and LVS | clean, no waiver | clean | sign-off drc, lvs, release run 10 |
| extra DRC rules | run to the end on the final layout | clean | run extra-drc-3.0 |
| releases 1.0 to 2.1 | rebuilt byte for byte from main | all four GDS match their recorded SHA-256; all four SIGNOFF PASS | release run 10 |
| coverage | 90% of lines and branches | 100%, 100% | sign-off coverage |
| mutants | 85% over all modules, 70% in control | 93.3%, 100% (survivors 1 and 13) | sign-off mutants |
| function | release 2.1's, cycle for cycle | all twelve runs of release 2.1's list pass at 6.25 ns; the lockstep bench finds no difference against release 2.1 in seven runs with a wrap of the sample index | sign-off bench, `make lockstep-3.0` |

What stays open for release 3.0 is listed under Open weaknesses below.

## Release 2.1

Release 2.1 is commit 4b5fb8e. It is a metal-only ECO on the routed release 2.0
database that removes the APB reset condition of releases 1.1 and 2.0
(design review, finding E2). Only the core's reset now clears the request to
the core, which holds until the bridge sees the acknowledge, and the bridge
takes no access while it is up, so an APB reset of any length, at either
level of `scan_mode` and at any ratio of the clocks, never lets the next
access complete with another access's answer. The fix is the patch
`eco/2.1/rtl.patch` on release 1.1's sources, its plan in spare cells is the
specification's section *Release 2.1 reset fix*, its review is in the design
review, and its run is recorded in `runs/eco-2.1.rst`. For the chip:

- Five spare cells of the cluster `spare_0_5` (two inverters, two NOR gates
  and a multiplexer) carry the fix. No cell is added, removed, moved or
  resized, the clock tree is unchanged, and the LEF is release 2.0's byte for
  byte.
- The masks of Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 are made
  again. The base layers, Via4, Metal5, TopVia1 and TopMetal1 keep every
  shape.
- `rst_n` must be asserted at power-up before the first APB access. The
  Resets section of the interface gives the outcome of an APB reset at every
  point of an access.
- The `apb_*` inputs need 1.92 ns of setup at the slow corner (1.10 ns in
  release 2.0) against their 9 ns budget; every other row of the port timing
  is release 2.0's. Test patterns are generated again.
- Liberty of both modes at slow and fast, SDCs and the spare list, with the
  five spares marked as used, are in `views/2.1/`.

`make signoff` builds all four releases, each into its own folders, and
signs each off under its own configuration: release 1.0, release 1.1 from a
copy of release 1.0's database, release 2.0, and release 2.1 from a copy of
release 2.0's database (`signoff/lodos_fex_2.1.toml`). It checks the GDS of
releases 1.0, 1.1 and 2.0 against their recorded SHA-256
(`eco/released_gds.sha256`, `eco/eco_gds.sha256`, `eco/2.0_gds.sha256`).
`make signoff-2.1` builds and signs off release 2.1 alone. A clean checkout
of 4b5fb8e gives **SIGNOFF PASS** under the release bars for all four
configurations, all three earlier GDS digests match, and every project check
passes on the four layouts (release run 9, `runs/release-2.1.rst`, 103
minutes). The figures below come from that run unless the row names another.
The commits after 4b5fb8e change only the documents, the run records and
this README.

| target | required | measured | from |
| --- | --- | --- | --- |
| E2 | the next access gets its own answer after any APB reset | `apb_reset_taken` passes on release 2.1's RTL and netlists, and fails on release 2.0's netlist and release 1.1's RTL | sign-off bench, gate simulation and faults, release run 9 |
| metal only | no cell added, removed, resized or moved | 0, 0, 0, 0; base layers, clock tree, Via4 and above unchanged | sign-off frozen and goals, release run 9 |
| nets rerouted | at most 20 (the plan's 16 and four neighbours) | 19 | sign-off goal, release run 9 |
| die area | release 2.0's 1,468,782 um2 | 1,468,782 um2 | sign-off goal, release run 9 |
| power, workload | at most 23.36 mW | 21.82 mW | sign-off goal, release run 9 |
| core clock, slow corner | 140 MHz, setup slack >= 0 | +0.389 ns | release run 9 |
| hold, both corners | >= 0 | +0.073 ns | release run 9 |
| fix's paths | positive slack at both corners | least +8.24 ns setup (slow) and +0.24 ns hold (fast), `runs/eco-2.1.rst` | `make r21-paths`, release run 9 |
| APB reset against the taking edge | no access performed again | 0 of 231 resets at each corner and `scan_mode` level | `make r21-reset-race`, release run 9 |
| spares left | measured, no goal | farthest row point 300 um from an unused `mux2_1` (188 um before) | floorplan check, release run 9 |
| DRC and LVS | clean, no waiver | clean | release run 9 |
| extra DRC rules | run to the end on 2.0 and 2.1 | clean on both | runs extra-drc-2.0 and extra-drc-2.1b |
| coverage | 90% of lines and branches | 100% lines, 100% branches | release run 9 |
| mutants | 85% over all modules, 70% in control | 93.3%, 100% (survivors 1 and 13) | release run 9 |
| releases 1.0, 1.1 and 2.0 | rebuilt byte for byte | all three GDS match their recorded SHA-256; all three SIGNOFF PASS | release run 9 |

![release 2.1 ECO area](runs/eco-2.1-area.png)

The north-west corner of the release 2.1 block, about 95 by 134 um: the five
spares in use (top, outlined) and the bridge cells whose pins the fix moved.

## Release 2.0

Release 2.0 is commit 61281d1. It is the release 1.1 block, the same
RTL (`rtl/` with `eco/rtl.patch`, `MAX_WINDOW` 36), clocks, modes, ports and
port budgets, laid out afresh in a die of 85% of release 1.0's, with spare
cells for metal-only ECOs and a block slew limit. The plan is in the
specification's section *Release 2.0 outline*, its review in the design
review, and the floorplan trials and the runs that closed it in
`runs/outline-2.0.rst`. For the chip:

- The die is 1,477.44 by 994.14 um (1.4688 mm2). Each instance saves
  0.2618 mm2, four save 1.047 mm2. Pins keep their edges and order; their
  places, and the 29 TopMetal1 supply pins of each net, follow the narrower
  die (integration notes, section Release 2.0).
- The four banks stand in one column in the middle of the die, the FIFO
  under the north edge as before.
- 54 clusters of spare cells stand on a 162 um grid, each with two inverters,
  a buffer, two NANDs, two NORs, an AOI, an OAI, a MUX, an XOR, a clock gate
  and a scan flop, inputs on tie cells; every kind lies within 188 um of any
  point of the rows. `views/2.0/lodos_fex_spares.txt` lists them. The spare
  flops are scan flops outside the chains; an ECO that uses one links it
  into a chain in metal. The chains are stitched afresh, so test patterns
  are generated again.
- Data nets keep a slew of 1.07 ns and clock nets 0.6 ns at the slow corner,
  set in `constraints/slew_2.0.sdc` and carried by the release 2.0 SDCs.
- LEF, Liberty of both modes at slow and fast, SDCs and the spare list are
  in `views/2.0/`.

`make signoff` builds all three releases, each into its own folders, and
signs each off under its own configuration: release 1.0, then release 1.1
from a copy of release 1.0's database, then release 2.0
(`signoff/lodos_fex_2.0.toml`). It checks release 1.0's and release 1.1's
GDS against their recorded SHA-256 (`eco/released_gds.sha256`,
`eco/eco_gds.sha256`). `make signoff-2.0` builds and signs off release 2.0
alone (`signoff-1.0` and `signoff-1.1` likewise). A clean checkout of 61281d1 gives
**SIGNOFF PASS** under the release bars for all three configurations, both
GDS digests match, and every project check passes on the three layouts
(release run 8, `runs/release-2.0.rst`, 78 minutes). The figures below come
from that run. The commits after 61281d1 change only the run records, this
README and the documents' figures from that run.

| target | required | measured | from |
| --- | --- | --- | --- |
| die area | at most 1,471,000 um2 (85% of release 1.0) | 1,468,782 um2 (84.9%), 1,477.44 x 994.14 um | sign-off goal, release run 8 |
| rectangle | core width 1.5 x height | 1,457.28 x 971.46 um (1.500) | sign-off goal and floorplan check, release run 8 |
| power, workload | at most 23.36 mW (release 1.0) | 21.74 mW at the typical corner | sign-off goal, release run 8 |
| slew, slow corner | data 1.07 ns, clock 0.6 ns (set in the 2.0 SDCs) | met; registers' clock pins within 150 ps at the typical corner | sign-off electrical and clocks, release run 8 |
| spare cells | grid pitch at most 200 um, every kind within reach | 54 clusters on a 161.9 um grid, farthest row point 188 um from each kind (at most 200) | floorplan check, release run 8 |
| core clock, slow corner | 140 MHz, setup slack >= 0 | +0.389 ns | release run 8 |
| hold, both corners | >= 0 | +0.073 ns | release run 8 |
| stall, strobe and threshold paths | positive slack at both corners | setup slow: +0.79, +1.94, +1.38 ns; hold fast: +0.42, +0.25, +0.18 ns | broadcast report, release run 8 |
| static IR drop | <= 3% per rail | 0.058% (0.69 mV) | release run 8 |
| scan | eight chains, balanced within 10% | 701 to 702 flops (0.1%) | floorplan check, scan shift and capture checks, release run 8 |
| DRC and LVS | clean, no waiver | clean | release run 8 |
| coverage | 90% of lines and branches | 100% lines, 100% branches | release run 8 |
| mutants | 85% over all modules, 70% in control | 96.7%, 100% (survivor 13) | release run 8 |
| releases 1.0 and 1.1 | rebuilt byte for byte | both GDS match their recorded SHA-256; both SIGNOFF PASS | release run 8 |

![release 2.0](doc/layout-2.0.png)

The routed release 2.0 block, 1,477.4 by 994.1 um: the four banks stacked in
the middle, the output FIFO under the north edge.

## Release 1.1

Release 1.1 is commit 5b1a98f. It is a functional ECO on the routed
database of release 1.0: with `scan_mode` at 1, a core reset shorter than an
`apb_pclk` period no longer closes the bridge's request path, and one shorter
than a `clk` period no longer raises the core's acknowledge without a request.
Both resets now do what the interface's Resets section gives at either level
of `scan_mode` (`runs/eco-1.1.rst`). For the chip:

- Outline, pins, LEF, clock tree and every shape from Metal5 up are release
  1.0's; four cells were added and two removed, and 14 nets run differently
  below Metal5.
- The Liberty models and SDCs are in `views/1.1/`. Port timing changes in one
  row, the APB inputs' setup, by 30 ps.
- With `scan_mode` at 1, reset pulses must last 1 ns, their release must clear
  recovery and removal, and `apb_presetn` must stay low for two `clk` periods
  if it can meet an access (integration notes, section Release 1.1).
- Scan test patterns are generated again from the release 1.1 netlist.

The RTL and scripts of release 1.0 stay as they were. `make signoff` builds
release 1.0 first, checks that its GDS matches the recorded SHA-256, and then
builds the ECO from a copy of its database: the patches in `eco/` applied to a
copy of the RTL and testbench, the copy synthesized, the netlist edits
computed from the two netlists, and the ECO stage run on the copy. The ECO
has its own sign-off configuration, `signoff/lodos_fex_eco.toml`, with the
same locked limits, a frozen table against the release 1.0 layout and goals
on the size of the change. A clean checkout of the release commit gives
**SIGNOFF PASS** under the release bars for both configurations, and every
project check passes on both layouts (release run 7, `runs/release-1.1.rst`,
56 minutes). The figures below come from that run. The commits after
5b1a98f change only the run records, this README and tools/README.rst.

| target | required | measured | from |
| --- | --- | --- | --- |
| `scan_short_reset` | passes, in the sign-off list | passes on the patched RTL and on both netlists; fails on release 1.0 | sign-off bench and gate simulation, release run 7 |
| frozen layout | ports, pins, pin order, outline, placement, clock tree, Metal5, TopVia1, TopMetal1 unchanged | unchanged (two removed gates listed) | sign-off frozen check, release run 7 |
| size of the ECO, set before its run | at most 4 cells added, 2 removed, none resized or moved, 20 nets re-routed | 4, 2, 0, 0, 14 | sign-off goals, release run 7 |
| LEF | equal to release 1.0's | equal, byte for byte | rebuilt check, release run 7 |
| core clock, slow corner | 140 MHz, setup slack >= 0 | +0.197 ns | release run 7 |
| hold, both corners | >= 0 | +0.086 ns | release run 7 |
| stall, strobe and threshold paths | positive slack at both corners | as release 1.0 | broadcast report, release run 7 |
| static IR drop | <= 3% per rail | 0.048% (0.58 mV), as release 1.0 | release run 7 |
| power, workload | | 23.4 mW at the typical corner, as release 1.0 | release run 7 |
| DRC and LVS | clean, no waiver | clean | release run 7 |
| coverage | 90% of lines and branches | 100% lines, 100% branches | release run 7 |
| mutants | 85% over all modules, 70% in control | 96.7%, 100% (survivor 13); the ECO's four faults are each caught | release run 7 |

## Release 1.0

Release 1.0 handed the block to chip integration; it is commit b4b9efb.
Releases are named by commit, and the repository carries no tags. The RTL,
frozen at `MAX_WINDOW` 36 and changed once after the second review of the
plan (`runs/second-review.rst`), did not change for it. A clean
checkout of that commit builds from synthesis to GDS and the hand-off views
of both modes and gives **SIGNOFF PASS** under the release bars
(`--release`, nothing open), with the die area inside the locked outline goal
and the committed views equal to the ones just built (release run 6,
`runs/release-1.0.rst`). `signoff/pending` is empty, and every project check
passes on the same layout. The figures below come from that run.

To rebuild from a clean checkout:

    make views      # release 1.0: synthesis to GDS, then every view into build/views
    make eco-views  # release 1.1: the ECO on that layout, views into build/eco/views
    make r2-views   # release 2.0: the smaller outline, views into build/r2/views
    make r21-views  # release 2.1: the ECO on release 2.0's layout, views into build/r21/views
    make r3-views   # release 3.0: the 160 MHz grade, views into build/r3/views
    make r31-views  # release 3.1: release 3.0 with less power, views into build/r31/views
    make r40-views  # release 4.0: the 1,024-record FIFO, views into build/r40/views
    make signoff    # all seven, then the sign-off command and the project's checks on each

Every release builds from main's own files, so one checkout rebuilds them
all: release 1.0 from `rtl/`, releases 1.1 and 2.1 from copies that
`eco/rtl.patch` and `eco/2.1/rtl.patch` patch under `build/`, release 2.0
from release 1.1's copy, and releases 3.0, 3.1 and 4.0 from `rtl/3.0`,
`rtl/3.1` and `rtl/4.0`. Each release keeps
its own constraints, settings and sign-off configuration, and a stage
reruns only when the content of its inputs changes, so work on a newer
release leaves the older layouts alone; `make signoff` checks the GDS of
releases 1.0, 1.1, 2.0 and 2.1 against their recorded SHA-256 on every
run. The release commits are b4b9efb (1.0), 5b1a98f (1.1), 61281d1 (2.0)
and 4b5fb8e (2.1); each was built and signed off from a clean checkout of
its commit in its own release run.

`make signoff SIGNOFF_FLAGS=--release` applies the release bars. `make views`
followed by `cp build/views/*.lef build/views/*.lib build/views/*.sdc views/`
renews the committed views of release 1.0, and `make eco-views` followed by
`cp build/eco/views/*.lib build/eco/views/*.sdc views/1.1/` those of release
1.1. For release 2.0, `make r2-views` followed by `cp build/r2/views/*.lef
build/r2/views/*.lib build/r2/views/*.sdc build/r2/views/*.txt views/2.0/`,
and for release 3.0 `make r3-views` followed by the same copy from
`build/r3/views` to `views/3.0/`.

| target | required | measured | from |
| --- | --- | --- | --- |
| core clock, slow corner (1.08 V, 125 C) | 140 MHz, setup slack >= 0 with 210 ps uncertainty and 5% OCV | +0.197 ns worst setup slack over both modes and all corners | release run 6 |
| hold, both corners | >= 0 with 50 ps uncertainty | +0.086 ns (both modes, fast) | release run 6 |
| APB clock | 50 MHz, asynchronous | met (slack above), crossings listed and checked | release run 6 |
| sustained rate, 32-sample windows | one window per 15 cycles | 14.45 cycles per window | testbench run `workload` |
| drops below the queue's capacity | none | none | testbench run `workload` |
| latency, first read to port | <= 32 cycles | 30 cycles worst | reference model sweep; the testbench checks every record's arrival cycle against the model |
| stall, strobe and threshold paths | positive slack at both corners | setup slow / fast: stall +1.02 / +4.60 ns, strobe +1.30 / +4.74 ns, threshold +1.23 / +4.71 ns; hold fast: +0.37, +0.44, +0.14 ns | broadcast report on the final layout, each corner on sign-off's extraction of it, release run 6 |
| stall reach | every scheduler, extractor and packer register (estimated at 2,500) | all 1,316 of them, 1,679 registers in all; three run through a stall by design (specification, section Scheduler) | broadcast report, release run 6 |
| static IR drop | <= 3% per rail | 0.048% (0.58 mV) at the assumed TopMetal2 crossings; 0.057% with straps four times coarser | release run 6; the coarser pitch from the power and IR checks alone on the same layout (integration notes) |
| outline | width 1.5 x height, 56% starting utilization | 1,580.64 x 1,058.40 um core (1.49), 55.99%; die 1,600.80 x 1,081.08 um = 1.7306 mm2, inside the locked goal of 1,730,600 um2 | floorplan report; sign-off goal, release run 6 |
| size | about 31,000 cells plus five SRAMs | 31,364 cells at placement; 34,000 in the final layout with clock tree, hold and repair buffers | release run 6 |
| utilization of the final layout | | 60.8% (cells and macros over the core), 51.6% (cells over the core outside macros and halos) | floorplan check, release run 6 |
| power, workload | | 23.4 mW at the typical corner | release run 6 |
| scan | eight chains, balanced within 10%; capture observes every clock-gate enable | 701 to 702 flops (0.1%), two lockup latches; 4,556 flops behind 106 closed gates hold in capture | floorplan check, scan shift and capture checks, release run 6 |
| DRC and LVS | clean, no waiver | clean | release run 6 |
| slew, capacitance, fanout | Liberty and SDC limits | met | release run 6 |
| hand-off views | GDS, LEF, scan netlist, Liberty at slow and fast, reproducible | both modes; LEF, Liberty and SDC committed in `views/` and equal to a fresh build; two clean builds give the same bytes | release run 6, `runs/closure.rst` |
| coverage | 90% of lines and branches | 100% lines, 100% branches | release run 6 |
| mutants | 85% over all modules, 70% in control | 93.3%, 100% (survivors 13 and 26, `runs/closure.rst`) | release run 6 |

The worst setup path runs from the sample index to the sample packer's bank
write data and loses its time in wire, not logic (`runs/worst-paths.rst`).

### Open weaknesses

None of these fails a check.

- Release 4.0: mutants 1 and 13 survive its sign-off mutation run (93.3%
  of all mutants, 100% of control). Mutant 1 is caught by the reset table's
  assertion `ack_sync_cleared` in `make reset-checks-mutant1`, but that
  assertion lives in a bind file, which the sign-off list may not hold (its
  design check counts any `bind` as a reach into the design), and the
  mutation run judges a netlist without assertions. Mutant 13 is proved
  equal to the design at every output in functional operation (`make
  mutant13`), under the extractor's hold rule and `scan_en` at 0; the
  sign-off counts a mutant as equivalent only under every input, and with
  `scan_en` free the mutant shows (`runs/mutants-4.0.rst`).
- Release 4.0: release 3.1's twelve locked runs on release 4.0's RTL
  (`signoff/lodos_fex_4.0_locked.toml`) fail in nine runs by design: the
  changed `IDENT`, and records that reach the port a cycle or two later
  once they pass through the two-cycle SRAM. Each is a row of
  `signoff/pending`, the one pending list that the sign-off reads, rather
  than of a list under `tb/`.
- Release 4.0: the held-records monitor stands beside the fixed testbench
  under its own top, `lodos_fex_tb40`, rather than in a bound module, for
  the same reason as above.
- Release 4.0: the FIFO's macro is a black box to DRC and LVS, as are the
  banks, and its read timing rests on the kit's Liberty (7.27 ns at the
  slow corner). The kit's model gives read data at the read's own edge and
  never X, so only the FIFO unit bench, with a model that holds `A_DOUT` at
  X until the capture edge, sees a capture taken early.
- Release 4.0: `hit_data` leaves up to 3.20 ns after the clock at the slow
  corner in the Liberty view (release 3.1: 3.10 ns), 0.67 ns inside its
  budget of 3.60 ns, and the output ports' worst setup path reads +0.865 ns
  against +1.181 ns in release 3.1. `hit_ready` keeps 0.16 ns of setup
  margin in the view, and its path into the output stage's head gates is
  the block's worst (+0.133 ns, as release 3.1's +0.123 ns).
- Release 4.0: the bank channel's mouths carry about 1,250 gcell edges
  over the adjusted capacity at global route (none over the real one), the
  price of the FIFO's pins facing the logic; the detailed router clears
  them (`runs/relayout-4.0.rst`).
- Release 4.0: the floorplan trials of `runs/fifo-4.0.rst` ran with the
  FIFO turned R90, its pins against the core's east edge. The first,
  `east_fifo`, stopped in clock-tree synthesis once release 3.1's pins were
  restored (no tap within 600 um gave the FIFO's clock pin its lead), so
  its class and power figures were not taken. They were not run again
  with R270; the chosen `east_fifo_mid` was.
- Release 4.0: the back-pressure power (23.54 mW) is one generated case,
  the held-records case; it is stated, not a limit.
- Release 4.0: `make signoff` runs four lanes whose layout steps take
  eight threads each on a machine of 15 cores, so a release run loads the
  machine two times over for most of its hour. The results do not depend on
  it; the run time does.

- Mutant 26 (the bridge's request gate held open) shows only when a
  synchronizer resolves a cycle late, so only `make bench-jitter` catches it,
  and the sign-off mutation run does not use that bench. Mutant 13 is argued
  as equivalent (`runs/second-review.rst`).
- The jitter model delays the rise of the flag's own output into its
  synchronizer, which cannot be late in silicon, and does not model late
  resolution inside the reset synchronizers.
- `DROPS` and `DISCARDS` saturation is tested on channel 0 only, in `make
  bench-saturation` (5.65 million cycles, in CI but not among the sign-off
  runs), so the sign-off mutation run does not see a counter that wraps
  instead of stopping. `STROBE_ERRORS` saturation is in the sign-off runs.
- The exact counter clears of the `counters` case rely on the zero-delay
  synchronizer timing, so that case runs only in the plain bench.
- Closed in release 1.1, still standing in release 1.0: with `scan_mode`
  high, a core reset shorter than an `apb_pclk` period closes the bridge's
  request gate until an APB reset, and one shorter than a `clk` period trips
  the register file's acknowledge assertion. Release 1.0 requires
  `scan_mode` 0 for functional operation. On release 1.0 the run
  `scan_short_reset` keeps both cases and fails; it stays outside its
  sign-off list and `make bench` (`make bench-one TEST=scan_short_reset`). In
  release 1.1 it is in the sign-off list and passes.
- Closed in release 2.1, still standing in releases 1.1 and 2.0: an APB
  reset that cuts a request the core has already taken can let the next
  access complete with the cut access's answer, if the bridge samples the
  acknowledge before the core raises it. The interface states the condition
  that prevents it for those releases (with `scan_mode` at 1, `apb_presetn`
  low for two `clk` periods; with `scan_mode` at 0, `apb_pclk` no faster
  than `clk`), and their RTL does not enforce it (design review, finding E2).
  Release 2.1's `apb_reset_taken` fails on them.
- The release 1.1 bench exists only as the patch `eco/tb.patch` on the
  release 1.0 bench; `make eco-sources` writes it to `build/eco/src`. Its
  `scan_short_reset` judges its trials at the nominal clocks, takes
  Verilator about four minutes to build, and brings the twelve sign-off runs
  to 41 s, one second over the sign-off command's guide of 40 s.
- Mutant 13 is still a survivor of the ECO's mutation run. Mutant 26 of
  release 1.0 (the bridge's request gate held open) is caught in release 1.1
  by the stricter `scan_short_reset`.
- The ECO's netlist edits are found by random simulation of the two
  synthesized netlists; the sign-off equivalence check of the final netlist
  against the patched one is what proves them.
- The apb_core_reset sweep cannot see when the core takes a request, so it
  assumes the earliest possible point.
- The scan capture check judges one random load, and `make bench-stale`
  covers one configuration and one hold length.
- The sign-off rebuilt check compares Liberty by its entries, so a changed
  comment or library name in a committed model would pass.
- The timing models leave out the block's maximum-delay bounds on its
  internal crossings, which the block's own sign-off checks.
- Under the release bars the sign-off command leaves the kit's extra DRC
  rules out for a block of over 10,000 cells. They passed on release 1.0's
  layout in run closure-0 and on the final layouts of releases 2.0, 2.1 and
  3.0 in runs extra-drc-2.0, extra-drc-2.1b and extra-drc-3.0, without the
  release bars. The
  density rules are not run, since the block carries no metal fill; the chip
  adds it (integration notes, section Routing over the block).
- The sign-off check of the final netlist against the RTL rests 31 of its
  18,080 compare points (bits of the extractor's charge comparison) on 20,000
  random cycles instead of a proof.
- Release 2.0: bank 0's read path keeps about 0.4 ns at the slow corner in
  the flow's timing, against 1.2 ns in release 1.0, because placement puts
  its read-capture register in the channel. Placement regions that would
  fix it cost 1 mW of clock power and the margins of banks 1 and 2, and
  were not kept (`runs/outline-2.0.rst`).
- Release 2.0: `hit_ready` keeps 0.45 ns of input margin at the slow corner,
  against 1.00 ns in release 1.0 (integration notes, section Release 2.0).
- Release 2.0: the stack channel is the one east-west passage below Metal5
  over the stack's height, and global routing puts about 4,700 tracks there
  above the adjusted capacity (none above the real capacity).
- Release 2.0: the spare flops stand outside the scan chains, so an ECO that
  uses one must also link it into a chain in metal (specification, section
  Spare cells of the release 2.0 outline); until then the spares are not
  scan-tested. The spare distance is measured to each cell's centre along
  the routing grid, over the rows outside the hard blockages.
- Release 2.0: small changes of the placement moved the clock tree between
  1,130 and 1,730 buffers in the runs that closed the layout, and the power
  between 21.7 and 24.4 mW, so the power goal's margin rests on the tree
  settings of `flow/settings_2.0.tcl`.
- Releases 2.1 and 3.0: an access phase that the master holds across an
  APB reset after its request rose is performed twice, once as the request
  that the reset let run and once as a new access. The interface states it,
  and `make bench-apb-hold` (in CI, not in the sign-off list) now checks
  that outcome access by access, in 246 and 276 trials at the two clock
  settings of `apb_reset_taken` (finding R4 of the release 2.1 review). It
  clears and reads only `STROBE_ERRORS`, keeps strobes out of the window in
  which the interface gives no exact time for the second performance, and
  does not sweep the 2.5 ns band ahead of the taking edge, which needs a
  netlist.
- Release 2.1: a short core reset that ends while the bridge is in APB reset
  can go unseen by the bridge, so an access started during it completes
  normally with the register's reset value instead of `apb_pslverr` (finding
  R9, release 1.1 too).
- Release 2.1: the fix changes seven masks (Metal1 to Metal4 with Via1 to
  Via3). The core reset net that must reach `req`'s reset pin ran on Metal4,
  and the router routes a net anew when it gains a pin.
- Release 2.1: the spares left are up to 300 um from the die's north-west
  corner, whose cluster gave up its inverters, NOR gates and multiplexer
  (188 um in release 2.0).
- Release 2.1: the APB reset sweep covers one access pattern at nominal
  clocks on the final netlist with delays; its timing checks are reported
  and do not fail it.
- Releases 2.1 and 3.0: mutant 1 (the acknowledge synchronizer's first flop
  without its reset) survives the sign-off mutation run. No port behaviour
  that the interface states exactly tells it apart: after an APB reset that
  met a raised acknowledge, the held request falls one `apb_pclk` cycle
  early, and the next access completes 1 to 3 cycles earlier (102 of 240
  trials with `scan_mode` 1, 101 of 270 with `scan_mode` 0), with the same
  answers, pslverr and counts, and within the interface's bound of eight
  `clk` and six `apb_pclk` periods. `make mutant1-compare` runs the same
  trials on both copies and prints them side by side; only an assertion on
  the synchronizer's reset, which the specification's reset table states,
  would catch it. Release 4.0 has it, in a bind file outside the sign-off
  list (`make reset-checks-mutant1`).
- Release 2.1: the sign-off bench list takes 309 s to build and run in the
  CI dry run beside a release run (198 s alone). `make bench` now runs
  release 3.0's RTL with release 2.1's list.

- Release 3.1: setup slack is +0.124 ns at the slow corner, against
  +0.307 ns in release 3.0, and the stall's worst setup path +0.456 ns
  against +1.111 ns. Neither path passes a new cell; placement moved them.
  Both pass sign-off.
- Release 3.1: the clock skew by sign-off's clocks check is 0.509 ns
  (0.363 ns in release 3.0), with 92 more tree buffers for the counters'
  33 gated branches.
- Release 3.1: in the port table (longest insertion against setup budgets),
  `hit_ready` keeps 0.31 ns of setup margin at the slow corner (0.63 ns in
  release 3.0) and `smp_data` 0.74 ns (1.11 ns); the input hold padding
  costs the latter. Sign-off's budgets pass.
- Release 3.1: the trials' power is an estimate: sign-off's power check
  simulates the workload on the trial's netlist and stops at extraction,
  and the breakdown's passes add wires estimated from placement. On release
  3.0's global route it read 25.81 mW against sign-off's 25.61 mW on the
  routed layout. Only the sign-off figure is judged.
- Release 3.1: the breakdown's split of each SRAM's power into reads and
  writes holds one pin still at a time, and the timer weighs the SRAM's
  power conditions as if its pins were independent, so the split is
  approximate (its remainder is negative).
- Release 3.1: the low-rate workload is one generated case (baseline noise
  of +-24 counts, one pulse every 50 samples on a random channel), not
  recorded detector data.
- Release 3.1: the power breakdown runs in OpenROAD, as the sign-off does,
  since the layout tool cannot read the sign-off's database
  (`tools/README.rst`).
- Releases 3.0 and 1.0: the sample packer's `strobe_spacing` and the
  record packer's `record_held` fire when, with `scan_mode` at 1, a core
  reset shorter than a cycle falls between two edges (the first strobe
  after it, or a record held under a stall across it): `disable iff` never
  sees the pulse in Verilator. Their sources are those of the recorded
  releases and keep the old assertions; releases 3.1 and 4.0 carry the
  corrections (`make reset-pulse` shows the old ones firing). The lockstep
  bench of release 3.0 pauses early strobes for four cycles after each
  core reset for that reason.
- Release 4.0 and 3.1: the corrected `record_held` excuses the edge after
  any short core reset, so a held record that a fault dropped in that same
  cycle goes unseen by the assertion; the reset-pulse bench still finds it
  at the port.
- Release 4.0: the register-map run `regs40` rides on `clear_burst`
  (`+test=clear_burst +regs40`), since the fixed testbench starts only the
  parts it knows: it takes over at that part's first model reset, and a run
  in which that cannot happen fails. It takes `STROBE_ERRORS` to 0xFFFF but
  not `DROPS` or `DISCARDS`.
- The Liberty models carry no capacitance on the 18 unused inputs
  (`apb_paddr[1:0]`, `apb_pwdata[31:16]`), which sign-off's extraction
  leaves without parasitics.
- The integration notes' summary of the resets states the figures of
  `scan_mode` at 0 (two-flop synchronizers, release two `clk` cycles after
  `rst_n` rises), and the functional models hold `scan_mode` at 0, so a
  chip that runs with `scan_mode` at 1 gets no timing of the direct reset
  paths from them; the interface's section Resets gives both levels.
- Release 3.1: the lockstep bench catches the planted counter faults
  `count_late` in 4 of its 7 runs and `saturation_wraps` in none (no
  counter reaches 0xFFFF there); the counter unit bench catches both.
- Release 3.1: in the counter unit bench, a clear lands no earlier than the
  third edge after a core reset, since a request raised in reset passes
  the two-flop synchronizer first.
- Release 3.1: in release run 12, `make signoff` ended with exit 1 although
  all six sign-offs passed: release 3.0's lockstep wrap run reached its
  240 s limit while a second release run and a CI dry run shared the
  machine. It passed alone on the same build in 84 s; the limit is now
  600 s, and release run 13 passed it in 130 s.
- Release 4.0: CI has 18 steps. A dry run from a clean clone of 37c8c9a
  with an empty HOME passed all 18 in 17 minutes on its own
  (`runs/release-4.0.rst`).
- Release 3.1: CI has 15 steps. A dry run from a clean clone of 8a8b954
  with an empty HOME passed all 15 in 18 minutes on its own; beside a
  release run the dry runs took 37 to 43 minutes.
- Release 3.1: CI runs release 3.0's lock, design and bench checks only;
  its coverage, mutants and layout are left to the release runs.
- Release 3.0: power is 25.61 mW against 26.70 mW, a margin of 4%, and the
  clock tree draws 6.71 mW of it. A placement that grew the tree to its
  bound of 1,320 buffers would take about 0.9 mW of that margin.
- Release 3.0: the integration notes' port table, which puts back the
  model's shortest insertion delay, shows hold margins of -0.16 ns (slow)
  and -0.03 ns (fast) on `smp_data` and `smp_valid` and -0.27 and -0.09 ns
  on `scan_in`. Sign-off, which counts the minimum input delay from the
  mean clock arrival as the port budgets define it, passes them.
- Release 3.0: the stall copies are checked by assertions in every run;
  a copy that ran a cycle late need not show at any port, so the ports
  alone would not find it.
- Release 3.0: the sign-off check of the final netlist against the RTL rests
  677 of its 18,245 compare points (among them the discriminators'
  `above_prev`, `partial` and `since_trigger`) on 20,000 random cycles
  instead of a proof. The placed netlist's equivalence is proved in CI.
- Release 3.0: the SRAM clock lead is one window for all five macros
  (leads of 0.36 to 0.65 ns in run r3); read capture keeps +0.364 ns and
  the SRAM inputs +0.790 ns at the slow corner.
- Release 3.0: the sign-off bench list is release 2.1's twelve runs. The new
  runs of release 3.0 (the APB hold runs and the lockstep bench) stand
  outside it, because the locked testbench runs only its own parts and the
  sign-off command counts another bench only for coverage and mutants, and
  not at a release. `make signoff-3.0` and CI run them; release run 10
  predates their place in `make signoff-3.0`, and the CI dry run gives their
  results.
- Release 3.0: the lockstep bench leaves `scan_en` at 0, compares
  `hit_data` only while `hit_valid` is 1, and wraps the sample index with
  `scan_mode` at 0 only.

## Building and testing

The test command, which CI runs, is

    make ci

It runs, on release 4.0, the current design, the sign-off command's source
checks (lock, design, the twelve runs of release 4.0's list at 6.25 ns,
coverage and mutants), synthesis, floorplan and global placement with
their checks, the floorplan and scan targets, the proof that the placed
netlist equals the RTL, the sign-off command's early checks on the placed
design, and the scan capture check on its stitched netlist. For the
released configurations it runs the lock, design and bench checks of
releases 3.1 and 2.1 (2.1 on its patched copy) and the lock and design
checks of releases 1.0, 1.1 and 2.0, whose bench runs are left to the
release runs to keep CI near 20 minutes, and it checks that the reference
model still gives the committed test cases. Beside these steps it runs the
long benches: counter saturation, the stale-window bench and the
synchronizer jitter runs on release 3.1's sources, the APB hold runs on
release 4.0's and (with their bad copies and the mutant 1 comparison)
release 2.1's sources, the lockstep bench of release 4.0 against release
3.1, the FIFO unit bench, the `strobe_spacing` bench and the reset-pulse
bench with their planted faults, and the counter unit bench of release 3.1.
CI has 18 steps; the time of the last dry run is in the run record of the
release.

Other targets:

| target | what it does |
| --- | --- |
| `make model` | regenerates `tests/cases` from the reference model |
| `make bench` | the newest release's sign-off list: release 4.0's twelve runs on `rtl/4.0` at 6.25 ns, with its cases (`make bench SIM_RELEASE=3.1` for release 3.1's); it prints which release it runs |
| `make place` | synthesis through detailed placement, with the placed timing report |
| `make signoff` | all seven releases, in four lanes side by side: release 1.0 to GDS and views, its sign-off run and the project's own checks, then the same for the release 1.1 ECO; release 2.0, then the release 2.1 ECO; release 3.0, then release 3.1; release 4.0 |
| `make signoff-1.0`, `signoff-1.1`, `signoff-2.0`, `signoff-2.1`, `signoff-3.0`, `signoff-3.1`, `signoff-4.0` | one release alone (release 1.1 also builds release 1.0's layout, and release 2.1 release 2.0's, from which each starts) |
| `make r40-views` | release 4.0: synthesis of `rtl/4.0`, the layout in release 3.1's outline and pins, GDS and views in `build/r40/views` |
| `make r40-global-route R40_RUN=NAME FLOORPLAN_STYLE=STYLE`, `make r40-trial-paths`, `make r40-power-trial` | a release 4.0 floorplan trial to global route with its picture and congestion map, its worst paths by class and its power estimate |
| `make r40-lef-check`, `make r40-port-timing`, `make r40-apb-hold` | the release 4.0 LEF against release 3.1's; the port table, failing on an input hold margin below 0; release 3.0's APB hold bench on release 4.0 |
| `make fifo-4.0`, `make lockstep-4.0`, `make strobe-4.0`, `make reset-pulse` | the FIFO unit bench with its nine planted faults; release 4.0 beside release 3.1, seven runs; the `strobe_spacing` bench on releases 4.0 and 3.1 and its faults; short scan-mode core resets against `record_held` and `strobe_spacing` on releases 4.0 and 3.1, and the old assertions put back |
| `make reset-checks`, `make reset-checks-mutant1`, `make mutant13` | the reset table's check of the acknowledge synchronizer on the sign-off list and on mutant 1; the proofs on mutant 13 (`MUTANT13_RTL=rtl/4.0`) |
| `make r31-worst-paths`, `make r40-worst-paths-beside` | worst paths by class of a signed-off final layout on sign-off's extraction, release 4.0's beside release 3.1's |
| `make r31-views` | release 3.1: synthesis of `rtl/3.1`, the layout in release 3.0's outline, GDS and views in `build/r31/views` |
| `make r31-global-route R31_RUN=NAME`, `make r31-trial-paths R31_RUN=NAME` | a release 3.1 trial to global route with its picture and congestion map, and its worst paths by class |
| `make r31-lef-check`, `make r31-port-timing`, `make r31-rtl-equivalence` | the release 3.1 LEF against release 3.0's; the port table, failing on an input hold margin below 0; the placed netlist against release 3.0's RTL |
| `make power-breakdown POWER_SO=...`, `make power-trial POWER_RUN=... POWER_STAGE=...` | a signed-off layout's power by clock level, register, unit and SRAM; a trial's estimate before routing |
| `make lockstep-3.1`, `make counters-3.1` | release 3.1 beside release 3.0, seven runs; the register file's counter unit bench with its nine planted faults |
| `make r3-views` | release 3.0: synthesis of `rtl/3.0`, the layout in release 2.0's outline, GDS and views in `build/r3/views` |
| `make r3-global-route R3_RUN=NAME`, `make r3-trial-paths R3_RUN=NAME` | a release 3.0 trial to global route with its picture and congestion map, and its worst paths by class |
| `make r3-lef-check` | the release 3.0 LEF against release 2.0's size and pin shapes |
| `make lockstep-3.0` | release 3.0's RTL beside release 2.1's from the same random stimulus, seven runs, every output compared |
| `make bench-apb-hold`, `make bench30`, `make mutant1-compare` | the APB hold runs; with their bad copies; mutant 1 and the design side by side |
| `make r21-views` | release 2.1: the patched copy, its synthesis, the spare mapping, the ECO stage on a copy of the release 2.0 database, GDS and views in `build/r21/views` |
| `make r21-reset-race` | APB resets swept across the taking edge on release 2.1's final netlist with sign-off's delays (part of `make signoff`) |
| `make r2-views` | release 2.0: its own synthesis run of the patched copy, the layout in the smaller outline, GDS and views in `build/r2/views` |
| `make r2-trials` | the three release 2.0 floorplans to global route, with pictures and congestion maps |
| `make eco-views` | release 1.1: the patched copy, its synthesis, the netlist edits, the ECO stage on a copy of the release 1.0 database, GDS and views in `build/eco/views` |
| `make eco-signoff` | the sign-off run of the ECO and the project's checks on its layout (part of `make signoff`) |
| `make views` | sign-off's extraction of the final layout, then GDS, LEF, netlist, the SPEF of both corners, Liberty of both modes at slow and fast, each timed on its corner's extraction, and SDC of both modes in `build/views` (LEF, Liberty and SDC are also committed in `views/`) |
| `make worst-paths` | the 20 worst setup and hold paths of each group and the worst path of each class, per mode and corner (part of `make signoff`) |
| `make scan-check`, `make reset-x-check` | scan shift through every chain, and the four-state reset check |
| `make scan-capture-check` | one scan capture edge: flops behind closed clock gates must hold |
| `make bench-stale` | a window held 2^20 samples and more behind a full FIFO (4.2 million cycles) |
| `make bench-jitter` | the APB reset runs with synchronizers that may resolve a cycle late, ten seeds |
| `make bench-saturation` | `DROPS` and `DISCARDS` of channel 0 driven to 0xFFFF and cleared (5.65 million cycles) |

`build/` may be a link to a cache folder; every stage reruns when the
content of its inputs changes.

## Project checks

Besides the sign-off command, the project runs its own checks on what the
command does not measure. Each was seen to fail once on a bad input.

| check | what it holds | seen to fail on |
| --- | --- | --- |
| testbench (`make bench`) | every record, its order and the cycle it reaches the port against the reference model; counters, their clears and `STROBE_ERRORS` saturation; register map; resets, the scan bypass and random start values | a corrupted expected record, a garbled stimulus line, a missing case file, a port-only stub (watchdog), counter clears that beat the event, a counter without its stop, the old rule for a record cut at the port, mutants 5 and 96, the reset bypass removed |
| `make model-check` | the committed cases are what the model generates | an edited `.exp`, a deleted `.stim` |
| `make ci-flow` checks | no unconstrained endpoint, no constraint that matches nothing, legal macros, every supply pin connected | a constraint naming a missing instance |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, routing layers, eight balanced scan chains; for release 2.0 also the die area, the bank stack, and each spare cluster's kinds, locking, tie-offs and reach; for release 4.0 the side the FIFO's signal pins face, from the kit's LEF and the placed orientation | a bank turned to FS, a truncated DEF, chains cut at delay cells; release 2.0: two spare clusters taken out (233 to 239 um from a spare); release 4.0's R90 placement (pins east) |
| `make broadcast-report` | slack of the stall, strobe and threshold paths at each corner on that corner's sign-off SPEF, the registers each reaches, by unit | a netlist without the `stall` net, a missing SPEF, a SPEF older than the layout, a SPEF with half its nets removed |
| `make clock-tree-report` | insertion delay and skew over every register, SRAM tap lead, on each corner's sign-off SPEF | a design without a clock tree, a missing SPEF |
| `make worst-paths` | worst paths by class on each corner's sign-off SPEF | a missing SPEF |
| `scripts/ir_sources.py --check` | the IR feed points of the main configuration are the assumed strap crossings | factor 2 against the main configuration |
| `scripts/port_timing.py` | the port timing tables of the integration notes, from the functional models | a truncated model, a wrong mode or corner, a missing pin or setup check |
| `make scan-check` | shift through all eight chains on the netlist | a cut chain, swapped flops, a bypassed lockup latch |
| `make reset-x-check` | no control output unknown after reset, RTL and netlist | a removed reset in the RTL and in the netlist |
| `make equivalence` | placed netlist equal to the RTL in functional mode | an XOR of the scheduler turned into an AND in a copy of the placed netlist |
| `make scan-capture-check` | flops behind a clock gate whose enable is 0 hold through a capture edge | the layout before the test-pin change (1,509 flops clocked), a missing chain file, a truncated trace, an assign on a clock path |
| `make bench-stale` | no record built from samples newer than its window after a 2^20-sample wait; every waiting window counted as discarded | the RTL before the stale bits (17 records from the hold), a missing file list, a 1 ms watchdog |
| `make bench-jitter` | APB outcomes under core and APB resets when synchronizers resolve late; one clear per request | a bridge with its request gate held open, a register file that serves a request twice, a file list without `fex_sync` |
| `make bench-saturation` | `DROPS` and `DISCARDS` stop at 0xFFFF, and a clear in the cycle of an increment, against the reference model | a drop counter and a discard counter that wrap |
| `make released-gds-check` | the rebuilt release 1.0 GDS, from which the ECO starts, matches its recorded SHA-256 | a changed digit in the record |
| `make eco-gds-check` | the rebuilt release 1.1 GDS matches its recorded SHA-256 | a changed digit in the record |
| `scan_short_reset` (release 1.1 bench) | resets of any length with `scan_mode` at 1 against the interface's Resets section | release 1.0, and each half of the patch reverted (the ECO's sign-off faults) |
| `apb_reset_taken` (release 2.1 bench) | APB resets in every phase of a taken read and write, `scan_mode` 1 with `clk` at 21 ns and `scan_mode` 0 with `apb_pclk` at 5 ns: the next access gets its own answer | release 1.1's RTL, release 2.0's netlists, each planted fault of release 2.1 |
| `make r2-gds-check` | the rebuilt release 2.0 GDS, from which release 2.1 starts, matches its recorded SHA-256 | a changed digit in the record |
| `make r21-gds-check` | the rebuilt release 2.1 GDS matches its recorded SHA-256 (`eco/2.1_gds.sha256`, from release run 9) | a changed digit in the record |
| `make r21-netlist-check` | release 2.1's final netlist equals the patched synthesis at every register, clock gate and port by random simulation | release 2.0's layout netlist (six changed points) |
| `make check-floorplan` (release 2.1) | release 2.0's targets with the spares in use marked, and the reach of the rest measured | release 2.0's check on release 2.1's layout (spares in use) |
| `make r21-reset-race` | no access performed again when an APB reset falls 0.3 to 2.6 ns ahead of the taking edge, final netlist with delays | the layout of the fix with four spares (6 to 17 of 231 trials) |
| `make r21-paths` | the fix's paths on each layout's sign-off SPEF | a SPEF older than the layout |
| `make r3-lef-check` (`scripts/compare_lef.py`) | the release 3.0 LEF keeps release 2.0's size and every pin shape, supply pins included | a pin moved by 0.42 um; release 1.0's LEF |
| clock tree bound (release 3.0) | the clock tree stage stops above 1,320 buffers | a bound of 1,000 on trial r3-t2's placement (1,261 buffers) |
| `make lockstep-3.0` | release 3.0 equals release 2.1 at every output port, cycle for cycle, under random traffic, back-pressure, resets and a wrap of the sample index | a changed head select, a ring probe reset a sample late, a `>=` in the trigger, and two late stall copies (caught by the RTL's assertions) |
| assertions `stall_copies_agree`, `full_copies_agree`, `read_behind_one` (release 3.0 RTL) | the stall copies agree in every cycle; a FIFO read is in flight only with at most one entry held | a late `slot_phase` copy and a late full-flag copy |
| `make bench-apb-hold` | an access phase held across an APB reset is performed twice, with the outcome the interface states, at both clock settings of `apb_reset_taken` | a bridge that completes the held access with the cut answer, a register file that answers a repeat without performing it |
| `make mutant1-compare` | mutant 1 and the design on the same APB reset trials, side by side | (a comparison; it fails on a missing file or a crash) |
| `make r40-gds-check` | the rebuilt release 4.0 GDS matches its recorded SHA-256 (`eco/4.0_gds.sha256`) | a changed digit in the record |
| `make r40-lef-check` (`scripts/compare_lef.py`) | the release 4.0 LEF keeps release 3.1's size and every pin shape | release 1.0's LEF (360 differences) |
| `make r40-port-timing` | every input hold margin of release 4.0's models is 0 or more at both corners | the script of `make r31-port-timing`, seen to fail on release 3.0's views; release 4.0's first layout read -0.05 ns at `hit_ready`, slow corner, before its minimum input delay |
| `make fifo-4.0` | the output FIFO against the plan's pseudo-code in every cycle, with a model of the macro that holds `A_DOUT` at X until the capture edge; drains follow (1 - 3r) / 2 | nine planted faults, among them a capture one cycle early and a write between read and capture, each caught by the bench and most by an assertion |
| assertions `read_capture_second_edge`, `port_idle_after_read`, `no_consecutive_writes`, `held_single`, `held_record_stable`, `full_matches_count` (release 4.0 RTL) | the FIFO's multicycle read: nothing reaches the macro between read and capture, the capture loads only on the second edge; the waiting record and the full flag | the planted faults of `make fifo-4.0` |
| `make lockstep-4.0` | release 4.0 equals release 3.1 at every port with `hit_ready` at 1, and gives the same records in order up to release 3.1's first loss under back-pressure; `IDENT` and `STATUS` by field | a copy whose `STATUS` keeps the stage at [27:26] (its own check of `STATUS`, bp_scan0_seed4); a copy without the write buffer (the RTL's `port_idle_after_read`, in the same run) |
| held-records monitor (release 4.0 bench) | `FIGURE held_records N`: the records taken before the first loss, each intact and in order | release 3.1's RTL (258), a case with `hit_ready` held 1, the workload case |
| `make strobe-4.0` | `strobe_spacing` fires on a real early strobe and not after a short core reset | release 3.1's old assertion (fired after the reset), three planted early strobes |
| `make reset-pulse` | `record_held` (releases 4.0 and 3.1) and release 3.1's `strobe_spacing` hold through `rst_n` pulses between two edges with `scan_mode` at 1, and every record at the port is the one the samples since the reset give | the old assertions put back (five held cases on each tree, the strobe restart), a held record dropped under a stall |
| `make views-spef-check` | a views session without its corner's extraction stops and writes no model | the views script that read the nominal extraction for both corners |
| `make reset-checks`, `make reset-checks-mutant1` | the reset table's row for the acknowledge synchronizer (`ack_sync_cleared`), bound into the bridge | mutant 1 (fails at 8,454 ns) |
| `make mutant13` | mutant 13 equals the design at every output under the extractor's hold rule with `scan_en` at 0 | the same proofs with the spacing assumption, the hold rule or `scan_en` taken away (three counterexamples) |
| `make r40-worst-paths-beside` (`scripts/worst_paths_table.py`) | worst paths by class of both final layouts; the register figures within 5 ps of sign-off | a report without parasitics read first (150 ps above sign-off) |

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
| `rtl/` | the RTL of release 1.0, one module per file; `rtl/files.f` gives the order; `rtl/3.0/`, `rtl/3.1/` and `rtl/4.0/` the sources of those releases |
| `tb/` | the self-checking testbench, and small harnesses for the netlist checks; `tb/3.0/` the APB hold and lockstep benches; `tb/3.1/` the counter unit bench and lockstep; `tb/4.0/` release 4.0's package, held-records monitor, FIFO unit bench, lockstep, strobe bench, reset checks and proofs |
| `model/` | the reference model and the generator of the test cases |
| `tests/cases/` | generated stimulus and expected results; `tests/cases40/`, `tests/held40/` and `tests/held31/` those of release 4.0 and the held-records cases |
| `constraints/` | SDC by mode; `constraints/3.0/`, `constraints/3.1/` and `constraints/4.0/` those of the 6.25 ns releases |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configurations of the seven releases and of their power workloads, the locked limits and the open items (`signoff/pending`) |
| `eco/` | the patches of releases 1.1 and 2.1 (`eco/2.1/`) on RTL and testbench, their design descriptions, faults and the GDS digests of releases 1.0, 1.1 and 2.0; `design_3.0.json` describes release 3.0 |
| `views/` | the hand-off views of release 1.0; `views/1.1/`, `views/2.0/`, `views/2.1/`, `views/3.0/`, `views/3.1/` and `views/4.0/` those of the later releases |
| `tools/` | everything that names a particular tool |
