# check: rev4_eco
# Revision 4's change on M2 and M3 alone: its taps join nets whose wires reach M4 and above, so shapes change outside
# the named layers.
# expect: shapes of changed nets changed outside M2-M3
set design(eco_route_layers) M2-M3
set design(eco_layers) M2-M3
