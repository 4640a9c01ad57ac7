# revision 4: a second metal-only change, on revision 3's routed block, onto the spares that revision 3 left free
source [file join [file dirname [info script]] eco_rev3.tcl]
set design(eco_prefix) eco_rev4_

# The drop strobes and counter bits that the change taps sit on the bank pipe's and the registers' paths, whose worst
# setup slack at SS is 47 ps, and revision 3's taps cost such paths up to 62.9 ps, so a tap on a net with less than
# 65 ps must be read through a spare buffer. The doorbell drop register's QN net also leads the carry into
# DOORBELLS_DROPPED's 30-stage ripple, with 101.5 ps at the start; with its new loads hung on it directly the carry
# kept 12.0 ps at global route, so the bar is raised to take that tap through a buffer too.
set design(eco_tap_slack) 110

# The counters' carry into bit 2 rides on the paths of bits 2 to 31, which have 128 to 164 ps of setup slack at SS.
# Their gates are drawn to those taps and to the rewired pins ten times as hard as to the rest, so that they take
# spares beside the counters rather than halfway to the units.
set design(eco_critical_slack) 200
set design(eco_critical_weight) 10

# Revision 3 took the spares of the clusters around the registers, so a gate here may reach a diagonal neighbour
# cluster, 22 um away in x and in y, with a few microns of row offset.
set design(eco_spare_reach) 48

# The AND of bit 0 and the drop register is the carry's own input, so its tap stays direct: a buffer there would stand
# in the carry path.
set design(eco_direct_taps) {doorbells_low_carry events_low_carry}

# The register block's reset is an INVx1 with 17 loads, and the change's paired OAI22 inputs on it took its slew to
# 0.37 ns at SS, over the 0.32 ns limit, so it is read through a buffer beside its driver whatever its slack.
set design(eco_buffered_taps) {count_run}
