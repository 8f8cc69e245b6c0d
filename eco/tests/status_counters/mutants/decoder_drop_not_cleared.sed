# the arbiter is never told of the read
s/assign count_read = counts_taken;/assign count_read = 1'b0;/
