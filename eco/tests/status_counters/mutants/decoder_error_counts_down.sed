# the malformed count falls
s/error_count <= error_base + {15'd0/error_count <= error_base - {15'd0/
