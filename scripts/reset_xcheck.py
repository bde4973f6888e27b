#!/usr/bin/env python3
"""Four-state check that no control output is unknown after reset"""

import argparse
import json
import os
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TESTBENCH = PROJECT / "tests" / "xcheck" / "reset_xcheck_tb.sv"

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift_sim  # noqa: E402


def fail(message):
    print(f"reset_xcheck: FAIL, {message}", flush=True)
    sys.exit(1)


def rtl_sources(design_path):
    """RTL files of design.json, relative to the folder that holds it."""
    try:
        design = json.loads(design_path.read_text())
        files = design["files"]
        include_dirs = design.get("inc", [])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {design_path}: {error}")
    root = design_path.resolve().parent
    sources = [root / name for name in files]
    if not sources:
        fail(f"{design_path} names no RTL files")
    return sources, [root / folder for folder in include_dirs]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", type=Path, help="design.json, whose RTL files are simulated")
    source.add_argument("--netlist", type=Path, help="gate-level netlist (Verilog)")
    parser.add_argument("--cell-library", type=Path, help="folder of the kit's cell models, for a netlist")
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="the project's own models")
    parser.add_argument("--work", required=True, type=Path, help="scratch folder for the run")
    parser.add_argument("--simulator", required=True,
                        help="simulator command for top reset_xcheck_tb, the file list appended")
    parser.add_argument("--timeout", type=int, default=120, help="seconds before the run counts as failed")
    args = parser.parse_args()

    inputs = [TESTBENCH, *args.models, args.design or args.netlist]
    if args.netlist:
        if args.cell_library is None:
            fail("a netlist needs --cell-library")
        inputs.append(args.cell_library)
    for path in inputs:
        if not path.exists():
            fail(f"{path} is missing")
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    # Collect the sources
    models = [model.resolve() for model in args.models]
    include_dirs = []
    if args.design:
        design_files, include_dirs = rtl_sources(args.design)
        for path in design_files:
            if not path.exists():
                fail(f"{path} of {args.design} is missing")
        sources = [*models, *design_files]
        print(f"reset_xcheck: RTL of {args.design}, {len(design_files)} files", flush=True)
    else:
        # Take the cell and scan flop models of the scan shift simulation
        flops, replaced = scan_shift_sim.scan_flop_models(args.work)
        replaced += [model.stem for model in args.models]
        cells = scan_shift_sim.cell_models(args.cell_library, args.work, set(replaced))
        sources = [flops, *cells, *models, args.netlist.resolve()]
        print(f"reset_xcheck: netlist {args.netlist}", flush=True)
    file_list = args.work / "reset_xcheck.f"
    file_list.write_text("".join(f"+incdir+{folder.resolve()}\n" for folder in include_dirs)
                         + "".join(f"{path}\n" for path in [*sources, TESTBENCH]))

    # Run the simulator
    command = shlex.split(args.simulator) + [str(file_list)]
    print(f"reset_xcheck: {shlex.join(command)}", flush=True)
    start = time.monotonic()
    log = args.work / "reset_xcheck.log"
    verdict = None
    try:
        process = subprocess.Popen(command, cwd=args.work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except OSError as error:
        fail(f"cannot start the simulator: {error}")

    # Kill a run that goes past the time-out, even one that prints nothing, with the processes it started
    expired = threading.Event()

    def expire():
        expired.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(args.timeout, expire)
    timer.start()
    with log.open("w") as handle:
        for line in process.stdout:
            handle.write(line)
            print(line, end="", flush=True)
            if "reset_xcheck: PASS" in line:
                verdict = verdict or "pass"
            elif "reset_xcheck: FAIL" in line:
                verdict = "fail"
    status = process.wait()
    timer.cancel()
    if expired.is_set():
        verdict = f"time-out at {args.timeout} s"
    seconds = time.monotonic() - start
    if status != 0 or verdict != "pass":
        fail(f"simulator exit {status}, verdict {verdict or 'missing'} after {seconds:.0f} s (log {log})")
    print(f"reset_xcheck: PASS in {seconds:.0f} s", flush=True)


if __name__ == "__main__":
    main()
