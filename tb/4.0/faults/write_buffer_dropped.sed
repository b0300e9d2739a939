# no write buffer: a record that meets rd1 is written at once
s/^  assign write = held | (accept & ~rd1);/  assign write = accept;/
s/^      held <= accept & rd1;/      held <= 1'b0;/
