# check: spares
# expect: spare cluster 4 spans 2 rows
# one cell of a cluster four rows above the others, on the same rails and still fixed
set block [ord::get_db_block]
set inst [$block findInst spare_4_9]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 4 * $row_height}]
$inst setPlacementStatus FIRM
