# ----------------------------------------------------------------------------
# reset_x_enable_no_reset.tcl
# Bad case: a bus_ad enable flop loses its reset
# ----------------------------------------------------------------------------

# Bit 31 is taken because the test-mode multiplexers sit only on bits 0 to 15.
set flop [driving_flop [pin_net u_pad_bus_ad_31 c2p_en]]
set_pin $flop RESET_B 1'b1

set expected_line {^reset_x: bus_ad\[31\] .*FAIL$}
