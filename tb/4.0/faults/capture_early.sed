# A_DOUT taken at the first edge after the read, one cycle early
s/^  assign capture = rd2;/  assign capture = rd1;/
