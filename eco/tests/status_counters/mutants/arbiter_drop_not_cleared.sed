# the drop count is never cleared
s/drop_base = count_read ? 16'd0 : dropped;/drop_base = dropped;/
