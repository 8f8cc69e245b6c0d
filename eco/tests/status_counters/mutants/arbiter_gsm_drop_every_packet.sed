# every sample packet counts as dropped
s/gsm_drop    = gsm_full & ~gsm_room;/gsm_drop    = gsm_full;/
