# ----------------------------------------------------------------------------
# floorplan_spare_scan.tcl
# Bad case: a spare flop with its scan enable left open
# ----------------------------------------------------------------------------

set spare [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] spare_99_flop_0]
$spare setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$spare setPlacementStatus PLACED
