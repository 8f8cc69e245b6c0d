# release 1.1's increment is left in the symbol drop, where it overrides the new one
/^ *state <= SYMBOL_DROP;$/a\
                                dropped <= dropped + 16'd1;
