# the drop count rises at every decision
s/{15'd0, drop_now & ~drop_full}/{15'd0, decide \& ~drop_full}/
