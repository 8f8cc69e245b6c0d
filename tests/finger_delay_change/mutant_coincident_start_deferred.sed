# a start in the cycle of the last accept is deferred as if results were still due
s/^\( *end else if (start_now & result_busy\) & ~last_accept) begin$/\1) begin/
