# symbol drops are not counted
s/(gsm_drop | symbol_drop)/(gsm_drop)/
