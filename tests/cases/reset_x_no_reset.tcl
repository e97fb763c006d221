# ----------------------------------------------------------------------------
# reset_x_no_reset.tcl
# Bad case: the bus_req_n flop loses its reset
# ----------------------------------------------------------------------------

set flop [driving_flop [pin_net u_pad_bus_req_n c2p]]
set_pin $flop RESET_B 1'b1

set expected_line {^reset_x: bus_req_n .*FAIL$}
