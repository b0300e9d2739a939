# a record may bypass in the cycle of a capture (rd2)
s/^  assign bypass = pack_valid & (fifo_count == 11'd0) & ~rd1 & ~rd2 & /  assign bypass = pack_valid \& (fifo_count == 11'd0) \& ~rd1 \& /
