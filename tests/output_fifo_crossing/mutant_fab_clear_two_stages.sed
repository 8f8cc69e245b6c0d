# the fab side's clear ends with its second stage
s/wire fab_clear = fab_clear_shift\[1\] | fab_clear_shift\[2\];/wire fab_clear = fab_clear_shift[1];/
