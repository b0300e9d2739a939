# the write buffer guards the cycle of the capture in place of the cycle
# after the read, so a record that meets rd1 is written at the edge between
# the read and its capture
s/^  assign write = held | (accept & ~rd1);/  assign write = held | (accept \& ~rd2);/
s/^      held <= accept & rd1;/      held <= accept \& rd2;/
