# a symbol drop is counted without the sample packet's priority
s/symbol_drop = ~gsm_full & /symbol_drop = /
