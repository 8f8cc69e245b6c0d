# a start behind results leaves the deferred frame phase at its reset value
s/^\( *deferred_frame <= \)frame_phase;$/\1deferred_frame;/
