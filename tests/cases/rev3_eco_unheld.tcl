set design(eco_hold_nets) 0
