# the ECO repairs to the sign-off figures themselves, so it keeps a little setup slack in hand
set design(eco_setup_margin) 5
