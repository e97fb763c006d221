# ----------------------------------------------------------------------------
# bist.sdc
# Release 1.1 memory BIST mode, bounded bus pin edges
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. .. constraints bist.sdc]

# Bus pin edges
# Both edges take the slower edge for setup and the faster one for hold
# (interface specification section 8.2), so that each limit holds one value.
# With four different values, write_sdc leaves the pin edges out of the
# constraints that it writes back.
set_input_transition -max 2.508 $bidirectional_pins
set_input_transition -min 1.183 $bidirectional_pins
