set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list [$inst getName] {*}[$inst getLocation]]
    }
}
if {[llength $flops] < $chains} {
    utl::error FLW 910 "[llength $flops] scan flops cannot fill $chains chains"
}

# Chain c takes the c-th band of flops from the south. It runs east through the band's lower half
# and back west through its upper half, so that both of its ends lie near the scan pins on the west.
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chains}]
    set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
    set band [lrange $flops $first $last]
    set middle [expr {[llength $band] / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$middle - 1}]]]
    set back [lsort -integer -decreasing -index 1 [lrange $band $middle end]]
    lappend orders [lmap flop [concat $outward $back] {lindex $flop 0}]
}

# SCAN ENABLE TREE
# Left as one net of 20,000 pins, scan_en kept repair_design busy for over half an hour. Each band
# gets its own inverter from the port, and that drives one inverter for every 64 flops along the
# chain. Inverters, because timing-driven placement starts by removing every buffer.
proc inverter {name master input points} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_inverter]
    set x [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $output
}

set scan_enable [[$block findBTerm scan_en] getNet]
set chain 0
foreach order $orders {
    set points [lmap name $order {[$block findInst $name] getLocation}]
    set band [inverter scan_enable_$chain INVx8_ASAP7_75t_L $scan_enable $points]
    for {set first 0} {$first < [llength $order]} {incr first 64} {
        set group [lrange $order $first [expr {$first + 63}]]
        set leaf [inverter scan_enable_${chain}_[expr {$first / 64}] INVx4_ASAP7_75t_L $band \
            [lrange $points $first [expr {$first + 63}]]]
        foreach name $group {
            set pin [[$block findInst $name] findITerm SE]
            $pin disconnect
            $pin connect $leaf
        }
    }
    incr chain
}

# STITCHING
# Each SI takes the previous flop's QN, the first the chain's scan_in. The last QN replaces the
# constant that stood on scan_out, whose tie cell and buffers are then removed.
proc output_net {inst} {
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    }
    return [$output getNet]
}

proc remove_if_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $inst
        } elseif {[string match BUF* $master]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            remove_if_unread $input
        } else {
            utl::error FLW 911 "[$inst getName] ($master) drove a scan output"
        }
    }
    odb::dbNet_destroy $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set chain 0
foreach order $orders {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $order {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set constant [$port getNet]
    $port disconnect
    $port connect $previous
    remove_if_unread $constant

    puts $report "chain $chain: [llength $order] flops, scan_in\[$chain\] -> [join $order { -> }] -> scan_out\[$chain\]"
    incr chain
}
close $report
utl::info FLW 912 "[llength $flops] scan flops stitched into $chains chains"
