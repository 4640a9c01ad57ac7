# the ground straps of M9 left out of the abstract's VSS pin
# expect: supply pin VSS has no shape on M9
/PIN VSS$/,/END VSS$/ s/LAYER M9 ;/LAYER M7 ;/
