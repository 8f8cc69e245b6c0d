# the malformed count is full by its register, not by the cleared value
s/error_full   = &error_base;/error_full   = \&error_count;/
