# the malformed count is never cleared
s/error_base   = counts_taken ? 16'd0 : error_count;/error_base   = error_count;/
