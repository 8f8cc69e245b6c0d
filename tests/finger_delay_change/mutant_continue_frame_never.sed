# a running finger with nothing held keeps the frame count of its start
s/^\( *assign continue_frame = chip_step & \)(finger_state == STATE_RUNNING)\( & frame_start & ~pending;\)$/\11'b0\2/
