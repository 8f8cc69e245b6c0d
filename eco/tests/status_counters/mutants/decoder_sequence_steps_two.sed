# the read count steps by 2
s/read_sequence <= read_sequence + 4'd1;/read_sequence <= read_sequence + 4'd2;/
