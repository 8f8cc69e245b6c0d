# the free count is not held at 0 by either clear
s/else if (fab_ready & ~core_hold)$/else if (fab_ready)/
