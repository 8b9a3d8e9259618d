#!/bin/sh
# Usage: scripts/model_vs_flat.sh [VIEWS_DIR [MODEL_SLOW MODEL_FAST]]
cd "$(dirname "$0")/.." || exit 2
views=$(realpath -m "${1:-build/views}")
work="$views-model-vs-flat"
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
    echo "FAIL model vs flat: the flow gives no design name or libraries"
    exit 1
fi
model_slow=$(realpath -m "${2:-$views/${DESIGN_NAME}_slow.lib}")
model_fast=$(realpath -m "${3:-$views/${DESIGN_NAME}_fast.lib}")
export DESIGN_NAME VIEWS_DIR="$views" MVF_WORK="$work"

session() {
    part=$1 corner=$2 libs=$3 model=$4
    env MVF_PART="$part" MVF_CORNER="$corner" MVF_LIB_FILES="$libs" MVF_MODEL="$model" \
        timeout 1800 sta -no_init -no_splash -threads 4 -exit scripts/model_vs_flat.tcl \
        > "$work/${part}_$corner.log" 2>&1
    echo $? > "$work/${part}_$corner.code"
}

session flat slow "$SLOW_LIB_FILES" "" &
session flat fast "$FAST_LIB_FILES" "" &
session model slow "$SLOW_LIB_FILES" "$model_slow"
session model fast "$FAST_LIB_FILES" "$model_fast"
wait

status=0
for run in flat_slow flat_fast model_slow model_fast; do
    log="$work/$run.log"
    grep -h "^model vs flat:" "$log"
    if [ "$(cat "$work/$run.code" 2>/dev/null)" != 0 ] || [ ! -s "$work/$run.txt" ] ||
       grep -E -q '^(Warning|Error)|\[(WARNING|ERROR)' "$log"; then
        grep -E '^(Warning|Error)|\[(WARNING|ERROR)' "$log" | head -10
        echo "FAIL model vs flat: session $run ($log)"
        status=1
    fi
done
[ "$status" = 0 ] || exit 1

# BARS
# Optimism: 0.05 ps, half the last digit of the report, is rounding. The one exception is setup
# from clk to an output. The writer gives one clock-to-output arc for early and late, and the
# models keep hold exact there (flow/views_margin.tcl), so setup at an output may be optimistic up
# to the margin that Kudus-HRS integration, Hand-off views, tells the top to keep: 26 ps at SS and
# 14 ps at FF.
# Pessimism: a top can absorb it where the model still meets the port budgets that the block
# meets flat. The bar is therefore the corner's smallest flat slack of that check over all ports.
tolerance=0.05
for corner in slow fast; do
    output_setup=$([ "$corner" = slow ] && echo 26 || echo 14)
    # Each line: port, direction, setup slack rise and fall, hold slack rise and fall.
    awk -v corner="$corner" -v tolerance="$tolerance" -v output_setup="$output_setup" '
        FNR == NR {
            flat[$1] = $3 " " $4 " " $5 " " $6
            for (k = 3; k <= 6; k++) {
                check = k < 5 ? "setup" : "hold"
                if ($k != "none" && (!(check in least) || $k < least[check])) least[check] = $k
            }
            next
        }
        {
            if (!($1 in flat)) { printf "model vs flat: %s %s is in the model only\n", corner, $1; bad++; next }
            split(flat[$1], f, " "); seen[$1] = 1
            for (k = 1; k <= 4; k++) {
                check = k < 3 ? "setup" : "hold"; edge = k % 2 ? "rise" : "fall"; m = $(k + 2)
                if ((m == "none") != (f[k] == "none")) {
                    printf "model vs flat: %s %s %s %s is timed in one view only (model %s, flat %s)\n", corner, $1, check, edge, m, f[k]
                    bad++; continue
                }
                if (m == "none") continue
                d = m - f[k]; n[check]++
                if (!(check in hi) || d > hi[check]) { hi[check] = d; hiport[check] = $1 " " edge }
                if (!(check in lo) || d < lo[check]) { lo[check] = d; loport[check] = $1 " " edge }
                allowed = (check == "setup" && $2 == "output") ? output_setup : tolerance
                if (d > allowed) {
                    printf "model vs flat: %s %s %s %s optimistic by %.2f ps\n", corner, $1, check, edge, d
                    over++
                }
                if (-d > least[check]) {
                    printf "model vs flat: %s %s %s %s pessimistic by %.1f ps\n", corner, $1, check, edge, -d
                    over++
                }
            }
        }
        END {
            for (p in flat) if (!(p in seen)) { printf "model vs flat: %s %s is in the netlist only\n", corner, p; bad++ }
            printf "model vs flat: %s optimism bar %.2f ps (output setup %.1f ps), pessimism bar %.1f ps setup, %.1f ps hold\n", corner, tolerance, output_setup, least["setup"], least["hold"]
            for (k = 1; k <= 2; k++) {
                check = k == 1 ? "setup" : "hold"
                printf "model vs flat: %s %s on %d port edges, model minus flat %+.2f ps (%s) to %+.2f ps (%s)\n", corner, check, n[check], lo[check], loport[check], hi[check], hiport[check]
            }
            if (n["setup"] == 0 || n["hold"] == 0) { print "model vs flat: no port compared"; bad++ }
            if (over) printf "model vs flat: %s %d port checks beyond the bars\n", corner, over
            exit (bad || over) ? 1 : 0
        }' "$work/flat_$corner.txt" "$work/model_$corner.txt" || status=1
done

if [ "$status" = 0 ]; then
    echo "MODEL VS FLAT PASS"
else
    echo "MODEL VS FLAT FAIL"
fi
exit $status
