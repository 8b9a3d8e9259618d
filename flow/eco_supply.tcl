# SUPPLY PINS OF THE KEPT CLOCK BUFFERS
# The clock-tree stage makes every clock buffer dont_touch (flow/clock_edits.tcl,
# clock_keep_buffers), and global_connect skips a dont_touch cell (ODB-0383). The group buffers
# that the clock edits add after the flow's last supply connection therefore reach the ECO's
# block with VDD and VSS on no net. This stage clears dont_touch on each cell with an unconnected
# supply pin, connects the supplies, sets dont_touch again and rewrites the ECO's 6_final.odb. It
# moves no cell and changes no wire, so the GDS, the netlist and the extraction stand as the ECO
# wrote them. It fails if a supply pin is left on no net.
set odb $::env(ECO_SUPPLY_ODB)
read_db $odb
set block [ord::get_db_block]

proc open_supply_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

set open [open_supply_pins $block]
set cleared {}
foreach iterm $open {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch] && [lsearch -exact $cleared $inst] < 0} {
    $inst setDoNotTouch 0
    lappend cleared $inst
  }
}
global_connect
foreach inst $cleared {
  $inst setDoNotTouch 1
}
set left [open_supply_pins $block]
puts "eco_supply: [llength $open] supply pins on no net, [llength $cleared] dont_touch cells cleared for global_connect and kept again, [llength $left] left"
if {[llength $left] > 0} {
  foreach iterm [lrange $left 0 9] {
    puts "eco_supply: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on no net"
  }
  exit 1
}
# Written beside it and renamed, so that a session reading the old database keeps a whole file.
write_db $odb.supply
file rename -force $odb.supply $odb
