# the read count has three bits
s/reg \[3:0\]  read_sequence;/reg [2:0]  read_sequence;/
