# the drop count is cleared except at the read
s/count_read ? 16'd0 : dropped/count_read ? dropped : 16'd0/
