#!/bin/sh
# Each fault breaks one view in a copy of the hand-off folder (default build/views), and
# scripts/check_views.sh must then fail on that copy with the named part.
cd "$(dirname "$0")/.." || exit 2
views=$(realpath -m "${1:-build/views}")
faults="$views-faults"
design=kudus_hrs
status=0

# The copies share the unbroken files with the folder, so each broken file is written anew.
fault() {
    name=$1
    part=$2
    view=$3
    shift 3
    copy="$faults/$name"
    rm -rf "$copy" "$copy-check"
    mkdir -p "$faults"
    cp -al "$views" "$copy" || exit 2
    "$@" < "$views/$view" > "$copy/$view.new" || exit 2
    mv "$copy/$view.new" "$copy/$view"
    scripts/check_views.sh "$copy" > "$faults/$name.out" 2>&1
    code=$?
    if [ "$code" != 0 ] && grep -q "^FAIL views $part" "$faults/$name.out"; then
        echo "PASS fault $name: $(grep -m1 "^FAIL views $part" "$faults/$name.out")"
    else
        echo "FAIL fault $name: check_views.sh gave $code without 'FAIL views $part' ($faults/$name.out)"
        status=1
    fi
}

fault lef_port lef $design.lef sed '/^  PIN scan_in\[3\]$/,/^  END scan_in\[3\]$/d'
fault lef_moved_pin lef $design.lef awk '/^  PIN m_axis_tlast$/ { moved = 1 } moved && $1 == "RECT" && !done { $2 += 1; $4 += 1; done = 1 } { print }'
fault lef_strap lef $design.lef awk '/^  PIN VDD$/ { supply = 1 } supply && /^    PORT$/ && !done { skip = 1 } !skip { print } skip && /^    END$/ { skip = 0; done = 1 }'
fault sdc_port func_sdc ${design}_func.sdc sed '$a set_input_delay 10 -clock clk [get_ports no_such_port]'
fault sdc_source scan_shift_sdc ${design}_scan_shift.sdc sed '1i source /opt/signoff/sdc.tcl'
fault sdc_mode func_sdc ${design}_func.sdc sed 's/^set_case_analysis 0 /set_case_analysis 1 /'
fault sdc_insertion func_sdc ${design}_func.sdc sed '/^#   FF (fast)/d'
fault lib_port slow_lib ${design}_slow.lib sed 's/pin("rst_n")/pin("rst_x")/'
fault lib_corner fast_lib ${design}_fast.lib cat "$views/${design}_slow.lib"
fault netlist_cell netlist $design.v sed '0,/^ *BUFx4_ASAP7_75t_L /s//  BUFx4_ASAP7_75t_X /'
fault spef_corner spef ${design}_fast.spef sed '$a // changed'
fault gds_name gds $design.gds "${PYTHON_EXE:-/opt/eda/bin/python3}" -c "
import sys, klayout.db as kdb
layout = kdb.Layout()
layout.read('$views/$design.gds')
layout.top_cell().name = 'other'
options = kdb.SaveLayoutOptions()
options.format = 'GDS2'
layout.write('/dev/stdout', options)
"

exit $status
