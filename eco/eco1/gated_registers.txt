# Registers of release 1.1 whose output the patch gates in place, with the net of the new netlist
# that gates it. A response whose check field is wrong must not match: its code bit 31 is read as 0
# by the existing response decode, which makes the code neither ACK (8) nor NACK (9), so the response
# is dropped and counted as release 1.2 specifies. The tap transfer's state logic of release 1.1 is
# kept with its sizes, places and wires.
u_tap_transfer.rx_data[31]$_DFF_PN0_ u_tap_transfer.rx_check_ok
