# the counts are cleared when word 2 is taken
s/(reply_word == 3'd3);/(reply_word == 3'd2);/
