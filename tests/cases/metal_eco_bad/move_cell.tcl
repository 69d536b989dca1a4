# deliberate bad input: a spare inverter moved by one site and used, which
# changes the base layers. The spare gates are FIRM, which the database
# itself refuses to move, so the input lifts that first, and the stage's
# own guard must stop it.
set block [ord::get_db_block]
set inverter [$block findInst spare_0_inv_0]
$inverter setPlacementStatus PLACED
lassign [$inverter getLocation] x y
$inverter setLocation [expr {$x + 480}] $y
eco_connect spare_0_inv_0 Y eco_bad_output
