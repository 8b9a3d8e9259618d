#!/bin/sh
# Usage: flow/views_margin.sh RESULTS_DIR VIEWS_DIR
cd "$(dirname "$0")/.." || exit 2
results=$(realpath -m "$1")
views=$(realpath -m "$2")
work="$views-margin"
rm -rf "$work"
mkdir -p "$work" || exit 2

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
flow_variable() {
    make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/config.mk" "print-$1" |
        sed -n "s/^$1: //p"
}
DESIGN_NAME=$(flow_variable DESIGN_NAME)
SLOW_LIB_FILES=$(flow_variable SLOW_LIB_FILES)
FAST_LIB_FILES=$(flow_variable FAST_LIB_FILES)
if [ -z "$DESIGN_NAME" ] || [ -z "$SLOW_LIB_FILES" ] || [ -z "$FAST_LIB_FILES" ]; then
    echo "views margin: the flow gives no design name or libraries"
    exit 1
fi
export DESIGN_NAME VIEWS_DIR="$views" MVF_WORK="$work"

# WRITER'S MODELS AGAINST FLAT TIMING

session() {
    part=$1 corner=$2 libs=$3 model=$4
    env MVF_PART="$part" MVF_CORNER="$corner" MVF_LIB_FILES="$libs" MVF_MODEL="$model" \
        timeout 1800 sta -no_init -no_splash -threads 4 -exit scripts/model_vs_flat.tcl \
        > "$work/${part}_$corner.log" 2>&1
    echo $? > "$work/${part}_$corner.code"
}

session flat slow "$SLOW_LIB_FILES" "" &
session flat fast "$FAST_LIB_FILES" "" &
session model slow "$SLOW_LIB_FILES" "$results/${DESIGN_NAME}_slow_raw.lib"
session model fast "$FAST_LIB_FILES" "$results/${DESIGN_NAME}_fast_raw.lib"
wait

for run in flat_slow flat_fast model_slow model_fast; do
    log="$work/$run.log"
    if [ "$(cat "$work/$run.code" 2>/dev/null)" != 0 ] || [ ! -s "$work/$run.txt" ] ||
       grep -E -q '^(Warning|Error)|\[(WARNING|ERROR)' "$log"; then
        grep -E '^(Warning|Error)|\[(WARNING|ERROR)' "$log" | head -10
        echo "views margin: session $run failed ($log)"
        exit 1
    fi
done

# MODELS WITH THE DIFFERENCES TAKEN OUT
for corner in slow fast; do
    tclsh flow/views_margin.tcl "$corner" "$results/${DESIGN_NAME}_${corner}_raw.lib" \
        "$views/${DESIGN_NAME}_$corner.lib" "$work/flat_$corner.txt" "$work/model_$corner.txt" \
        "$views/${DESIGN_NAME}_func.sdc" || exit 1
done
