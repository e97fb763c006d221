# ----------------------------------------------------------------------------
# bus_transition_hold_edge.tcl
# Bad case: typical fall edge for hold on one pin
# ----------------------------------------------------------------------------

# Fault names: bus_rty_n fall min 1.644
set_input_transition -fall -min 1.644 [get_ports bus_rty_n]
