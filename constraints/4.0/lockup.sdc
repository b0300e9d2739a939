# lodos_fex release 4.0, lockup latches, read once the scan chains are stitched
# A latch passes its chain from one clock to the other. That path carries data
# only in shift, where both clocks come from the tester in phase and the path
# is timed in full. Elsewhere it is bounded like any other crossing.
set lockups [get_cells scan_lockup_*]
set_max_delay 6.25 -ignore_clock_latency -from $lockups
set_false_path -hold -from $lockups
