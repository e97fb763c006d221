# ----------------------------------------------------------------------------
# scan_report_order.tcl
# Bad case: report lists two neighbours of chain 0 swapped
# ----------------------------------------------------------------------------

report_swap 0 10 11
