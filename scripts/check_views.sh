#!/bin/sh
# Each view of the hand-off folder (default build/views) is read back once in a session of its
# own. Any read warning or error, or a mismatch between views, fails the run. Logs go to the
# folder's sibling FOLDER-check.
cd "$(dirname "$0")/.." || exit 2
views=$(realpath -m "${1:-build/views}")
work="$views-check"
rm -rf "$work"
mkdir -p "$work" || exit 2

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
PYTHON_EXE="${PYTHON_EXE:-/opt/eda/bin/python3}"

flow_variable() {
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" "print-$1" |
        sed -n "s/^$1: //p"
}

DESIGN_NAME=$(flow_variable DESIGN_NAME)
SLOW_LIB_FILES=$(flow_variable SLOW_LIB_FILES)
die_width=$(flow_variable DIE_AREA | awk '{ print $3 - $1 }')
die_height=$(flow_variable DIE_AREA | awk '{ print $4 - $2 }')
if [ -z "$DESIGN_NAME" ] || [ -z "$SLOW_LIB_FILES" ] || [ -z "$die_width" ]; then
    echo "FAIL views settings: the flow gives no design name, libraries or die"
    exit 1
fi
export DESIGN_NAME SLOW_LIB_FILES VIEWS_DIR="$views" VIEWS_WORK="$work"
status=0

# FILES
for view in "$DESIGN_NAME.odb" "$DESIGN_NAME.gds" "$DESIGN_NAME.v" "$DESIGN_NAME.lef" \
            "${DESIGN_NAME}_slow.lib" "${DESIGN_NAME}_fast.lib" "${DESIGN_NAME}_slow.spef" \
            "${DESIGN_NAME}_fast.spef" "${DESIGN_NAME}_func.sdc" "${DESIGN_NAME}_scan_shift.sdc"; do
    if [ ! -s "$views/$view" ]; then
        echo "FAIL views files: $views/$view is missing or empty"
        status=1
    fi
done

# The kit has one RC set, so both corners take the same extraction.
if ! cmp -s "$views/${DESIGN_NAME}_slow.spef" "$views/${DESIGN_NAME}_fast.spef"; then
    echo "FAIL views spef: the SS and FF SPEF files differ, though the kit has one extraction"
    status=1
fi

# SESSIONS
session() {
    name=$1
    shift
    log="$work/$name.log"
    timeout 1800 "$@" > "$log" 2>&1
    code=$?
    grep -h "^views check:" "$log"
    if grep -E -q '^(Warning|Error)|\[(WARNING|ERROR)|^Traceback' "$log"; then
        grep -E '^(Warning|Error)|\[(WARNING|ERROR)|^Traceback' "$log" | head -20
        code=1
    fi
    if [ "$code" = 0 ]; then
        echo "PASS views $name"
    else
        echo "FAIL views $name ($log)"
        status=1
    fi
}

sta_session() {
    name=$1
    shift
    session "$name" env "$@" sta -no_init -no_splash -exit scripts/check_views.tcl
}

sta_session netlist VIEWS_PART=netlist
sta_session func_sdc VIEWS_PART=sdc VIEWS_MODE=func
sta_session scan_shift_sdc VIEWS_PART=sdc VIEWS_MODE=scan_shift
session lef env VIEWS_PART=lef openroad -exit -no_init -no_splash -threads 4 scripts/check_views.tcl
sta_session slow_lib VIEWS_PART=lib VIEWS_CORNER=slow
sta_session fast_lib VIEWS_PART=lib VIEWS_CORNER=fast
session gds "$PYTHON_EXE" scripts/check_views_gds.py "$views/$DESIGN_NAME.gds" "$DESIGN_NAME" "$die_width" "$die_height"

if [ "$status" = 0 ]; then
    echo "VIEWS PASS $views"
else
    echo "VIEWS FAIL $views"
fi
exit $status
