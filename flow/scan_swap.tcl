set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQN TO SDFH
# The scan flop has two more pins than its plain twin, so swapMaster refuses it. Each flop is
# rebuilt under its own name, with its clock, data and output nets and the scan enable.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set nets [dict create SE $scan_enable]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}
utl::info FLW 902 "$swapped flops swapped for scan flops"

# LEFTOVERS
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        utl::error FLW 903 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
