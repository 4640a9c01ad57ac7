# check: spares
# expect: spare flop spare_[0-9]*_[0-9]* is on no scan chain
# a spare flop taken off its scan chain, the chain closed around it
set block [ord::get_db_block]
set successor ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_\d+_\d+$} [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set successor $iterm
    }
  }
  if {$successor ne ""} break
}
set scan_in [$inst findITerm SI]
set chain [$scan_in getNet]
$scan_in disconnect
$successor disconnect
$successor connect $chain

# SI tied low like the cluster's other spare inputs
regexp {^spare_(\d+)_} [$inst getName] -> cluster
set tie [$block findNet spare_${cluster}_tie0]
$tie setDoNotTouch 0
$scan_in connect $tie
$tie setDoNotTouch 1
