# a symbol packet that is written counts as dropped
s/symbol_valid & ~symbol_room;/symbol_valid \& symbol_room;/
