#!/usr/bin/env python3
"""Memory gate for side-by-side judgements."""

import argparse
import fcntl
import math
import os
import signal
import subprocess
import sys
import time

KB_PER_GB = 1024 * 1024
PAGE_GB = os.sysconf("SC_PAGE_SIZE") / 1024 ** 3


def say(message):
    print(f"memory_gate: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read the table {path}: {error}")
    rows = []
    header = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            fail(f"{path}:{number} has {len(fields)} fields, the header has {len(header)}")
        row = dict(zip(header, fields))
        try:
            row["peak_gb"] = float(row["peak_gb"])
        except (KeyError, ValueError):
            fail(f"{path}:{number} has no peak in GB")
        rows.append(row)
    if header is None:
        fail(f"{path} has no header")
    return header, rows


def read_meminfo():
    try:
        lines = open("/proc/meminfo").read().splitlines()
    except OSError as error:
        fail(f"cannot read /proc/meminfo: {error}")
    fields = {line.split(":")[0]: line.split()[1] for line in lines if ":" in line}
    if "MemAvailable" not in fields or "MemTotal" not in fields:
        fail("/proc/meminfo gives no MemAvailable or MemTotal")
    return int(fields["MemTotal"]) / KB_PER_GB, int(fields["MemAvailable"]) / KB_PER_GB


def tree_resident_gb(root):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            stat = open(f"/proc/{entry}/stat").read()
        except OSError:
            continue
        parent = int(stat.rsplit(")", 1)[1].split()[1])
        children.setdefault(parent, []).append(int(entry))
    total = 0.0
    pending = [root]
    while pending:
        pid = pending.pop()
        pending.extend(children.get(pid, []))
        try:
            total += int(open(f"/proc/{pid}/statm").read().split()[1]) * PAGE_GB
        except OSError:
            pass
    return total


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        pass
    return True


# Reservations are files named RELEASE.PID that hold the GB a running judgement may still add.
def held_by_others(folder, own):
    total = 0.0
    for name in os.listdir(folder):
        pid = name.rsplit(".", 1)[-1]
        if name == own or not pid.isdigit() or not alive(int(pid)):
            continue
        try:
            total += float(open(os.path.join(folder, name)).read())
        except (OSError, ValueError):
            continue
    return total


def write_atomic(path, text):
    with open(path + ".new", "w") as file:
        file.write(text)
    os.replace(path + ".new", path)


def run(options):
    _, rows = read_table(options.table)
    matches = [row for row in rows if row.get("release") == options.release and row.get("judgement") == options.judgement]
    if not matches:
        fail(f"{options.table} has no row for release {options.release} ({options.judgement})")
    expected = matches[0]["peak_gb"]
    need = expected + options.reserve
    total, available = read_meminfo()
    if need > total:
        fail(f"release {options.release} needs {need:.1f} GB with the reserve, the machine has {total:.1f} GB")

    folder = os.path.join(options.status, "reservations")
    os.makedirs(folder, exist_ok=True)
    own = f"{options.release}.{os.getpid()}"
    reservation = os.path.join(folder, own)
    signal.signal(signal.SIGTERM, lambda *_: sys.exit(143))

    # Wait for room, deciding under the lock so that two gates never count the same memory
    started = time.monotonic()
    reported = 0.0
    while True:
        with open(os.path.join(folder, ".lock"), "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            _, available = read_meminfo()
            held = held_by_others(folder, own)
            room = available - held
            if room >= need:
                write_atomic(reservation, f"{expected:.2f}\n")
                break
        waited = (time.monotonic() - started) / 60
        if waited > options.wait_limit * 60:
            fail(f"release {options.release} waited {waited:.0f} min and never had {need:.1f} GB")
        if waited >= reported:
            reported += options.report
            say(f"release {options.release} waits: {available:.1f} GB available, {held:.1f} GB reserved by other "
                f"judgements, needs {expected:.1f} + {options.reserve:.1f} GB ({waited:.0f} min so far)")
        time.sleep(options.poll)
    say(f"release {options.release} starts {options.judgement}: {available:.1f} GB available, {held:.1f} GB reserved "
        f"by other judgements, {expected:.1f} GB reserved for it")

    # Run the judgement and follow its process tree
    peak = 0.0
    start = time.monotonic()
    last_report = start
    child = None
    try:
        child = subprocess.Popen(options.command)
        while True:
            try:
                status = child.wait(timeout=options.sample)
                break
            except subprocess.TimeoutExpired:
                pass
            resident = tree_resident_gb(child.pid)
            peak = max(peak, resident)

            # Keep reserved what the judgement may still add until it ends, since MemAvailable already
            # counts what it holds now. A judgement can fall back and rise to its peak again (release
            # 1.0's rose by 6 GB after its first peak).
            still = max(0.0, expected - resident)
            write_atomic(reservation, f"{still:.2f}\n")
            if time.monotonic() - last_report >= options.report * 60:
                last_report = time.monotonic()
                say(f"release {options.release} running {(last_report - start) / 60:.0f} min: "
                    f"{resident:.1f} GB now, {peak:.1f} GB peak, {still:.1f} GB still reserved")
    finally:
        if child is not None and child.poll() is None:
            child.terminate()
            child.wait()
        if os.path.exists(reservation):
            os.remove(reservation)

    # Record the measured peak for the table
    peak_file = os.path.join(options.status, f"{options.release}.peak")
    write_atomic(peak_file, f"{options.judgement}\t{peak:.2f}\t{status}\n")
    note = "over" if peak > expected else "within"
    say(f"release {options.release} {options.judgement} exited with {status} after "
        f"{(time.monotonic() - start) / 60:.0f} min, peak {peak:.1f} GB, {note} its table figure of "
        f"{expected:.1f} GB (written to {peak_file})")
    return status if status >= 0 else 128 - status


def update(options):
    header, rows = read_table(options.table)
    lines = [line for line in open(options.table).read().splitlines() if line.startswith("#")]
    lines.append("\t".join(header))
    found = 0
    for row in rows:
        peak_file = os.path.join(options.status, f"{row['release']}.peak")
        if os.path.exists(peak_file):
            found += 1
            judgement, peak, status = open(peak_file).read().split()
            peak = math.ceil(float(peak) * 10) / 10
            if judgement != row["judgement"]:
                fail(f"{peak_file} is of {judgement}, the table's row of release {row['release']} is of {row['judgement']}")

            # Take a lower figure only from a judgement that ran to its end, since one that stopped
            # early may never have reached its peak.
            if status != "0" and peak < row["peak_gb"]:
                say(f"release {row['release']}: its judgement exited with {status} at {peak:.1f} GB, "
                    f"the table's {row['peak_gb']:.1f} GB is kept")
            else:
                say(f"release {row['release']}: {row['peak_gb']:.1f} GB becomes {peak:.1f} GB")
                row["peak_gb"] = peak
                row["source"] = f"measured by make signoff ({judgement} beside the other judgements) on the working build"
        else:
            say(f"release {row['release']}: no peak in {options.status}, the table's figure is kept")
        row["peak_gb"] = f"{row['peak_gb']:.1f}"
        lines.append("\t".join(row[name] for name in header))
    if found == 0:
        fail(f"{options.status} holds no measured peak of any release in {options.table}")
    write_atomic(options.table, "\n".join(lines) + "\n")
    say(f"{options.table} written from the peaks of {found} of {len(rows)} releases")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="action", required=True)
    gate = commands.add_parser("run", help="run one judgement when the machine has room for its peak")
    gate.add_argument("--table", required=True)
    gate.add_argument("--status", required=True, help="folder for reservations and measured peaks")
    gate.add_argument("--release", required=True)
    gate.add_argument("--judgement", required=True, help="make target of the judgement, as in the table")
    gate.add_argument("--reserve", type=float, default=4.0, help="GB kept free beside the peak")
    gate.add_argument("--poll", type=float, default=30.0, help="seconds between looks while waiting")
    gate.add_argument("--sample", type=float, default=5.0, help="seconds between memory samples while running")
    gate.add_argument("--report", type=float, default=5.0, help="minutes between progress lines")
    gate.add_argument("--wait-limit", type=float, default=4.0, help="hours to wait before failing")
    gate.add_argument("command", nargs="+")
    renew = commands.add_parser("update", help="copy the measured peaks into the table")
    renew.add_argument("--table", required=True)
    renew.add_argument("--status", required=True)
    options = parser.parse_args()
    return run(options) if options.action == "run" else update(options)


if __name__ == "__main__":
    sys.exit(main())
