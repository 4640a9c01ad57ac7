# one descriptor pin drawn on the west edge of the abstract, where the layout has it on the south edge
# expect: pin descriptor_data\[7\] is on the west edge in the abstract
/PIN descriptor_data\[7\]$/,/END descriptor_data\[7\]$/ s/RECT .*/RECT  0 30 0.084 30.024 ;/
