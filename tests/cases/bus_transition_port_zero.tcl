# ----------------------------------------------------------------------------
# bus_transition_port_zero.tcl
# Bad case: one bus pin loses its edge
# ----------------------------------------------------------------------------

# Fault names: bus_ad[5]
set_input_transition 0.0 [get_ports {bus_ad[5]}]
