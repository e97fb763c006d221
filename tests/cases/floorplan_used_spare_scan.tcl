# ----------------------------------------------------------------------------
# floorplan_used_spare_scan.tcl
# Bad case: a spare flop clocked by a fix but left out of scan
# ----------------------------------------------------------------------------

set spare [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] spare_98_flop_0]
$spare setLocation [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]
$spare setPlacementStatus PLACED
[$spare findITerm CLK] connect [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
