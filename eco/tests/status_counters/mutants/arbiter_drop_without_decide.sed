# drops are counted outside a decision
s/drop_now    = decide & (gsm_drop | symbol_drop);/drop_now    = gsm_drop | symbol_drop;/
