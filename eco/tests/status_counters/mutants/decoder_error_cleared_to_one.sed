# the malformed count restarts from 1
s/counts_taken ? 16'd0 : error_count/counts_taken ? 16'd1 : error_count/
