# revision 3: a metal-only change on the derivative's routed block, onto its spare cells
set design(eco_prefix) eco_rev3_

# spares
# A spare is taken within this many microns of the gate's place, and every changed net keeps each load within it of
# its driver, or gets spare buffers on the way. Two cluster pitches let a gate use the clusters next to its own.
set design(eco_spare_reach) 40
set design(eco_new_flop) SDFHx1_ASAP7_75t_L
set design(eco_buffers) {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}

# timing, in ps
# a tapped net with less setup slack than this at the start is read through a spare buffer
set design(eco_tap_slack) 30
# New paths are held to this margin at the fast corner on their global routes, which read hold a little apart from
# extraction; a spare buffer is counted at this much delay when the rounds size a repair.
set design(eco_hold_margin) 5
set design(eco_hold_buffer_ps) 8
set design(eco_repair_rounds) 4

# routing
# New wires keep to M2 to M5. A tap keeps its net's start wire and adds a branch, which the router may lay on any
# layer that the net already uses, and three of the change's tapped nets run on M6 and M7, so the change may touch
# M2 to M7, with V1 onto the cells' pins; M8, M9 and the supply grid stay as they are.
set design(eco_route_layers) M2-M5
set design(eco_layers) M2-M7
set design(eco_route_iterations) 20
# Every other net's wire is held for the route; a case turns this off to see the comparison catch moved neighbours.
set design(eco_hold_nets) 1
