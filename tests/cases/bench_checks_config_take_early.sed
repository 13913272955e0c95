s/state == CONFIG_BLOCKED && core_in_reset/state == CONFIG_BLOCKED \&\& !core_in_reset/
