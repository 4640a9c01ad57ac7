# the ECO repairs to the sign-off figures themselves, so it keeps a little setup slack in hand
set design(eco_setup_margin) 5

# hold is mended only where it misses, so that the ECO touches few nets
set design(eco_hold_margin) 0
