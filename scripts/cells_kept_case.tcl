# Coosa-BRC cells-kept stop on a moved cell

source flow/common.tcl
source flow/cells_kept.tcl

# Record a stage's cells, move one by one site, and stop as the stage would
read_stage $::env(CASE_STAGE)
set places [cell_places]
set inst [[ord::get_db_block] findInst $::env(CASE_CELL)]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 54}] $y
check_cells_kept $places cells_kept_case
