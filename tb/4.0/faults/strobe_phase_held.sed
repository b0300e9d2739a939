# a strobe leaves slot_phase at 4, so strobes can come every other cycle
s/^      slot_phase_next = 3'd0;$/      slot_phase_next = slot_phase;/
