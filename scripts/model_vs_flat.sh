#!/bin/sh
# Timing models against flat timing: for each corner (SS, FF), the hand-off Liberty model of the
# block in a one-instance wrapper and the hand-off netlist with its extraction are timed in
# OpenSTA with the same hand-off SDC of mode func (scripts/model_vs_flat.tcl), and each port's
# worst setup and hold slack is compared. The differences are reported; the run fails when a
# session fails or warns, when a port is timed in one and not the other, or when a difference
# exceeds the bound.
# Usage: scripts/model_vs_flat.sh [VIEWS_DIR [MODEL_SLOW MODEL_FAST]]
# The bound is 10% of the corner's latest register clock arrival quoted in the SDC: the most that
# the sign-off's 5% early and late derates move a port check whose clock path is the insertion
# delay. A model of the wrong corner or a broken arc lies beyond it.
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

for corner in slow fast; do
    latest=$(sed -n "s/^#   [A-Z]* ($corner)  mean [0-9.]* ps, registers [0-9.]* to \([0-9.]*\) ps$/\1/p" \
        "$views/${DESIGN_NAME}_func.sdc")
    if [ -z "$latest" ]; then
        echo "FAIL model vs flat: ${DESIGN_NAME}_func.sdc quotes no register arrival for $corner"
        status=1
        continue
    fi
    # Each line: port, setup slack, hold slack. Positive differences are model slack above flat.
    awk -v corner="$corner" -v latest="$latest" '
        FNR == NR { flat[$1] = $2 " " $3; next }
        {
            if (!($1 in flat)) { printf "model vs flat: %s %s is in the model only\n", corner, $1; bad++; next }
            split(flat[$1], f, " "); seen[$1] = 1
            for (k = 1; k <= 2; k++) {
                check = k == 1 ? "setup" : "hold"; m = $(k + 1)
                if ((m == "none") != (f[k] == "none")) {
                    printf "model vs flat: %s %s %s is timed in one view only (model %s, flat %s)\n", corner, $1, check, m, f[k]
                    bad++; continue
                }
                if (m == "none") continue
                d = m - f[k]; n[check]++
                if (!(check in hi) || d > hi[check]) { hi[check] = d; hiport[check] = $1 }
                if (!(check in lo) || d < lo[check]) { lo[check] = d; loport[check] = $1 }
                if (d > latest / 10 || d < -latest / 10) over++
            }
        }
        END {
            for (p in flat) if (!(p in seen)) { printf "model vs flat: %s %s is in the netlist only\n", corner, p; bad++ }
            printf "model vs flat: %s bound %.1f ps (10%% of the latest arrival, %.1f ps)\n", corner, latest / 10, latest
            for (k = 1; k <= 2; k++) {
                check = k == 1 ? "setup" : "hold"
                printf "model vs flat: %s %s on %d ports, model minus flat %+.1f ps (%s) to %+.1f ps (%s)\n", corner, check, n[check], lo[check], loport[check], hi[check], hiport[check]
            }
            if (n["setup"] == 0 || n["hold"] == 0) { print "model vs flat: no port compared"; bad++ }
            if (over) printf "model vs flat: %s %d port checks beyond the bound\n", corner, over
            exit (bad || over) ? 1 : 0
        }' "$work/flat_$corner.txt" "$work/model_$corner.txt" || status=1
done

if [ "$status" = 0 ]; then
    echo "MODEL VS FLAT PASS"
else
    echo "MODEL VS FLAT FAIL"
fi
exit $status
