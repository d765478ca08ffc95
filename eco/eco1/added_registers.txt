u_tap_transfer\.rx_data\[([0-9]|1[01])\]
u_tap_transfer\.check_failures\[[0-7]\]
u_regs\.check_disable
