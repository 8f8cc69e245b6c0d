# the drop count is full by its register, not by the cleared value
s/drop_full = &drop_base;/drop_full = \&dropped;/
