# the read count starts from 1 after the core reset
s/read_sequence <= 4'd0;/read_sequence <= 4'd1;/
