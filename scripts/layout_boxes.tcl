# Writes one line for each placed instance (unit, x0, y0, x1, y1 in um) for scripts/layout_picture.py.
read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match "*TAP*" [$master getName]] || [string match "*FILL*" [$master getName]] || [string match "*DECAP*" [$master getName]]} {
    continue
  } else {
    set parts [split [$inst getName] .]
    set unit [lindex $parts 1]
    if {[llength $parts] < 3} {
      set unit other
    }
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $unit \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" \
  [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
close $out
