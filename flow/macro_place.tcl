proc instances_of {master pattern count} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $count} {
        utl::error FLW 901 "expected $count instances of $master matching $pattern, found [llength $names]"
    }
    return [lmap name [lsort -dictionary $names] {[ord::get_db_block] findInst $name}]
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc width_of {inst} {
    return [um [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
    return [um [[$inst getMaster] getHeight]]
}

# Every macro is flush with the north core edge. R0 has its pins on the west edge, MY on the east.
# place_macro rounds the macro up until its pins are on tracks, so it is asked for one M4 pitch
# lower to stay inside the core.
proc place_north {inst x orientation} {
    set y [expr {[um [[[ord::get_db_block] getCoreArea] yMax]] - [height_of $inst] - 0.048}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# A macro's M4 stripes reach the grid only where M9 straps cross them, so both supplies must pass
# over it. Straps of the two nets alternate every half pitch from the core's west edge.
proc under_both_supplies {left width} {
    set step [expr {$::env(M9_STRAP_PITCH) / 2.0}]
    set first [expr {[um [[[ord::get_db_block] getCoreArea] xMin]] + $::env(M9_STRAP_OFFSET)}]
    set strap [expr {$first + ceil(($left + 0.1 - $first) / $step) * $step}]
    return [expr {$strap + $step + $::env(M9_STRAP_WIDTH) <= $left + $width - 0.1}]
}

proc first_fit {inst left} {
    while {![under_both_supplies $left [width_of $inst]]} {
        set left [expr {$left + 0.054}]
    }
    return $left
}

# MACROS BY ROLE
set postings [instances_of fakeram_256x64 u_front* 2]
set maxima [instances_of fakeram7_256x32 * 1]
set queue [instances_of fakeregfile_64x64 * 1]
set query [instances_of fakeram7_64x256 *query* 1]
set tiles {}
foreach inst [instances_of fakeram7_64x256 * 5] {
    if {$inst ni $query} { lappend tiles $inst }
}

set core [[ord::get_db_block] getCoreArea]

# WEST: POSTING BUFFERS AND BLOCK MAXIMA, PINS EAST
set x [um [$core xMin]]
foreach inst [concat $postings $maxima] {
    set x [first_fit $inst $x]
    place_north $inst $x MY
    set x [expr {$x + [width_of $inst] + $::env(WEST_CHANNEL)}]
}

# MIDDLE: CANDIDATE QUEUE, PINS WEST INTO THE BLOCK MAXIMA CHANNEL
place_north $queue [first_fit $queue $x] R0

# EAST: TILES AND QUERY MEMORY FROM THE EAST EDGE
lassign $tiles tile0 tile1 tile2 tile3
set channel $::env(TILE_CHANNEL)
set x [expr {[um [$core xMax]] - [width_of $tile3]}]
place_north $tile3 $x R0
set x [expr {$x - $channel - [width_of $tile2]}]
place_north $tile2 $x MY
set x [expr {$x - [width_of $query]}]
place_north $query $x R0
set x [expr {$x - $channel - [width_of $tile1]}]
place_north $tile1 $x R0
set x [expr {$x - $channel - [width_of $tile0]}]
place_north $tile0 $x MY

foreach inst [concat $query $tiles] {
    if {![under_both_supplies [um [[$inst getBBox] xMin]] [width_of $inst]]} {
        utl::error FLW 904 "[$inst getName] lies under only one supply's M9 strap"
    }
}

# CHANNELS
# Each pin edge faces a channel that global placement keeps free, for the pin escapes and their hold
# buffers. The blockage is soft, so legalization and repair can still use it.
proc channel {west east} {
    set block [ord::get_db_block]
    set bottom [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
    set blockage [odb::dbBlockage_create $block [[$west getBBox] xMax] $bottom [[$east getBBox] xMin] \
        [[$block getCoreArea] yMax]]
    $blockage setSoft
}

lassign $postings posting0 posting1
channel $posting0 $posting1
channel $posting1 $maxima
channel $maxima $queue
channel $tile0 $tile1
channel $tile1 $query
channel $tile2 $tile3
