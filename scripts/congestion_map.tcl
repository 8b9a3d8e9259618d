foreach name {CONGESTION_ODB CONGESTION_MAP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set odb $::env(CONGESTION_ODB)
set map $::env(CONGESTION_MAP)
if {![file isfile $odb]} {
    error "$odb does not exist"
}
file delete -force $map

read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {x0 y0 x1 y1} {
    return [format "%.3f %.3f %.3f %.3f" [expr {double($x0) / $::dbu}] [expr {double($y0) / $::dbu}] \
        [expr {double($x1) / $::dbu}] [expr {double($y1) / $::dbu}]]
}

proc cell_index {edges coordinate} {
    set index [lsearch -sorted -integer -bisect $edges $coordinate]
    return [expr {min(max($index, 0), [llength $edges] - 2)}]
}

# GCELL GRID
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
    error "[file tail $odb] holds no GCell grid"
}
set columns [lsort -integer -unique [concat [$grid getGridX] [$die xMax]]]
set rows [lsort -integer -unique [concat [$grid getGridY] [$die yMax]]]
if {[llength $columns] < 2 || [llength $rows] < 2} {
    error "[file tail $odb] holds an empty GCell grid"
}

# TRACK CAPACITY
set layers {M2 M3 M4 M5 M6 M7}
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
        error "layer $name is missing from the technology"
    }
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL" || $tracks eq ""} {
        error "layer $name has no tracks"
    }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set coordinates [lsort -integer -unique [$tracks getGridY]]
        set edges $rows
    } else {
        set coordinates [lsort -integer -unique [$tracks getGridX]]
        set edges $columns
    }
    if {[llength $coordinates] == 0} {
        error "layer $name has no tracks in its preferred direction"
    }
    set capacity($name) {}
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set below [lsearch -sorted -integer -bisect $coordinates [expr {[lindex $edges $index] - 1}]]
        set within [lsearch -sorted -integer -bisect $coordinates [expr {[lindex $edges $index+1] - 1}]]
        lappend capacity($name) [expr {$within - $below}]
    }
}

# GUIDE DEMAND
# A net counts once in each GCell and layer, because the guides of one net overlap at their
# corners and pin cells and would otherwise count the same track two or three times.
set nets 0
set guides 0
set guide_cells 0
set net_cells 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr nets
    array unset seen
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {![info exists capacity($name)]} {
            continue
        }
        incr guides
        set box [$guide getBox]
        set first_column [cell_index $columns [$box xMin]]
        set last_column [cell_index $columns [expr {[$box xMax] - 1}]]
        set first_row [cell_index $rows [$box yMin]]
        set last_row [cell_index $rows [expr {[$box yMax] - 1}]]
        for {set row $first_row} {$row <= $last_row} {incr row} {
            for {set column $first_column} {$column <= $last_column} {incr column} {
                incr guide_cells
                set key $name,$column,$row
                if {![info exists seen($key)]} {
                    set seen($key) 1
                    incr demand($key)
                    incr net_cells
                }
            }
        }
    }
}
if {$guides == 0} {
    error "[file tail $odb] holds no route guides on $layers"
}
puts "$nets signal nets, $guides guides on $layers, $guide_cells guide cells, $net_cells net cells"

# MAP
set out [open $map w]
puts $out "die [microns [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [microns [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
    }
}
foreach name $layers {
    set horizontal [expr {[[$tech findLayer $name] getDirection] eq "HORIZONTAL"}]
    for {set row 0} {$row < [llength $rows] - 1} {incr row} {
        set y0 [lindex $rows $row]
        set y1 [lindex $rows $row+1]
        for {set column 0} {$column < [llength $columns] - 1} {incr column} {
            set load 0
            if {[info exists demand($name,$column,$row)]} {
                set load $demand($name,$column,$row)
            }
            set tracks [lindex $capacity($name) [expr {$horizontal ? $row : $column}]]
            puts $out "$name [microns [lindex $columns $column] $y0 [lindex $columns $column+1] $y1] $load $tracks"
        }
    }
}
close $out
