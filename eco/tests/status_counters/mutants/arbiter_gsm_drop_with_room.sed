# a sample packet that is written counts as dropped
s/gsm_drop    = gsm_full & ~gsm_room;/gsm_drop    = gsm_full \& gsm_room;/
