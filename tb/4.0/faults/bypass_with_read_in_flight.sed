# a record may bypass while a read is in flight (rd1)
s/^  assign bypass = pack_valid & (fifo_count == 11'd0) & ~rd1 & ~rd2 & /  assign bypass = pack_valid \& (fifo_count == 11'd0) \& ~rd2 \& /
