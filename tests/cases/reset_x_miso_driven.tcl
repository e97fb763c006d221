# ----------------------------------------------------------------------------
# reset_x_miso_driven.tcl
# Bad case: spi_miso driven while chip select is high
# ----------------------------------------------------------------------------

set_pin u_pad_spi_miso c2p_en 1'b1

set expected_line {^reset_x: spi_miso .*FAIL$}
