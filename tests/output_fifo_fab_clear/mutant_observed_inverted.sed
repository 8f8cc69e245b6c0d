# the core side's clear takes the fab side's clear as seen when it is not
s/^\( *fab_clear_observed <= \)fab_clear_seen;$/\1~fab_clear_seen;/
