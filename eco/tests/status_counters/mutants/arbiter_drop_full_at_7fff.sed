# the drop count holds at 0x7fff
s/drop_full = &drop_base;/drop_full = \&drop_base[14:0];/
