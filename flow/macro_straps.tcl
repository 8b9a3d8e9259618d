# SECOND SUPPLY STRAPS OVER THE MACROS
# Each macro's M4 stripes stack up to the M9 straps of their net that cross them. A macro that one
# strap of a net crosses draws that net's current along the 0.096 um stripes from that strap alone:
# the register file, 8.36 um wide, had its one VDD strap 0.3 um from its right edge and dropped 4%
# there (Kudus-HRS runs, Second release run). Such a macro gets a copy of the strap and of its
# stacks, as far from the first strap as it can go inside the macro without coming within a micron
# of a strap of the other net: at the macro's far edge where that is free, else the nearest free
# place inward from it. The first place tried for the maxima buffer, at its far edge, crowded the
# other net, and that macro kept one strap (Kudus-HRS runs, ECO runs).
#
# Sourced as the flow's POST_PDN_TCL, so that the grid is built with these straps, and by
# flow/eco.tcl, where it finds nothing left to add unless the grid changed.

proc macro_strap_boxes {net} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps $box
            }
        }
    }
    return $straps
}

# Copies the strap model and the stacks under it inside bbox, moved by dx, as a new special wire
# and a new M9 pin of net, each shape with its original's type (the stacks' pads are DRCFILL).
# Returns the number of vias copied.
proc macro_strap_copy {net model bbox dx} {
    set swire [odb::dbSWire_create $net ROUTED]
    set stacks 0
    foreach wire [$net getSWires] {
        if {$wire eq $swire} {
            continue
        }
        foreach box [$wire getWires] {
            if {[$box xMin] < [$model xMin] || [$box xMax] > [$model xMax]} {
                continue
            }
            if {[$box isVia]} {
                if {[$box yMin] < [$bbox yMin] || [$box yMax] > [$bbox yMax]} {
                    continue
                }
                set cx [expr {([$box xMin] + [$box xMax]) / 2 + $dx}]
                set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                if {[$box getBlockVia] ne "NULL"} {
                    odb::dbSBox_create $swire [$box getBlockVia] $cx $cy [$box getWireShapeType]
                } else {
                    odb::dbSBox_create $swire [$box getTechVia] $cx $cy [$box getWireShapeType]
                }
                incr stacks
            } elseif {[[$box getTechLayer] getName] ne "M9" && [$box yMin] >= [$bbox yMin] && [$box yMax] <= [$bbox yMax]} {
                odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
                    [expr {[$box xMax] + $dx}] [$box yMax] [$box getWireShapeType]
            } elseif {[[$box getTechLayer] getName] eq "M9" && $box eq $model} {
                odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] \
                    [expr {[$box xMax] + $dx}] [$box yMax] STRIPE
            }
        }
    }
    # The new strap is a pin of the net on M9, as every other strap is.
    set bterm [lindex [$net getBTerms] 0]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$model getTechLayer] [expr {[$model xMin] + $dx}] [$model yMin] \
        [expr {[$model xMax] + $dx}] [$model yMax]
    $bpin setPlacementStatus FIRM
    return $stacks
}

# Adds the second straps and returns how many were added. A macro that no strap of a net crosses
# is an error: the floorplan places every macro under both supplies.
proc add_macro_straps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set margin [expr {round(0.1 * $dbu)}]
    set step [expr {round(0.054 * $dbu)}]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        foreach name {VDD VSS} {
            set net [$block findNet $name]
            set others [macro_strap_boxes [$block findNet [expr {$name eq "VDD" ? "VSS" : "VDD"}]]]
            set crossing {}
            foreach box [macro_strap_boxes $net] {
                if {[$box xMin] >= [$bbox xMin] && [$box xMax] <= [$bbox xMax]} {
                    lappend crossing $box
                }
            }
            if {[llength $crossing] == 0} {
                utl::error FLW 942 "[$inst getName]: no M9 strap of $name crosses it"
            }
            # The farthest point from the straps' centres is one of the macro's two edges.
            set centres [lsort -integer [lmap box $crossing {expr {([$box xMin] + [$box xMax]) / 2}}]]
            set left_gap [expr {[lindex $centres 0] - [$bbox xMin]}]
            set right_gap [expr {[$bbox xMax] - [lindex $centres end]}]
            set gap [expr {max($left_gap, $right_gap)}]
            utl::info FLW 939 [format "%s: %s straps reach its edges within %.2f um" \
                [$inst getName] $name [expr {$gap / double($dbu)}]]
            if {[llength $crossing] > 1} {
                continue
            }
            set model [lindex $crossing 0]
            set width [expr {[$model xMax] - [$model xMin]}]
            set to_left [expr {$left_gap >= $right_gap}]
            # From the far edge towards the first strap, never closer to it than half the gap.
            set x [expr {$to_left ? [$bbox xMin] + $margin : [$bbox xMax] - $margin - $width}]
            set placed 0
            while {abs($x - [$model xMin]) >= $gap / 2} {
                set crowded 0
                foreach box $others {
                    if {[$box xMax] + $dbu > $x && [$box xMin] - $dbu < $x + $width} {
                        set crowded 1
                        break
                    }
                }
                if {!$crowded} {
                    set placed 1
                    break
                }
                set x [expr {$to_left ? $x + $step : $x - $step}]
            }
            if {!$placed} {
                utl::warn FLW 943 [format "%s: no place for a second %s strap at least half its gap from the first" \
                    [$inst getName] $name]
                continue
            }
            set stacks [macro_strap_copy $net $model $bbox [expr {$x - [$model xMin]}]]
            if {$stacks == 0} {
                utl::error FLW 960 "[$inst getName]: second $name strap at [expr {$x / double($dbu)}] um has no stack"
            }
            set far [expr {$to_left ? [lindex $centres 0] - ($x + $width / 2) : ($x + $width / 2) - [lindex $centres end]}]
            utl::info FLW 944 [format "%s: %s strap added at x %.3f um with %d vias, %.2f um from the first (farthest point was %.2f um from a strap)" \
                [$inst getName] $name [expr {$x / double($dbu)}] $stacks [expr {abs($far) / double($dbu)}] \
                [expr {$gap / double($dbu)}]]
            incr added
        }
    }
    utl::info FLW 945 "$added macro straps added"
    return $added
}

if {![info exists ::macro_straps_procs_only]} {
    add_macro_straps
}
