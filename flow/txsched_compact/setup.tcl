source [file join [file dirname [info script]] .. txsched setup.tcl]

# floorplan
# The derivative is laid out on its own outline, 85% of release 1.0's, and leaves the 50% starting utilization on
# purpose. The layout check holds the outline to it and to the die area goal instead of to the utilization.
set design(outline) {161.352 106.92}
set design(die_area_max) 17252.0
# The die's placed utilization is expected at 69%, against release 1.0's 58% under its bound of 70%.
set design(max_utilization) 0.74

# placement
# Global placement fills 66% of the rows, 71% with the window's padding, so the target density sits just above it.
set design(place_density) 0.72

# power grid
# At 24 rows the M6 straps would cross the edge of the hot RAMs' halo, which cuts a strap into pieces that no M7
# strap reaches. At 20 rows every M6 strap clears each macro halo by 0.17 um or more.
set design(m6_offset_rows) 20

# spare cells
# Two tie cells share a cluster's 35 inputs, to keep each tie net under the fan-out limit. The scan flop is the one
# that the scan swap uses, although the kit's list bars it from repairs.
set design(spare_pitch) 22
set design(spare_reach) 20
set design(spare_cluster) {TIELOx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx4_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
  SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
