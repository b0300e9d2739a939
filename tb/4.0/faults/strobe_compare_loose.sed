# a strobe is accepted at slot_phase 1, three cycles after the one before
s/(slot_phase >= 3'd2)/(slot_phase >= 3'd1)/
