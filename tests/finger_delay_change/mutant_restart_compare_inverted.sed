# a held write restarts at once when its delay gives no frame start on the stopping chip
s/^\( *assign start_now = .*(stop_now & \)pending_frame_start));$/\1~pending_frame_start));/
