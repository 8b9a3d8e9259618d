#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time
import traceback
from collections import defaultdict
from pathlib import Path

from gate_netlist import RESULTS, ROOT, Netlist, NetlistError, run, write_cell_models

FLOP = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TESTBENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
CHAINS = 16


# Scan inputs and scan outputs that a net reaches through buffers and inverters, each with the
# parity of the inverters on the way
def links_from(netlist, loads, net):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and netlist.ports.get(net) == "output":
            found.append(("port", net, inverted))
        for name, pin in loads[net]:
            if pin == "=":
                queue.append((name, inverted))
                continue
            master, pins = netlist.instances[name]
            if pin == "SI" and FLOP.match(master):
                found.append(("flop", name, inverted))
            elif pin == "A" and BUFFER.match(master):
                queue.append((pins.get("Y"), inverted))
            elif pin == "A" and INVERTER.match(master):
                queue.append((pins.get("Y"), inverted ^ 1))
    return found


def trace(netlist):
    loads = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if isinstance(net, str):
                loads[net].append((name, pin))
    for target, source in netlist.assigns:
        loads[source].append((target, "="))

    chains = []
    problems = []
    owner = {}
    for chain in range(CHAINS):
        flops = []
        inverters = 0
        net = f"scan_in[{chain}]"
        while True:
            links = links_from(netlist, loads, net)
            where = flops[-1] if flops else net
            if len(links) != 1:
                problems.append(f"chain {chain}: {len(links)} scan inputs or outputs after {where} "
                                f"{[link[1] for link in links[:4]]}")
                break
            kind, name, inverted = links[0]
            inverters += inverted
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain}: ends at {name}")
                break
            if name in owner:
                problems.append(f"chain {chain}: {name} is on chain {owner[name]} already")
                break
            owner[name] = chain
            flops.append(name)
            net = netlist.instances[name][1].get("QN")
        chains.append((flops, inverters))

    loose = sorted(name for name, (master, pins) in netlist.instances.items() if FLOP.match(master) and name not in owner)
    if loose:
        problems.append(f"{len(loose)} flops on no chain, among them {' '.join(loose[:5])}")
    return chains, problems


def simulate(args, files, cycles, deadline):
    work = Path(args.work)
    if args.simulator == "verilator":
        compile_command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
                           "--top-module", "scan_shift_tb", f"-GCYCLES={cycles}", "--timescale", "1ns/1ps",
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "--Mdir", str(work / "verilator"),
                           "-o", "scan_shift", *files]
        run_command = [str(work / "verilator/scan_shift")]
    else:
        compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", f"-Pscan_shift_tb.CYCLES={cycles}",
                           "-o", str(work / "scan_shift.vvp"), *files]
        run_command = ["vvp", "-n", str(work / "scan_shift.vvp")]
    run(compile_command, work / "compile.log", deadline)
    run(run_command, work / "run.log", deadline)
    lines = [line.split()[1:] for line in (work / "run.log").read_text().splitlines() if line.startswith("shift ")]
    if len(lines) != cycles:
        raise NetlistError(f"{len(lines)} of {cycles} shift cycles in {work / 'run.log'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the final netlist")
    parser.add_argument("--netlist", default=str(RESULTS / "6_final.v"))
    parser.add_argument("--extra", type=int, default=100, help="cycles beyond the longest chain")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900, help="seconds for compile and run")
    parser.add_argument("--work", default=str(ROOT / "build/scan_shift"))
    parser.add_argument("--report-dir", default=os.environ.get("REPORT_DIR", str(ROOT / "build/reports")))
    args = parser.parse_args()
    deadline = time.time() + args.timeout
    Path(args.work).mkdir(parents=True, exist_ok=True)
    Path(args.report_dir).mkdir(parents=True, exist_ok=True)

    # CHAINS IN THE NETLIST
    netlist = Netlist(args.netlist)
    chains, problems = trace(netlist)

    # SHIFT
    # Line c holds the bits applied before edge c + 1 and the outputs after it, so a chain of L
    # flops returns the bit of line c - L + 1, inverted once for every flop and inverter.
    results = []
    renamed = 0
    if not problems:
        masters = {master for master, pins in netlist.instances.values()}
        files = write_cell_models(masters, Path(args.work) / "cells.v")
        renamed = netlist.write_simulation_copy(args.netlist, Path(args.work) / "netlist.v")
        cycles = max(len(flops) for flops, inverters in chains) + args.extra
        lines = simulate(args, [*files, str(Path(args.work) / "netlist.v"), str(TESTBENCH)], cycles, deadline)
        for chain, (flops, inverters) in enumerate(chains):
            inverted = (len(flops) + inverters) % 2
            errors = 0
            first = None
            for cycle in range(len(flops) - 1, cycles):
                sent = lines[cycle - len(flops) + 1][0][15 - chain]
                received = lines[cycle][1][15 - chain]
                if received not in "01" or int(received) != int(sent) ^ inverted:
                    errors += 1
                    first = cycle if first is None else first
            results.append((cycles - len(flops) + 1, errors, first))

    # REPORT
    passed = sum(1 for checked, errors, first in results if errors == 0 and checked > 0)
    ok = not problems and passed == CHAINS
    with open(Path(args.report_dir) / "scan_shift.txt", "w") as report:
        report.write(f"Scan shift of {Path(args.netlist).name}, scan_en high, {args.simulator}\n\n")
        report.write(f"{'Chain':>5} {'Flops':>6} {'Inverters':>9} {'Inverted':>8} {'Bits':>5} {'Errors':>6}  Result\n")
        for chain, (flops, inverters) in enumerate(chains):
            if results:
                checked, errors, first = results[chain]
                result = "pass" if errors == 0 else f"fail, first at cycle {first}"
            else:
                checked, errors, result = 0, 0, "not simulated"
            inverted = "yes" if (len(flops) + inverters) % 2 else "no"
            report.write(f"{chain:>5} {len(flops):>6} {inverters:>9} {inverted:>8} {checked:>5} {errors:>6}  {result}\n")
        total = sum(len(flops) for flops, inverters in chains)
        report.write(f"\n{total} flops on {CHAINS} chains\n")
        if renamed:
            report.write(f"{renamed} instances named like a net were renamed in the simulated copy\n")
        if problems:
            report.write(f"\n{len(problems)} problems in the chains, so the shift was not simulated\n")
            report.writelines(f"  {problem}\n" for problem in problems)
    print(f"{'PASS' if ok else 'FAIL'} scan_shift {passed}/{CHAINS}")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"scan_shift: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
