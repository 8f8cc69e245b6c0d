# fab_ready is set once fab_clear_seen is low, whether or not it was seen high
s/else if (fab_clear_observed)$/else/
