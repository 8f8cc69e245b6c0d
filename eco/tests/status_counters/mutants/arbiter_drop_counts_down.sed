# the drop count falls
s/dropped <= drop_base + {15'd0/dropped <= drop_base - {15'd0/
