#!/usr/bin/env python3
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import time
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from gate_netlist import MACRO_MODELS, OWN_MODELS, ROOT, NetlistError, run

TESTBENCH = ROOT / "tb/kudus_hrs_reset_random_tb.sv"
BENCH_MODELS = [ROOT / "tb/kudus_hrs_axi_memory.sv", ROOT / "tb/kudus_hrs_stream_source.sv"]
SCENARIOS = ["minimum", "traffic", "first_cycle"]
FIRED = re.compile(r"Assertion failed in (\S+?):")
WHERE = re.compile(r"%Error: (\S+\.sv:\d+): Assertion failed")


def simulate(binary, work, scenario, seed, reset_cycles, timeout):
    log = work / f"{scenario}_{seed}.log"
    command = [str(binary), f"+scenario={scenario}", f"+seed={seed}", f"+reset_cycles={reset_cycles}",
               f"+cases={ROOT / 'tests/cases'}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}",
               "+verilator+error+limit+1000"]
    with open(log, "w") as stream:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            code = None
    text = log.read_text(errors="replace")
    fired = WHERE.findall(text)
    failures = [line for line in text.splitlines() if line.startswith("BENCH FAIL")]
    cycles = re.search(r"(\d+) cycles$", next((line for line in text.splitlines() if " resets, " in line), ""))
    passed = code == 0 and "BENCH PASS" in text and not fired and not failures and "%Error" not in text
    if code is None:
        note = f"timed out after {timeout:.0f} s"
    elif fired:
        note = f"{len(fired)} assertion failures, first {fired[0]} in {FIRED.search(text).group(1)}"
    elif failures:
        note = failures[0]
    elif not passed:
        note = f"exit code {code}, no BENCH PASS"
    else:
        note = ""
    return {"scenario": scenario, "seed": seed, "passed": passed, "fired": len(fired),
            "cycles": cycles.group(1) if cycles else "-", "note": note, "log": log}


def main():
    parser = argparse.ArgumentParser(description="Reset from random register values in Verilator, assertions on")
    parser.add_argument("--spec", default=str(ROOT / "doc/spec.rst"))
    parser.add_argument("--seeds", default="1-10", help="first-last or a comma list")
    parser.add_argument("--scenarios", default=",".join(SCENARIOS))
    parser.add_argument("--reset-cycles", type=int, help="rst_n length in place of the specification's minimum")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600, help="seconds for compile and every run")
    parser.add_argument("--work", default=str(ROOT / "build/reset_random"))
    parser.add_argument("--report-dir", default=os.environ.get("REPORT_DIR", str(ROOT / "build/reports")))
    args = parser.parse_args()
    deadline = time.time() + args.timeout
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    Path(args.report_dir).mkdir(parents=True, exist_ok=True)

    # RUN LIST
    if "-" in args.seeds:
        first, last = (int(word) for word in args.seeds.split("-"))
        seeds = list(range(first, last + 1))
    else:
        seeds = [int(word) for word in args.seeds.split(",") if word]
    scenarios = [word for word in args.scenarios.split(",") if word]
    unknown = sorted(set(scenarios) - set(SCENARIOS))
    if not seeds or not scenarios or unknown:
        raise NetlistError(f"nothing to run: seeds {seeds}, scenarios {scenarios}, unknown {unknown}")
    found = re.search(r"minimum reset length is (\d+) cycles", Path(args.spec).read_text(), flags=re.I)
    if not found:
        raise NetlistError(f"no minimum reset length in {args.spec}")
    reset_cycles = args.reset_cycles if args.reset_cycles is not None else int(found.group(1))

    # BUILD
    rtl = [str(ROOT / name) for name in json.loads((ROOT / "design.json").read_text())["files"]]
    models = sorted(str(path) for path in MACRO_MODELS.glob("*.v"))
    files = [*rtl, *models, str(OWN_MODELS), *(str(path) for path in BENCH_MODELS), str(TESTBENCH)]
    missing = [name for name in files if not Path(name).is_file()]
    if missing or not models:
        raise NetlistError(f"missing {' '.join(missing) or 'macro models'}")
    run(["verilator", "--binary", "--timing", "--assert", "--x-initial", "unique", "-j", str(args.threads),
         "--top-module", "kudus_hrs_reset_random_tb", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
         "-Wno-style", "--Mdir", str(work / "verilator"), "-o", "reset_random", *files],
        work / "compile.log", deadline)
    binary = work / "verilator/reset_random"
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()

    # RUNS
    jobs = [(scenario, seed) for scenario in scenarios for seed in seeds]
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        results = list(pool.map(lambda job: simulate(binary, work, job[0], job[1], reset_cycles,
                                                     max(1.0, deadline - time.time())), jobs))

    # REPORT
    passed = sum(result["passed"] for result in results)
    with open(Path(args.report_dir) / "reset_random.txt", "w") as report:
        report.write(f"Reset from random register values in {version} (--x-initial unique, "
                     f"+verilator+rand+reset+2, --assert): rst_n low for {reset_cycles} rising edges from "
                     f"time 0, case tests/cases/reset\n\n")
        report.write(f"{'Scenario':<12} {'Seed':>4} {'Result':<6} {'Cycles':>7} {'Fired':>5}  Note\n")
        for result in results:
            report.write(f"{result['scenario']:<12} {result['seed']:>4} {'pass' if result['passed'] else 'FAIL':<6} "
                         f"{result['cycles']:>7} {result['fired']:>5}  {result['note']}\n")
        report.write(f"\n{passed} of {len(results)} runs pass, logs in {work}\n")
    ok = passed == len(results) and len(results) == len(scenarios) * len(seeds)
    print(f"{'PASS' if ok else 'FAIL'} reset_random {passed}/{len(results)}")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError) as error:
        print(f"reset_random: {error}", file=sys.stderr)
        sys.exit(2)
    except Exception:
        traceback.print_exc()
        sys.exit(2)
