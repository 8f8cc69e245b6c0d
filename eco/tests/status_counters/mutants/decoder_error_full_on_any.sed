# the malformed count holds as soon as it is not 0
s/error_full   = &error_base;/error_full   = |error_base;/
