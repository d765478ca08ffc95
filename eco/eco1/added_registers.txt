u_tap_transfer\.rx_field_ok
u_tap_transfer\.check_failures\[[0-7]\]
u_regs\.check_disable
