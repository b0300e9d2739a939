# the core reset leaves rd2 alone, so a read in flight is captured after it
/^      rd2 <= 1'b0;$/d
