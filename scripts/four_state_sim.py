#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time

# Least traffic for a run that is not vacuous
MINIMUM = {"samples": 1000, "clusters": 20, "points": 20, "writes": 30, "reads": 5}


class Failure(Exception):
    pass


def log(text):
    print(text, flush=True)


def run(name, command, work, timeout):
    log_path = os.path.join(work, f"{name}.log")
    started = time.time()
    try:
        with open(log_path, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{name} ran out of time after {timeout} s ({log_path})")
    except OSError as error:
        raise Failure(f"{name} did not start: {error}")
    log(f"NOTE  {name} took {time.time() - started:.0f} s ({log_path})")
    if result.returncode != 0:
        raise Failure(f"{name} exited with {result.returncode} ({log_path})")
    with open(log_path) as handle:
        return handle.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description="Four-state RTL simulation: no control output unknown after reset")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "sky130A/libs.ref/sky130_fd_sc_hd/verilog"))
    parser.add_argument("--work", default="/var/cache/scc-build/own/four_state")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.makedirs(args.work, exist_ok=True)

    # SOURCES
    with open(args.design) as handle:
        design = json.load(handle)
    files = list(design["files"])
    for entry in args.replace:
        original, _, copy = entry.partition("=")
        if original not in files or not copy:
            raise Failure(f"--replace {entry}: {original} is not a file of {args.design}")
        files[files.index(original)] = copy
        log(f"NOTE  {copy} replaces {original}")
    models = [os.path.join(args.kit, "primitives.v"), os.path.join(args.kit, "sky130_fd_sc_hd.v")]
    benches = [os.path.join(root, "tb/four_state_tb.sv"), os.path.join(root, "tb/sram_stub.sv")]
    for path in benches + files + models:
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")

    # COMPILE AND RUN
    # Icarus reports the RTL's constant part-selects in always_comb as
    # 'sorry' lines and its assertions as not synthesizable. Neither changes
    # the simulation, so both are dropped from the error scan.
    image = os.path.join(args.work, "four_state.vvp")
    compiled = run("compile", ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-s", "four_state_tb",
                               "-o", image] + benches + files + models, args.work, args.timeout)
    for line in compiled:
        if "constant selects in always_* processes" in line or "cannot be synthesized" in line:
            continue
        if re.search(r"error|sorry", line, re.I):
            raise Failure(f"compile reported: {line.strip()}")
    lines = run("run", ["vvp", "-n", image], args.work, args.timeout)

    # RESULTS
    failures = []
    checks = []

    def result(ok, text):
        log(f"{'PASS' if ok else 'FAIL'}  {text}")
        checks.append(text)
        if not ok:
            failures.append(text)

    summary = None
    assertions = []
    for index, line in enumerate(lines):
        if line.startswith("FOURSTATE UNKNOWN") or line.startswith("FOURSTATE ERROR"):
            log(f"      {line[10:]}")
        elif line.startswith("FOURSTATE DONE"):
            summary = dict((key, int(value)) for key, value in re.findall(r"(\w+)=(\d+)", line))
        elif line.startswith("ERROR:") or line.startswith("FATAL:"):
            detail = lines[index + 1].strip() if index + 1 < len(lines) else ""
            assertions.append(f"{line.strip()} {detail}")
    if summary is None:
        raise Failure("the run ended without its summary line")
    for key in ("samples", "unknowns", "errors", *MINIMUM):
        if key not in summary:
            raise Failure(f"summary line lacks {key}")

    result(summary["unknowns"] == 0,
           f"{summary['unknowns']} unknown control output values in {summary['samples']} samples after the resets")
    result(summary["errors"] == 0, f"{summary['errors']} bench errors (responses, ID, timeouts)")
    result(not assertions, f"{len(assertions)} RTL assertions failed{': ' + assertions[0] if assertions else ''}")
    for key, least in MINIMUM.items():
        result(summary[key] >= least, f"{summary[key]} {key}, at least {least}")

    if failures:
        log(f"FAIL  four_state_sim: {len(failures)} of {len(checks)} checks failed")
        return 1
    log(f"PASS  four_state_sim: every control output known at all {summary['samples']} samples after the resets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        log(f"FAIL  four_state_sim: {error}")
        sys.exit(1)
    except Exception as error:
        log(f"FAIL  four_state_sim: {type(error).__name__}: {error}")
        sys.exit(1)
