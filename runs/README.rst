Runs
====

One row per layout run that decided something. Slack is the worst of the
slow corner in the flow's own timing unless the row says sign-off; hold is
the worst at the fast corner. Cells count every placed instance but fill.
Each run's record, where it has one, is named in the last column.

==============  ===========  ==================  ======  ======  ======  ========  =====  ======  ============================
run             MAX_WINDOW   stage reached       WNS     TNS     hold    overflow  DRC    cells   record
==============  ===========  ==================  ======  ======  ======  ========  =====  ======  ============================
trial-24        24           detailed placement  +0.68   0       n/a     n/a       n/a    29,872  ``window-size.rst``
trial-28        28           detailed placement  +0.62   0       n/a     n/a       n/a    29,920  ``window-size.rst``
trial-32        32           detailed placement  +0.55   0       n/a     n/a       n/a    30,674  ``window-size.rst``
trial-36        36           detailed placement  +0.31   0       n/a     n/a       n/a    31,277  ``window-size.rst``
trial-40        40           detailed placement  +0.42   0       n/a     n/a       n/a    31,269  ``window-size.rst``
route-1         36           global route        n/a     n/a     n/a     mouths    n/a    n/a     ``first-route.rst``
route-2         36           GDS                 +0.25   0       +0.070  0         0      n/a     ``first-route.rst``
signoff-1       36           sign-off            +0.565  0       +0.034  0         0      n/a     ``signoff-1.rst``
signoff-2       36           sign-off            +0.578  0       +0.034  0         0      36,258  ``release-1.rst``
release-1       36           sign-off, PASS      +0.578  0       +0.034  0         0      36,258  ``release-1.rst``
release-2       36           sign-off, PASS      +0.578  0       +0.034  0         0      36,258  ``release-1.rst``
trial-2         36           sign-off checks     +0.592  0       -0.026  0         n/a    n/a     ``second-review.rst``
trial-3         36           sign-off checks     n/a     n/a     n/a     0         n/a    n/a     ``second-review.rst``
trial-4         36           clock tree, failed  n/a     n/a     n/a     n/a       n/a    n/a     ``second-review.rst``
trial-5         36           sign-off checks     +0.197  0       +0.086  0         n/a    n/a     ``second-review.rst``
release-3       36           sign-off, PASS      +0.197  0       +0.086  0         0      34,000  ``second-review.rst``
release-4       36           sign-off, PASS      +0.197  0       +0.086  0         0      34,000  ``second-review.rst``
closure-0       36           sign-off, PASS      +0.197  0       +0.086  0         0      34,000  ``closure.rst``
release-5       36           sign-off, PASS      +0.197  0       +0.086  0         0      34,000  ``closure.rst``
release-6       36           sign-off, PASS      +0.197  0       +0.086  0         0      34,000  ``release-1.0.rst``
eco-1           36           ECO sign-off        +0.197  0       +0.086  0         0      34,002  ``eco-1.1.rst``
eco-2           36           ECO sign-off        +0.197  0       +0.086  0         0      34,002  ``eco-1.1.rst``
release-7       36           sign-off, PASS x2   +0.197  0       +0.086  0         0      34,002  ``release-1.1.rst``
r2-columns      36           global route        +0.077  0       +0.070  50 edges  n/a    n/a     ``outline-2.0.rst``
r2-stack        36           global route        +0.432  0       +0.099  0         n/a    n/a     ``outline-2.0.rst``
r2-open_stack   36           global route        +0.169  0       +0.100  0         n/a    n/a     ``outline-2.0.rst``
r2 (first)      36           sign-off checks     pass    0       pass    0         0      n/a     ``outline-2.0.rst``
r2-fix          36           sign-off checks     -0.142  n/a     +0.083  0         0      n/a     ``outline-2.0.rst``
r2-fix2         36           sign-off checks     +0.106  0       +0.080  0         0      n/a     ``outline-2.0.rst``
r2-fix4         36           sign-off checks     +0.074  0       +0.057  0         0      n/a     ``outline-2.0.rst``
r2-v2           36           sign-off checks     +0.288  0       +0.094  1 edge    0      n/a     ``outline-2.0.rst``
r2-v1           36           sign-off checks     +0.116  0       +0.100  0         0      n/a     ``outline-2.0.rst``
r2-ch86m3       36           global route        -0.230  -0.533  +0.101  0         n/a    n/a     ``outline-2.0.rst``
r2 (record)     36           sign-off, no DRC    +0.297  0       +0.094  0         0      n/a     ``outline-2.0.rst``
r2-slew         36           routed              +0.481  0       +0.095  0         0      n/a     ``outline-2.0.rst``
release-8       36           sign-off, PASS x3   +0.389  0       +0.073  0         0      34,687  ``release-2.0.rst``
r21-trial       36           ECO, routed         +0.481  0       +0.095  0         0      34,687  ``eco-2.1.rst``
r21-v1          36           sign-off, no DRC    +0.389  0       +0.073  0         0      34,687  ``eco-2.1.rst``
extra-drc-2.0   36           DRC, extra rules    n/a     n/a     n/a     n/a       0      34,687  ``eco-2.1.rst``
extra-drc-2.1   36           DRC, extra rules    n/a     n/a     n/a     n/a       0      34,687  ``eco-2.1.rst``
extra-drc-2.1b  36           DRC, extra rules    n/a     n/a     n/a     n/a       0      34,687  ``eco-2.1.rst``
r21-take        36           ECO, routed         n/a     n/a     n/a     0         0      34,687  ``eco-2.1.rst``
r21-record      36           sign-off, no DRC    +0.389  0       +0.073  0         0      34,687  ``eco-2.1.rst``
release-9       36           sign-off, PASS x4   +0.389  0       +0.073  0         0      34,687  ``release-2.1.rst``
r3-base         36           global route        -0.010  -0.015  +0.054  0         n/a    37,179  ``speed-3.0.rst``
r3-t1           36           global route        0.000   0       +0.100  0         n/a    35,734  ``speed-3.0.rst``
r3-t2           36           global route        0.000   0       +0.080  0         n/a    37,490  ``speed-3.0.rst``
r3-t2-routed    36           sign-off checks     +0.365  0       +0.090  0         n/a    37,581  ``speed-3.0.rst``
r3-bound        36           clock tree, failed  n/a     n/a     n/a     n/a       n/a    n/a     ``speed-3.0.rst``
r3-record       36           sign-off            +0.307  0       +0.076  0         0      37,059  ``speed-3.0.rst``
extra-drc-3.0   36           DRC, extra rules    n/a     n/a     n/a     n/a       0      37,059  ``speed-3.0.rst``
release-10      36           sign-off, PASS x5   +0.307  0       +0.076  0         0      37,059  ``release-3.0.rst``
r31             36           global route        0.000   0       +0.085  0         n/a    n/a     ``power-3.1.rst``
r31-routed      36           sign-off            +0.124  0       +0.063  0         0      37,867  ``power-3.1.rst``
r31-record      36           sign-off, record    +0.124  0       +0.063  0         0      37,867  ``power-3.1.rst``
release-11      36           sign-off, 5 of 6    +0.124  0       +0.063  0         0      37,867  ``release-3.1.rst``
release-12      36           sign-off, PASS x6   +0.124  0       +0.063  0         0      37,867  ``release-3.1.rst``
east_fifo       36           global route        -0.049  n/a     +0.073  33 edges  n/a    n/a     ``fifo-4.0.rst``
east_fifo_gap   36           global route        0.000   0       +0.101  0         n/a    n/a     ``fifo-4.0.rst``
east_fifo_mid   36           global route        0.000   0       +0.035  0         n/a    n/a     ``fifo-4.0.rst``
r40-first       36           sign-off checks     +0.219  0       +0.082  0         0      n/a     ``release-4.0.rst``
release-13      36           sign-off, 6 of 7    +0.227  0       +0.084  0         0      37,419  ``release-4.0.rst``
so40-record     36           sign-off, record    +0.227  0       +0.084  0         0      37,419  ``release-4.0.rst``
release-14      36           sign-off, PASS x7   +0.227  0       +0.084  0         0      37,419  ``release-4.0.rst``
r40-r90         36           global route        0.000   0       +0.070  0         n/a    n/a     ``relayout-4.0.rst``
r40-r270        36           global route        0.000   0       +0.009  12 edges  n/a    n/a     ``relayout-4.0.rst``
r40-chan        36           global route        -1.712  -5.175  +0.087  0         n/a    n/a     ``relayout-4.0.rst``
r40-mouth       36           global route        0.000   0       +0.058  0         n/a    n/a     ``relayout-4.0.rst``
r40-x10         36           global route        0.000   0       +0.077  0         n/a    n/a     ``relayout-4.0.rst``
r40-rc09        36           routed              0.000   0       +0.071  0         0      n/a     ``relayout-4.0.rst``
r40-ch104       36           routed              0.000   0       +0.074  0         0      n/a     ``relayout-4.0.rst``
r40 (relayout)  36           sign-off, record    +0.133  0       +0.079  0         0      37,449  ``relayout-4.0.rst``
release-15      36           sign-off, PASS x7   +0.133  0       +0.079  0         0      37,449  ``release-4.0.rst``
release-16      36           sign-off, PASS x7   +0.133  0       +0.079  0         0      37,449  ``release-4.0.rst``
==============  ===========  ==================  ======  ======  ======  ========  =====  ======  ============================

WNS and TNS are in ns. Placement rows use ideal clocks and placement
parasitics. The trial rows were made before the bank channel was widened.
Sign-off rows give the sign-off command's worst setup and hold over both
modes and all corners with extracted parasitics, and its placed cell count
(clock tree, hold and repair buffers included). ``signoff.csv`` holds the
figures of release run 3, which later whole runs are held to; the runs after
it gave the same figures. Release runs 5 and 6 ran with the release bars
(``--release``), and release run 6 is release 1.0 (commit b4b9efb). The trial and
release-3 rows are of the RTL after the second review; trial rows give
sign-off's crossings, slack and electrical checks only.

The eco rows are sign-off runs of the release 1.1 ECO
(``signoff/lodos_fex_eco.toml``, ``--release``) on layouts that the ECO stage
made from release 1.0's. Run eco-1 was on the first patch's layout, whose
router put new Metal5 vias on four nets; it failed the frozen check and the
record, and passed every other check. Run eco-2 was on the final layout. It
passed the frozen check and the goals and failed three items of its own
making: the rebuilt check, since ``views/1.1/`` was written while it ran, the
fault ``flag_seen_any_low``, which the bench did not yet catch, and the
record, which had no row for the ECO. ``signoff.csv`` holds the ECO's figures
from a recording run of the figure checks alone on the same layout.
Release run 7 is release 1.1 (commit 5b1a98f): from a clean checkout it built
and signed off release 1.0 (34,000 cells, the same figures as release run 6)
and then the ECO, both under the release bars, and both passed.

The r2 rows are release 2.0's layouts in the smaller outline
(``signoff/lodos_fex_2.0.toml``). The three trial rows stop at global route
and give the flow's own slack after repair; their overflow column counts
edges over the real capacity. The later rows give sign-off's setup and hold
from runs of some checks only, not under the release bars, and "0" in the
DRC column is the router's count. Run r2-slew is the final layout of
release 2.0, rebuilt byte for byte as run ``r2``. Release run 8 is release
2.0 (commit 61281d1): from a clean checkout it built and signed off release
1.0 and the release 1.1 ECO (the same figures as release run 7, both GDS
matching their records) and then release 2.0, all three under the release
bars, and all three passed. The release-8 row gives release 2.0's figures.



The r21 rows are release 2.1, the metal-only ECO on release 2.0's database
(``signoff/lodos_fex_2.1.toml``); their cell count is release 2.0's, since
the ECO changes no cell. Run r21-trial is the ECO stage's own timing of the
fix with four spares, once the stage held the touched nets to Metal1 to
Metal3; the trials before it put new wires on Metal4 and Metal5. Run r21-v1
gave sign-off's checks but bench, DRC and LVS on that layout: all passed but
the goals (no bench figure in a partial run), the faults (the bench did not
yet catch them) and the record (no row yet). Runs extra-drc-2.0 and
extra-drc-2.1 are the decks group without the release bars, so with the
kit's extra rules, on release 2.0's final layout and on the four-spare 2.1
layout; run extra-drc-2.1b repeats it on the final one. Run r21-take is the
four-spare fix made again by the stage after the review, on which the APB
reset sweep failed. Run r21-record is the final layout, with every check but
DRC and LVS and ``--record``; it passed all but the rebuilt check, which
still held the four-spare views. Release run 9 is release 2.1 (commit
4b5fb8e): from a clean checkout it built and signed off releases 1.0, 1.1
and 2.0 (all three GDS matching their records) and then release 2.1, all
four under the release bars, and all four passed. The release-9 row gives
release 2.1's figures.

The r3 rows are release 3.0, the 160 MHz grade (``signoff/lodos_fex_3.0.toml``),
every one at 6.25 ns. Runs r3-base, r3-t1 and r3-t2 are the trials at
global route, with the flow's figures after its repair and the cells of
the global route DEF. Run r3-t2-routed is r3-t2 routed and repaired, with
sign-off's slack, electrical, clocks and power checks (all passed, 26.07 mW).
Run r3-bound is the clock tree stage on r3-t2's placement with a bound of
1,000 buffers, which stopped it as it should. Run r3-record is the layout
built from the committed files as run r3, with every check and ``--record``:
29 checks passed and only the rebuilt check failed, before the views of
release 3.0 were committed, at 25.61 mW and 1,175 clock buffers. Run
extra-drc-3.0 is the decks group without the release bars, so with the
kit's extra rules, on run r3's final layout (``signoff run
signoff/lodos_fex_3.0_extra_drc.toml --only decks``): DRC and LVS clean,
with density not checked, as on the earlier releases. Release run 10 is release 3.0 (commit 67341c2):
from a clean checkout it built and signed off releases 1.0, 1.1, 2.0 and 2.1
(all four GDS matching their records) and then release 3.0, all five under
the release bars, and all five passed. The release-10 row gives release
3.0's figures.

Run r31 is release 3.1 (the counter gates and the minimum input delays for
hold at the chip) from synthesis to global route, at 21.21 mW by the
trial estimate (``make power-trial``), with the classes of worst paths in
``power-3.1.rst``. Run r31-routed is the same run routed to GDS and views
and signed off with every check and no release bars: 29 checks passed, and
only the hand-off views (not yet committed) and the run record (not yet
written) failed, at 21.03 mW. Its DRC ran the kit's extra rules (862
rules) and found nothing; ``eco/3.1_gds.sha256`` records its GDS, which
``make signoff-3.1`` checks. Run r31-record renewed the record's figures
with ``--record`` on the same layout (``--only`` the checks that give
them).

Release run 11 (commit 93b6ca8) built all six releases in three lanes; five
signed off, and the release 1.1 ECO failed only its faults check, whose
netlist fault found no release 1.0 netlist in the sign-off's copy of a
project of over 3 GB. Release run 12 is release 3.1 (commit fb18328, the
fault naming the file it needs): from a clean checkout it built and signed
off all six releases under the release bars, all six passed, and all six
GDS matched their records; release 3.0's lockstep wrap run reached its time
limit beside release run 11 and a CI dry run, and passed on the same build
alone (``release-3.1.rst``). The release-12 row gives release 3.1's
figures.

The runs east_fifo, east_fifo_gap and east_fifo_mid are release 4.0's
floorplan trials to global route (run folders ``r40-STYLE``), with the
flow's figures after its repair; east_fifo_mid became release 4.0's
floorplan. Run r40-first is the first routed layout of run r40, signed off
with every check and no release bars before ``hit_ready`` took its minimum
input delay: its drc ran the kit's extra rules clean, and its port table
read -0.05 ns of hold margin at ``hit_ready``. Run r40 was then built
again with that delay, and its GDS is the one that ``eco/4.0_gds.sha256``
records. Release run 13 (commit b93565d) built and signed off all seven
releases under the release bars; six passed and release 4.0 failed only
its record check, since no run had yet recorded its figures. Run
so40-record is release 4.0's sign-off with ``--record`` on the same
checkout and build, without the release bars and so with the kit's extra
DRC rules. Release run 14 is release 4.0 (commit 0ae9c85, the record
committed): from a clean checkout it built and signed off all seven
releases under the release bars, all seven passed, every GDS matched its
record, and ``make signoff`` ended with exit 0. The release-14 row gives
release 4.0's figures.

The rows r40-r90 to r40-ch104 are the trials of release 4.0's relayout
(the FIFO turned R270 so that its pins face the logic), to global route or
routed, with the flow's figures after its repair; r40-ch104's 104 um
channel became the relayout, built as run r40. The row r40 (relayout) is
its sign-off with ``--record`` (run so40-record, with the kit's extra DRC
rules). Release run 15 (commit
190873c) and release run 16 (commit 31f34ea, on a machine of 15 cores)
each built and signed off all seven releases from a clean checkout under
the release bars: all seven passed, every GDS matched its record, every
committed view equalled the rebuilt one, and ``make signoff`` ended with
exit 0. The release-16 row gives release 4.0's figures.
