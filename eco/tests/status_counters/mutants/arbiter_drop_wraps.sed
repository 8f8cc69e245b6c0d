# the drop count wraps
s/{15'd0, drop_now & ~drop_full}/{15'd0, drop_now}/
