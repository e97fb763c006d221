# ----------------------------------------------------------------------------
# reset_x_request_low.tcl
# Bad case: bus_req_n asserted after reset
# ----------------------------------------------------------------------------

set_pin u_pad_bus_req_n c2p 1'b0

set expected_line {^reset_x: bus_req_n .*FAIL$}
