# a byte address with bits 1:0 set is refused, where the bits must be ignored
s/^  assign unmapped = word\[5:4\] == 2'b00 && word\[3:0\] > 4'd4;$/  assign unmapped = (word[5:4] == 2'b00 \&\& word[3:0] > 4'd4) || req_addr[1:0] != 2'b00;/
