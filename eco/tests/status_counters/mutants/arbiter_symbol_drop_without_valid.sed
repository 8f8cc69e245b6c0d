# a symbol drop is counted with no packet waiting
s/ & symbol_valid & ~symbol_room;/ \& ~symbol_room;/
