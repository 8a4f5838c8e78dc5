# rob_top_strip: the reduced outline, which gives the east strip to the issue queue
set floorplan_strip_fraction 0.0
