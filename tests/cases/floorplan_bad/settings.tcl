# Bad floorplan settings: channels wider than the plan allows, issue-queue pins on the wrong edge,
# strips beside the notch wider than the floorplan made them
source flow/rob_top/settings.tcl
set floorplan_bank_channel 14.0
set pins_table tests/cases/floorplan_bad/pins.csv
set floorplan_notch_parallel_strip 0.3
