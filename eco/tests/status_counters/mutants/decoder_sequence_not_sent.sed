# the header carries 0 in place of the read count
s/{4'h3, read_sequence, 8'd5, header_argument}/{4'h3, 4'h0, 8'd5, header_argument}/
