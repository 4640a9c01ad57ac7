# check: clock_tree
# expect: FAIL skew over the limit
# one register clocked straight from the corner pin, ahead of the trunk and the tree
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "SDFHx1_ASAP7_75t_L"} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect [[$block findBTerm clk_core] getNet]
    break
  }
}
