# check: rev3_eco
set design(eco_hold_nets) 0
