# ----------------------------------------------------------------------------
# reset_x_unknown_cell.tcl
# Bad case: a cell with no simulation model
# ----------------------------------------------------------------------------

set_type u_pad_irq sg13g2_IOPadOut8mA

set expected_line {^reset_x: unknown module sg13g2_IOPadOut8mA$}
