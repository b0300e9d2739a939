# strobe_spacing back on $past, whose history a core reset between two edges
# does not clear
s/sample_strobe |-> recent_strobes == 3'b000);$/sample_strobe |-> !($past(sample_strobe, 1) || $past(sample_strobe, 2) || $past(sample_strobe, 3)));/
