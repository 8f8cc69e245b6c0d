# the counts are cleared when word 4 is taken, a cycle after the read
s/(reply_word == 3'd3);/(reply_word == 3'd4);/
