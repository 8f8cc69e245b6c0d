# the malformed count holds at 0x7fff
s/error_full   = &error_base;/error_full   = \&error_base[14:0];/
