# The ECO's new cells, legalized into free sites with every start cell locked, are annealed for wire length and
# timing among themselves; the die is not placed again.
improve_placement -skip_placing_again
