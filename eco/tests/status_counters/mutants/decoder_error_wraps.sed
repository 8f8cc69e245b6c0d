# the malformed count wraps
s/{15'd0, error_seen & ~error_full}/{15'd0, error_seen}/
