# ECO ON THE ROUTED BLOCK
# The routed block (base variant, 6_final) is timed here with its extracted parasitics, the same
# extraction that sign-off reads, at both corners. The script mends what the flow left:
#   1. supply straps and clock edits that the base flow's own stages should have made already
#      (flow/macro_straps.tcl, flow/clock_edits.tcl), judged on the routed clock;
#   2. rounds of data slew, hold and setup repair: round 0 in the same pass as the straps and
#      clock edits, judged on the base route's extraction and estimates for the new nets, and
#      each later round on a fresh extraction of the block as the round before left it.
# Only new and changed cells move in legalisation, the block is routed again in full on its kept
# global-route guides (see place_and_route), and the result is the eco variant's 6_1_fill, from
# which the flow writes 6_final and the GDS. Whatever the ECO set out to fix and still finds on
# the last extraction is written to 6_0_eco_misses.txt, and the make target fails on it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_in.odb 6_0_eco_in.sdc

# The platform's list is given on make's command line, and load_design does not apply it.
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Thresholds, in the libraries' units (ps) and microns.
set clock_slew_limit [setting ECO_CLOCK_SLEW 70]
set group_span       [setting ECO_CLOCK_GROUP_UM 20]
set skew_target      [setting ECO_SKEW_TARGET 77]
set skew_setup_room  [setting ECO_SKEW_SETUP_ROOM 30]
set hold_margin      [setting ECO_HOLD_MARGIN 10]
set setup_margin     [setting ECO_SETUP_MARGIN 10]
set repair_rounds    [setting ECO_REPAIR_ROUNDS 2]
# A data net is split when a load's slew comes within this many ps of Liberty's limit, not only
# over it: in the whole run of 7890d78 the last round's route moved a net of 110 loads from under
# the 320 ps limit to 2.85 ps over it, and the stage failed on that alone.
set slew_room        [setting ECO_SLEW_ROOM 12]

# PARASITICS AND CONSTRAINTS
# The extraction serves both corners. The constraints are read again on the built tree, as in the
# clock-tree stage, so that port budgets count from the registers' mean arrival.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_in.spef
}
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    return [sta::redirect_string_end]
}

# Worst setup, worst hold and the count of max-slew violations, over both corners
proc state {label} {
    set worst_setup 1e9
    set worst_hold 1e9
    foreach corner $::env(CORNERS) {
        set setup [worst_slack -max -corner $corner]
        set hold [worst_slack -min -corner $corner]
        set worst_setup [expr {min($worst_setup, $setup)}]
        set worst_hold [expr {min($worst_hold, $hold)}]
        utl::info FLW 940 [format "ECO %s, %s: worst setup %.1f ps, worst hold %.1f ps" $label $corner $setup $hold]
    }
    set text [slew_violators]
    set over [regexp -all -line {VIOLATED} $text]
    utl::info FLW 941 "ECO $label: $over max-slew violations"
    if {$over > 0 && $over <= 20} {
        puts $text
    }
    return [list $worst_setup $worst_hold $over]
}
state "on entry"

proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $cells
}

proc changed {before} {
    set insts [[ord::get_db_block] getInsts]
    if {[llength $insts] != [dict size $before]} {
        return 1
    }
    foreach inst $insts {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            return 1
        }
    }
    return 0
}

# DETAILED ROUTING IN ATTEMPTS
# The router checks pin access on the routed block against the wires already there, and can stop
# in its first pass with DRT-1231 (a pin without access point) on a net whose wire is still in
# place: in the closure run's ECO, the SE pin of an unmoved scan flop on an untouched scan-enable
# net. Each such net loses its wire too, and the router runs again, up to ECO_ROUTE_ATTEMPTS times.
proc route_in_attempts {round} {
    set block [ord::get_db_block]
    set attempts [setting ECO_ROUTE_ATTEMPTS 3]
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        set log $::env(REPORTS_DIR)/6_0_eco_route_${round}_$attempt.log
        utl::teeFileBegin $log
        set failed [catch {
            detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt \
                -droute_end_iter [setting ECO_ROUTE_END_ITERATION 10] -verbose 1
        } message]
        utl::teeFileEnd
        if {!$failed} {
            return
        }
        set stream [open $log]
        set text [read $stream]
        close $stream
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
        set freed 0
        foreach {whole pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                utl::error FLW 973 "ECO round $round: the router named pin $pin, which is not in the block"
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr freed
                utl::info FLW 974 "ECO round $round, attempt $attempt: $pin has no access point; net [$net getName] loses its wire"
                continue
            }
            # The pin's own net had no wire left: the wires of the cells within a micron of it go
            # too.
            set box [$inst getBBox]
            set margin [expr {[$block getDbUnitsPerMicron]}]
            foreach other [$block getInsts] {
                set near [$other getBBox]
                if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin ||
                    [$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} {
                    continue
                }
                foreach near_iterm [$other getITerms] {
                    set near_net [$near_iterm getNet]
                    if {$near_net ne "NULL" && [$near_net getSigType] ni {POWER GROUND} &&
                        [$near_net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$near_net getWire]
                        incr freed
                        utl::info FLW 974 "ECO round $round, attempt $attempt: $pin has no access point; net [$near_net getName] beside it loses its wire"
                    }
                }
            }
        }
        if {$freed == 0} {
            utl::error FLW 975 "ECO round $round, attempt $attempt: detailed route failed: $message"
        }
    }
    utl::error FLW 976 "ECO round $round: detailed route failed in $attempts attempts"
}

# LEGALISATION AND ROUTING
# Cells that neither are new nor changed master stay where they are. The nets of every new,
# changed or moved cell get new global routes; then every signal net is routed again in detail.
proc place_and_route {before round} {
    set block [ord::get_db_block]
    set moving 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
        } else {
            incr moving
        }
    }
    utl::info FLW 952 "round $round: $moving new or changed cells to legalise"
    detailed_placement -max_displacement {2000 200}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement -verbose

    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    utl::info FLW 953 "round $round: [dict size $touched] nets to route again"
    global_route -end_incremental -verbose

    # Pin access on a routed block is checked against every wire already there: on the closure
    # run's block it took 2 h 56 min of CPU (55 min at 4 threads), against 51 min of CPU before
    # routing. The router gets eight threads, as in the base flow.
    # Full reroute on the kept guides. Routed incrementally, the closure run's ECO stopped three
    # times with DRT-1231 on a scan pin of an unmoved flop (SE of two u_query_slots flops, then SI
    # of a u_top_k flop) whose net the router had ripped up in a later pass: pin access on the
    # routed block finds no access point for some pins that the base route had reached, and each
    # attempt found one more. With every signal wire taken off, pin access runs as in the base
    # flow, where it found an access point for every pin. ECO_ROUTE_MODE=incremental routes only
    # the nets that the round touched.
    if {[setting ECO_ROUTE_MODE full] eq "full"} {
        set cleared 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        utl::info FLW 977 "round $round: every signal wire taken off ($cleared nets) for a full detailed route on the guides"
    }

    # The router takes 14 of the machine's 15 cores, since nothing else runs beside the ECO: on the
    # f86793e block, round 0 routed at 14 threads gave the same extraction as at 8, in 49 min
    # against 76 on the same machine (Kudus-HRS runs, Walker refill, ECO router threads).
    set_thread_count [setting ECO_ROUTE_THREADS 14]
    route_in_attempts $round
    if {![design_is_routed]} {
        utl::error FLW 965 "ECO round $round: the design has unrouted nets"
    }
    # A saved database per round, so that a later step can be run again from it
    write_db $::env(RESULTS_DIR)/6_0_eco_round_$round.odb
}

# Extraction of the block as it now stands, read at both corners. The round's saved database is
# extracted in a session of its own (flow/extract_spef.tcl): extraction in this one would order
# its wires and drop the router's patches from the block that is written at the end.
proc extract {round} {
    set ::env(EXTRACT_ODB) $::env(RESULTS_DIR)/6_0_eco_round_$round.odb
    set ::env(EXTRACT_SPEF) $::env(RESULTS_DIR)/6_0_eco_round_$round.spef
    exec >@stdout 2>@stderr $::env(OPENROAD_EXE) -exit -no_init -no_splash \
        $::env(FLOW_DIR)/extract_spef.tcl
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(EXTRACT_SPEF)
    }
}

remove_fillers
set before [snapshot]

# 1. SUPPLY STRAPS AND CLOCK EDITS
# The base flow makes both. Here they act only where the routed block still shows a need: a macro
# under one strap of a net, a leaf net of flops or a macro clock pin clocked too early for the skew
# target (which spans every sink, macros included), or a leaf net whose register pins see an edge
# over the clock slew limit.
set ::macro_straps_procs_only 1
source $::env(FLOW_DIR)/macro_straps.tcl
set added_straps [add_macro_straps]

source $::env(FASTROUTE_TCL)
source $::env(FLOW_DIR)/supply_rc.tcl
global_route -start_incremental

source $::env(FLOW_DIR)/clock_edits.tcl
clock_delay_early_leaves $skew_target $skew_setup_room BUFx2_ASAP7_75t_L eco
clock_split_slow_nets $clock_slew_limit 1e9 $group_span 30 25 BUFx12_ASAP7_75t_L eco
clock_keep_buffers
state "after the clock edits"

# 2. DATA SLEW, HOLD AND SETUP
# Slew. repair_design judges a net that it changes without its wire: in the first ECO run it put a
# BUFx5 in place of an INVx11 that drives 26 pins over 80 um, and the slew there rose from 0.327
# to 0.365 ns after routing. It also judges one corner. So every net with a pin over Liberty's
# limit at either corner is split by location: its loads are grouped by squares of group_span,
# each group behind a BUFx4 at its centre.
proc slew_worst_pins {count} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_count $count -no_line_splits
    return [sta::redirect_string_end]
}

proc split_slow_data_nets {span_um round} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set slow_nets [dict create]
    set near 0
    foreach line [split [slew_worst_pins 5000] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+(\S+)\s+\((VIOLATED|MET)\)} $line -> name slack]} {
            if {$slack >= $::slew_room} {
                continue
            }
            incr near
            set pin [get_pins -quiet $name]
            if {$pin ne "" && [get_property $pin direction] eq "input"} {
                set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
                set over [expr {$slack < 0 || ([dict exists $slow_nets [$net getName]] &&
                                               [lindex [dict get $slow_nets [$net getName]] 1])}]
                dict set slow_nets [$net getName] [list $net $over]
            }
        }
    }
    set split 0
    dict for {name entry} $slow_nets {
        lassign $entry net over
        set driver [clock_driver $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            utl::warn FLW 956 "$name: slew near or over the limit, and its driver is no buffer or inverter; left as it is"
            continue
        }
        set groups [dict create]
        set span [expr {round($span_um * $dbu)}]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            dict lappend groups "[expr {$x / $span}] [expr {$y / $span}]" [list $iterm $x $y]
        }
        # A net that is only near the limit is split where its loads fall into several squares;
        # one buffer in front of them all would add a stage and lose drive.
        if {!$over && [dict size $groups] < 2} {
            utl::info FLW 978 "$name: near the slew limit, loads in one square; left as it is"
            continue
        }
        set index 0
        dict for {key group} $groups {
            set x [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]) / $dbu}]
            set y [expr {[::tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]) / $dbu}]
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap sink $group {clock_sta_pin [lindex $sink 0]}] \
                -location [list $x $y] -buffer_name "eco${round}_${name}_$index" -net_name "eco${round}_${name}_$index"
            incr index
        }
        utl::info FLW 957 "$name: loads [expr {$over ? {over} : {near}}] the slew limit, split into $index groups"
        incr split
    }
    utl::info FLW 958 "round $round: $near pins within $::slew_room ps of the slew limit or over it, $split data nets split"
}

# Hold. repair_timing can leave endpoints in a round (RSZ-0064); at the clock-tree stage of
# 840bcdd it left the network input registers 27 ps short after 11,036 buffers, two of them on
# each such path. Each endpoint still under the margin then gets a chain of BUFx2 before its pin,
# one for every 8 ps missing, where its setup slack allows 25 ps a buffer.
proc mend_hold {margin round} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mended 0
    set left 0
    # Paths are freed once the netlist changes, so the endpoints are listed first.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
            -slack_max $margin -sort_by_slack] {
        lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
    foreach endpoint $endpoints {
        lassign $endpoint name slack
        set pin [get_pins $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} {
            incr left
            continue
        }
        set count [expr {int(ceil(($margin - $slack) / 8.0))}]
        set room [get_property $pin slack_max]
        if {$room < $count * 25 + $margin} {
            utl::warn FLW 969 [format "%s: hold %.1f ps, setup %.1f ps leaves no room for %d buffers" \
                [get_full_name $pin] $slack $room $count]
            incr left
            continue
        }
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            set name "eco${round}_hold_${mended}_$index"
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $name -net_name ${name}_net
        }
        incr mended
    }
    utl::info FLW 970 "round $round: $mended hold endpoints mended with delay chains, $left left"
}

proc repair_data {round} {
    split_slow_data_nets $::group_span $round
    repair_timing -hold -hold_margin $::hold_margin -setup_margin 0 -verbose
    if {[catch {mend_hold $::hold_margin $round} message]} {
        utl::warn FLW 971 "round $round: delay chains not inserted: $message"
    }
    lassign [state "round $round, after hold repair"] worst_setup worst_hold over
    if {$worst_setup < $::setup_margin} {
        repair_timing -setup -setup_margin $::setup_margin -skip_gate_cloning -verbose
        state "round $round, after setup repair"
    }
}

# Round 0 repairs data slew, hold and setup in the same pass as the straps and clock edits, so
# that each full detailed route (about an hour) serves both: in the whole run of 7890d78 the
# clock edits had a route of their own, and the ECO took three. The round's hold and setup on
# the new clock buffers' nets are estimates; each later round repairs on the extraction that the
# round before left, and the block is routed and extracted again after it.
set round 0
repair_data $round
if {[info exists ::env(ECO_DRY_RUN)]} {
    utl::info FLW 951 "dry run: round 0's repairs made, nothing placed, routed or written"
    exit
}
if {$added_straps > 0 || [changed $before]} {
    place_and_route $before $round
    extract $round
    set before [snapshot]
    lassign [state "after round $round, extracted"] worst_setup worst_hold over
} else {
    global_route -end_incremental
    lassign [state "unchanged"] worst_setup worst_hold over
}

while {$round < $repair_rounds && ($worst_setup < 0 || $worst_hold < 0 || $over > 0)} {
    incr round
    global_route -start_incremental
    repair_data $round
    if {![changed $before]} {
        global_route -end_incremental
        utl::warn FLW 966 "round $round changed nothing"
        break
    }
    place_and_route $before $round
    extract $round
    set before [snapshot]
    lassign [state "after round $round, extracted"] worst_setup worst_hold over
}

# VERDICT
set misses {}
if {$worst_setup < 0} {
    lappend misses [format "setup %.1f ps" $worst_setup]
}
if {$worst_hold < 0} {
    lappend misses [format "hold %.1f ps" $worst_hold]
}
if {$over > 0} {
    lappend misses "$over max-slew violations"
}
set file [open $::env(RESULTS_DIR)/6_0_eco_misses.txt w]
foreach miss $misses {
    puts $file $miss
}
close $file
if {[llength $misses]} {
    utl::warn FLW 967 "ECO left: [join $misses {, }]"
} else {
    utl::info FLW 968 "ECO left no setup, hold or slew violation"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
