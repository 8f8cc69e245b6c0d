# the free count is held at 0 during the fab clear only, not during the core clear
s/else if (fab_ready & ~core_hold)$/else if (fab_ready \& ~fab_clear_core)/
