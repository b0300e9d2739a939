# no read while a capture is due, so a backlog drains at one record in three
s/^  assign read = ~write & ~rd1 & /  assign read = ~write \& ~rd1 \& ~rd2 \& /
