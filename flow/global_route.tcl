# Before global route: the straps' resistance and the legalizer's reach (flow/supply_rc.tcl), and
# the hold margin of the repair that follows global route. Hold repaired to the clock-tree stage's
# margin at global route came out 21 to 25 ps lower once routed and extracted (Kudus-HRS runs,
# Second release run), so repair here aims past that gap; setup keeps the flow's margin.
source $::env(FLOW_DIR)/supply_rc.tcl
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
utl::info FLW 961 "hold margin at global route: $::env(HOLD_SLACK_MARGIN) ps"
