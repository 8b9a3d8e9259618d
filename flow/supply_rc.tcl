# The platform gives M8 and M9 no resistance, which stops the grid analysis in the reports.
# The straps take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# LEGALIZER REACH
# After repair at global route the flow legalizes with the placer's default reach, which left one
# hold buffer at a crowded channel mouth unplaced (DPL-0036). A call without arguments gets the
# reach that the clock-tree stage uses.
if {[info commands detailed_placement_default] eq ""} {
    rename detailed_placement detailed_placement_default
    proc detailed_placement {args} {
        if {[llength $args] == 0} {
            set args {-max_displacement {2000 200}}
        }
        detailed_placement_default {*}$args
    }
}
