# a symbol drop is counted without the reply's priority
s/symbol_drop = ~gsm_full & ~(status_valid & status_room) & /symbol_drop = ~gsm_full \& /
