# Moves the last retire pin east into the strip along the notch's south edge, and writes the
# database to MOVED_DB: a bad input for the strip check.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bterm [$block findBTerm {ret_payload[511]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
set x [expr {[[$block getDieArea] xMax] / double($dbu) - 10.0}]
place_pin -pin_name {ret_payload[511]} -layer [[$box getTechLayer] getName] \
  -location [list $x $y] -pin_size [list $width $height]
write_db $::env(MOVED_DB)
