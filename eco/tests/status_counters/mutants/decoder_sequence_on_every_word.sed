# the read count steps at every word of a reply
s/if (counts_taken)$/if (reply_take)/
