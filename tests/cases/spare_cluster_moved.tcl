# check: spares
# expect: farther than 20 um from a spare cluster
# one spare cluster moved onto its neighbour, leaving a hole in the grid
set block [ord::get_db_block]
set target [[$block findInst spare_1_0] getLocation]
foreach inst [$block getInsts] {
  if {[string match spare_0_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$target
    $inst setPlacementStatus FIRM
  }
}
