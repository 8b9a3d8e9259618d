#!/bin/sh
# Targets that the sign-off command does not judge. A miss whose key stands in tb/pending is
# open, any other miss fails the run.
cd "$(dirname "$0")/.." || exit 2
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
openroad_check="timeout 1800 openroad -exit -no_init -no_splash -threads 4"
status=0

check() {
    name=$1
    shift
    if "$@"; then
        echo "own check $name: pass"
    elif grep -q "^$name " tb/pending 2>/dev/null; then
        echo "own check $name: open, listed in tb/pending"
    else
        echo "own check $name: FAIL"
        status=1
    fi
}

# The utilization check itself tells a listed miss (exit 3) from a figure above the listed one.
$openroad_check scripts/utilization.tcl
case $? in
    0) echo "own check utilization: pass" ;;
    3) echo "own check utilization: open, listed in tb/pending" ;;
    *) echo "own check utilization: FAIL"; status=1 ;;
esac
check clock_skew_slow env SKEW_CORNER=slow $openroad_check scripts/clock_skew.tcl
check clock_skew_fast env SKEW_CORNER=fast $openroad_check scripts/clock_skew.tcl
check gated_flops $openroad_check scripts/gated_flops.tcl
check slvt_share $openroad_check scripts/slvt_share.tcl
check scan_shift python3 scripts/scan_shift.py
check reset_x python3 scripts/reset_x.py
check reset_random python3 scripts/reset_random.py
check model_vs_flat scripts/model_vs_flat.sh build/views

exit $status
