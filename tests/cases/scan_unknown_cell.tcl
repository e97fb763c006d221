# ----------------------------------------------------------------------------
# scan_unknown_cell.tcl
# Bad case: a cell with no model in the netlist
# ----------------------------------------------------------------------------

set_cell [instance_of sg13g2_fill_1] sg13g2_fill_16
