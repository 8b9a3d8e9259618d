source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CHECK_MODE)
set failures {}
set block [ord::get_db_block]

# Runs a command with its messages copied to a report, and returns those lines.
proc captured {name command} {
    set file $::env(REPORTS_DIR)/3_6_${name}.log
    utl::teeFileBegin $file
    set failed [catch {uplevel 1 $command} message]
    utl::teeFileEnd
    set stream [open $file]
    set lines [split [string trim [read $stream]] "\n"]
    close $stream
    if {$failed} {
        lappend lines "ERROR $message"
    }
    return [lsearch -all -inline -not -exact $lines ""]
}

# CONSTRAINTS AS SIGNED OFF
# Read as sign-off reads them, with scan_en held by the mode, so a name that matches nothing warns.
unset -nocomplain ::env(SCAN_ENABLE_FREE)
foreach line [captured sdc_$mode {read_sdc $::env(PROJECT_DIR)/constraints/kudus_hrs_$mode.sdc}] {
    if {[regexp -nocase {warning|error} $line]} {
        lappend failures "sdc: $line"
    }
}

# UNCONSTRAINED ENDPOINTS
# In shift mode every clock gate has SE held at 1, and OpenSTA then passes no clock edge through
# it, so its registers read as unclocked there. Only the functional mode is held to check_setup.
if {$mode eq "func"} {
    estimate_parasitics -placement
    foreach line [captured check_setup {check_setup -verbose}] {
        lappend failures "check_setup: $line"
    }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax]
            || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro [$inst getName] is off the manufacturing grid"
    }
    if {![$inst isFixed]} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax]
                && [$them yMin] < [$box yMax]} {
            lappend failures "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# VERDICT
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    utl::error FLW 920 "[llength $failures] placement checks failed in mode $mode"
}
utl::info FLW 921 "placement checks passed in mode $mode"
