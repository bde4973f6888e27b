#!/usr/bin/env python3
"""Run every run of design.json's testbench in the four-state simulator."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time


def check_run(name, result, out_dir, started):
    lines = (result.stdout + result.stderr).splitlines()
    with open(os.path.join(out_dir, f"{name}.log"), "w") as log:
        log.write("\n".join(lines) + "\n")
    # Leave out the simulator's own closing report
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    passed = (result.returncode == 0 and printed and printed[-1].strip() == "BENCH PASS"
              and not any("BENCH FAIL" in line for line in lines))
    print(f"bench: {name:<32} {'pass' if passed else 'FAIL'}  {time.time() - started:5.1f} s", flush=True)
    return passed


def run_four_state(design, arguments):
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    os.makedirs(arguments.out, exist_ok=True)
    failed = []
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",") or "default"
        command = shlex.split(arguments.four_state) + design["files"] + bench["files"] + ["--top", bench["top"]]
        if bench.get("timescale"):
            command += ["--timescale", bench["timescale"]]
        command += shlex.split(plusargs) + [f"+period_ns={period_ns}"]
        started = time.time()
        result = subprocess.run(command, capture_output=True, text=True)
        if not check_run(name, result, arguments.out, started):
            failed.append(name)
    if failed:
        print(f"bench: FAIL, {len(failed)} of {len(bench['plusargs'])} runs failed: {' '.join(failed)}")
        return 1
    print(f"bench: all {len(bench['plusargs'])} runs passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--out", required=True)
    parser.add_argument("--four-state", required=True, help="simulator command that compiles and runs in one call")
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    return run_four_state(design, arguments)

if __name__ == "__main__":
    sys.exit(main())
