#!/bin/sh
# The check at the end of flow/synth.tcl fails on a pass-through buffer that it cannot name after
# the net it drives. flow/synth.tcl runs here unchanged, with a stand-in for the flow's synthesis
# script that loads a two-buffer netlist: once with both buffers driving named nets (the check
# must pass), once with one driving a private net (it must fail).
cd "$(dirname "$0")/.." || exit 2
work=$(realpath -m "${1:-build/synth_passthru_faults}")
rm -rf "$work"
status=0

case_run() {
    name=$1
    expect=$2
    middle=$3
    dir="$work/$name"
    mkdir -p "$dir/scripts" "$dir/results" "$dir/reports"
    cat > "$dir/netlist.il" <<IL
attribute \\blackbox 1
module \\BUFx2_ASAP7_75t_L
  wire input 1 \\A
  wire output 2 \\Y
end
module \\t
  wire input 1 \\a
  wire output 2 \\y
  wire $middle
  cell \\BUFx2_ASAP7_75t_L \$auto\$insbuf.cc:1:execute\$1
    connect \\A \\a
    connect \\Y $middle
  end
  cell \\BUFx2_ASAP7_75t_L \$auto\$insbuf.cc:1:execute\$2
    connect \\A $middle
    connect \\Y \\y
  end
end
IL
    printf "yosys -import\nread_rtlil %s\n" "$dir/netlist.il" > "$dir/scripts/synth.tcl"
    SCRIPTS_DIR="$dir/scripts" RESULTS_DIR="$dir/results" REPORTS_DIR="$dir/reports" \
        yosys -q -c flow/synth.tcl > "$dir/yosys.log" 2>&1
    code=$?
    if [ "$expect" = pass ] && [ "$code" = 0 ] && grep -q '_passthru' "$dir/results/1_2_yosys.v"; then
        echo "PASS synth_passthru $name: both buffers named after their nets"
    elif [ "$expect" = fail ] && [ "$code" != 0 ] && grep -q 'Assertion failed: selection is not empty' "$dir/yosys.log"; then
        echo "PASS synth_passthru $name: the check failed, as it must ($(tail -1 "$dir/reports/synth_passthru.txt" | cut -d" " -f1) buffer left with its numbered name)"
    else
        echo "FAIL synth_passthru $name: yosys gave $code, expected the check to $expect ($dir/yosys.log)"
        status=1
    fi
}

case_run named pass '\mid'
case_run private fail '$auto$private$1'
exit $status
