# a drop is counted only when both kinds meet
s/(gsm_drop | symbol_drop)/(gsm_drop \& symbol_drop)/
