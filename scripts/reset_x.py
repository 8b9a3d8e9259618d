#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import traceback
from pathlib import Path

from gate_netlist import RESULTS, ROOT, Netlist, NetlistError, run, write_cell_models

TESTBENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"
CONTROL = re.compile(r"(valid|ready|last)$")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the final netlist")
    parser.add_argument("--netlist", default=str(RESULTS / "6_final.v"))
    parser.add_argument("--spec", default=str(ROOT / "doc/spec.rst"))
    parser.add_argument("--cycles", type=int, default=40, help="cycles after reset")
    parser.add_argument("--timeout", type=float, default=900, help="seconds for compile and run")
    parser.add_argument("--work", default=str(ROOT / "build/reset_x"))
    parser.add_argument("--report-dir", default=os.environ.get("REPORT_DIR", str(ROOT / "build/reports")))
    args = parser.parse_args()
    deadline = time.time() + args.timeout
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    Path(args.report_dir).mkdir(parents=True, exist_ok=True)

    # RESET LENGTH AND CONTROL OUTPUTS
    found = re.search(r"minimum reset length is (\d+) cycles", Path(args.spec).read_text(), flags=re.I)
    if not found:
        raise NetlistError(f"no minimum reset length in {args.spec}")
    reset_cycles = int(found.group(1))
    netlist = Netlist(args.netlist)
    outputs = sorted(name for name, direction in netlist.ports.items() if direction == "output" and CONTROL.search(name))

    # SIMULATION
    masters = {master for master, pins in netlist.instances.values()}
    files = write_cell_models(masters, work / "cells.v")
    renamed = netlist.write_simulation_copy(args.netlist, work / "netlist.v")
    run(["iverilog", "-g2012", "-s", "reset_x_tb", f"-Preset_x_tb.RESET_CYCLES={reset_cycles}",
         f"-Preset_x_tb.RUN_CYCLES={args.cycles}", "-o", str(work / "reset_x.vvp"),
         *files, str(work / "netlist.v"), str(TESTBENCH)], work / "compile.log", deadline)
    run(["vvp", "-n", str(work / "reset_x.vvp")], work / "run.log", deadline)

    samples = {"reset": [], "run": []}
    for line in (work / "run.log").read_text().splitlines():
        words = line.split()
        if words and words[0] in samples:
            samples[words[0]].append(dict(word.split("=") for word in words[2:]))
    if len(samples["reset"]) != reset_cycles or len(samples["run"]) != args.cycles:
        raise NetlistError(f"{len(samples['reset'])} reset and {len(samples['run'])} run cycles in {work / 'run.log'}")
    shown = sorted(samples["run"][0])
    if shown != outputs:
        raise NetlistError(f"the testbench shows {shown}, the netlist's control outputs are {outputs}")

    # REPORT
    known = 0
    with open(Path(args.report_dir) / "reset_x.txt", "w") as report:
        report.write(f"Four-state reset of {Path(args.netlist).name} in Icarus Verilog: rst_n low for "
                     f"{reset_cycles} rising edges, then {args.cycles} cycles with valid inputs low, ready "
                     f"inputs high and scan_en low\n\n")
        report.write(f"{'Output':<16} {'In reset':<10} {'After':<6} {'At end':<7} {'X or Z after reset':>18}\n")
        for name in outputs:
            during = "".join(sample[name] for sample in samples["reset"])
            unknown = [cycle for cycle, sample in enumerate(samples["run"], 1) if sample[name] not in "01"]
            known += not unknown
            where = f"{len(unknown)} cycles from {unknown[0]}" if unknown else "never"
            report.write(f"{name:<16} {during:<10} {samples['run'][0][name]:<6} {samples['run'][-1][name]:<7} {where:>18}\n")
        if renamed:
            report.write(f"\n{renamed} instances named like a net were renamed in the simulated copy\n")
    ok = bool(outputs) and known == len(outputs)
    print(f"{'PASS' if ok else 'FAIL'} reset_x {known}/{len(outputs)}")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"reset_x: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
