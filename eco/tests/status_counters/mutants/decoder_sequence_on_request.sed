# the read count steps at the request, not at the read
s/if (counts_taken)$/if (act_status)/
