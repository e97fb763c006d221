# ----------------------------------------------------------------------------
# bus_transition_driver.tcl
# Bad case: driving cell on one parity pin
# ----------------------------------------------------------------------------

# Fault names: bus_par[2]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {bus_par[2]}]
