# rob_top_strip: the reduced outline, which gives the east strip to the issue queue

# The base outline less its east tenth (28.512 um). The notch runs to the new east edge.
set floorplan_outline {256.608 209.250}
set floorplan_strip_fraction 0.0
