# the malformed count rises on a status request
s/{15'd0, error_seen & ~error_full}/{15'd0, act_status \& ~error_full}/
