# the counts are cleared at every word of the reply
s/status_ready & (reply_word == 3'd3);/status_ready;/
