# Status clear patch on release 2.1

# Each line connects one spare of release 2.1's groups, pin by pin, to an
# existing net of the configuration registers' logic or to a new net. Group
# 37 lies beside the write decode and group 36 beside the status_error
# flip-flop. The existing nets carry:
#   _19380_  not cfg_address[0]
#   _19383_  cfg_address[7:4] all zero
#   _20242_  neither packet_error nor status_error
#   _01611_  release 2.1's next status_error (refused write, packet error or held)

# Address bits 3 and 1 low
eco_gate spare_37_nor2_2_0 A {u_core.cfg_address\[3\]} B {u_core.cfg_address\[1\]} Y status_clear_bits_31_low

# Write with address bit 0 low, inverted
eco_gate spare_37_nand2_2_0 A _19380_ B u_core.cfg_write Y status_clear_write_even_n

# Address bit 2 high and bits 7:4 low, inverted
eco_gate spare_37_nand2_2_1 A {u_core.cfg_address\[2\]} B _19383_ Y status_clear_bits_72_n

# Write with address bits 7:4, 2 and 0 right
eco_gate spare_37_nor2_2_1 A status_clear_write_even_n B status_clear_bits_72_n Y status_clear_write_part

# Value bit 0, inverted
eco_gate spare_37_inv_2_0 A {u_core.cfg_value\[0\]} Y status_clear_value_n

# Write to 0x04, inverted
eco_gate spare_36_nand2_2_0 A status_clear_bits_31_low B status_clear_write_part Y status_clear_write_n

# Value bit 0 high with no packet error
eco_gate spare_36_nor2_2_0 A u_core.packet_error B status_clear_value_n Y status_clear_no_error

# Next flag on a write to 0x04: a packet error, or the flag held by bit 0 low
eco_gate spare_36_nor2_2_1 A _20242_ B status_clear_no_error Y status_clear_next

# Take that flag on a write to 0x04, and release 2.1's next flag otherwise
eco_gate spare_36_mux2_1_0 A0 status_clear_next A1 _01611_ S status_clear_write_n X status_error_next

# Feed the flag from the multiplexer
eco_gate {u_core.u_config_regs.status_error$_DFFE_PN0P_} D status_error_next
