# check: rev4_eco
# Revision 4's change with every other net's wire left free for the route: the router moves neighbours to clear its
# own violations.
# expect: nets outside the change moved
set design(eco_hold_nets) 0
