# the strobe check leaves out the strobe of this cycle, so a second strobe
# can follow the first at the next edge
s/^  assign accept = smp_valid & ~sample_strobe & (slot_phase >= 3'd2);$/  assign accept = smp_valid \& (slot_phase >= 3'd2);/
