#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist"""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TESTBENCH = PROJECT / "tests" / "scan" / "scan_shift_tb.sv"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_SUFFIXES = ("R", "L", "SL")
EXTRA_CYCLES = 8


def fail(message):
    print(f"scan_shift: FAIL, {message}", flush=True)
    sys.exit(1)


def read_chains(path):
    chains = {}
    declared = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        summary = re.fullmatch(r"# (\d+)\t(\w+)\t(\d+)\t([01])", line)
        if summary:
            declared[int(summary.group(1))] = (int(summary.group(3)), int(summary.group(4)))
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["chain", "position", "instance", "inverting"]:
                fail(f"{path}:{number}: unexpected header {line!r}")
            continue
        if len(fields) != 4 or fields[3] not in ("0", "1"):
            fail(f"{path}:{number}: cannot read {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, [])
        if position != len(members) + 1:
            fail(f"{path}:{number}: chain {chain} skips to position {position}")
        members.append((fields[2], fields[3] == "1"))
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail(f"{path}: chains are not numbered from 0 without gaps")

    # Hold the entries to the summary lines above them
    for index, members in chains.items():
        counted = (len(members), sum(flag for _, flag in members) % 2)
        if declared.get(index) != counted:
            fail(f"{path}: chain {index} has length and parity {counted}, "
                 f"the summary says {declared.get(index)}")
    return [chains[index] for index in range(len(chains))]


# Split the kit's model files into modules and primitives
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def cell_models(library, work, replaced):
    """Write run-time copies of the kit's cell models for every threshold voltage."""
    paths = []
    primitives = set()
    for vt in VT_SUFFIXES:
        out = work / f"cells_{vt}.v"
        with out.open("w") as handle:
            handle.write("`timescale 1ns/10ps\n")
            sources = [next(library.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v")) for group in CELL_GROUPS]
            sources.append(library / "empty.v")
            for source in sources:
                for match in BLOCK.finditer(source.read_text()):
                    kind, name = match.group(1), match.group(2)
                    text = match.group(0)
                    if kind == "primitive":
                        if vt != "R" or name in primitives:
                            continue
                        primitives.add(name)
                    else:
                        name = name.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}")
                        if name in replaced:
                            continue
                        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
                    handle.write(f"`celldefine\n{text}\n`endcelldefine\n")
        paths.append(out)
    return paths


def scan_flop_models(work):
    """Write the scan flop models with nonblocking outputs.

    The netlist has no delays. Once a clock tree puts more buffers in front of one flop than in
    front of its neighbour in the chain, a flop whose output changes in the same time step as the
    clock can race through. A nonblocking output changes only after every clock edge of the time
    step.
    """
    names = []
    out = work / "scan_flops.v"
    with out.open("w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for vt in VT_SUFFIXES:
            for size in (1, 2, 3):
                name = f"SDFHx{size}_ASAP7_75t_{vt}"
                names.append(name)
                handle.write(
                    f"module {name} (output reg QN, input D, input SE, input SI, input CLK);\n"
                    f"  always @(posedge CLK) QN <= !(SE ? SI : D);\n"
                    f"endmodule\n"
                )
    return out, names


def verilog_name(instance):
    name = instance.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def lfsr_bits(seed, count):
    """Bits of a 23-bit maximal-length LFSR (x^23 + x^18 + 1)."""
    state = seed & 0x7FFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 22) ^ (state >> 17)) & 1
        state = ((state << 1) | bit) & 0x7FFFFF
        bits.append(bit)
    return bits


def stimulus(chains, longest):
    """Walking ones then walking zeros, then a pseudo-random sequence.

    Each pattern covers the longest chain plus EXTRA_CYCLES. The pseudo-random part runs one
    chain length longer, so that every bit of both patterns reaches every scan output.
    """
    phase = longest + EXTRA_CYCLES
    streams = []
    for index in range(len(chains)):
        walking = [1 if (n + index) % 13 == 0 else 0 for n in range(phase)]
        half = phase // 2
        walking = walking[:half] + [1 - bit for bit in walking[half:]]
        random = lfsr_bits(0x5A5A5 + 7919 * index, phase + longest - 1)
        streams.append(walking + random)
    return [[stream[cycle] for stream in streams] for cycle in range(len(streams[0]))]


def write_chain_include(path, chains, cycles):
    longest = max(len(members) for members in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {longest};",
        f"localparam int CYCLES = {cycles};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(m)) for m in chains) + "};",
    ]
    inverting = []
    for members in chains:
        bits = "".join("1" if flag else "0" for _, flag in reversed(members))
        inverting.append(f"{longest}'b{bits.rjust(longest, '0')}")
    lines.append(f"localparam logic [MAX_LENGTH-1:0] INVERTING [CHAINS] = '{{{', '.join(inverting)}}};")
    lines.append("wire [MAX_LENGTH-1:0] state [CHAINS];")
    for chain, members in enumerate(chains):
        for position, (instance, _) in enumerate(members):
            lines.append(f"assign state[{chain}][{position}] = dut.{verilog_name(instance)}.QN;")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="stitched netlist (Verilog)")
    parser.add_argument("--chains", required=True, type=Path, help="chain description from stitching")
    parser.add_argument("--cell-library", required=True, type=Path, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="the project's own models")
    parser.add_argument("--work", required=True, type=Path, help="scratch folder for the run")
    parser.add_argument("--simulator", required=True,
                        help="simulator command for top scan_shift_tb, the file list appended")
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.cell_library, *args.models]:
        if not path.exists():
            fail(f"{path} is missing")
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    # Read the chains
    chains = read_chains(args.chains)
    longest = max(len(members) for members in chains)
    for index, members in enumerate(chains):
        parity = sum(flag for _, flag in members) % 2
        print(f"scan_shift: chain {index}, {len(members)} flops, output "
              f"{'inverted' if parity else 'not inverted'}", flush=True)

    # Write the patterns and the testbench's chain table
    rows = stimulus(chains, longest)
    (args.work / "scan_stimulus.mem").write_text(
        "".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))
    write_chain_include(args.work / "scan_chains.svh", chains, len(rows))

    # Collect the cell models
    flops, replaced = scan_flop_models(args.work)
    replaced += [model.stem for model in args.models]
    cells = cell_models(args.cell_library, args.work, set(replaced))
    sources = [flops, *cells, *[model.resolve() for model in args.models],
               args.netlist.resolve(), TESTBENCH]
    file_list = args.work / "scan_shift.f"
    file_list.write_text(f"+incdir+{args.work}\n" + "".join(f"{source}\n" for source in sources))

    # Run the simulator
    command = shlex.split(args.simulator) + [str(file_list)]
    print(f"scan_shift: {' '.join(command)}", flush=True)
    start = time.monotonic()
    process = subprocess.Popen(command, cwd=args.work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    verdict = None
    log = args.work / "scan_shift.log"
    with log.open("w") as handle:
        for line in process.stdout:
            handle.write(line)
            print(line, end="", flush=True)
            if "scan_shift: PASS" in line:
                verdict = "pass"
            elif "scan_shift: FAIL" in line:
                verdict = "fail"
    status = process.wait()
    seconds = time.monotonic() - start
    if status != 0 or verdict != "pass":
        fail(f"simulator exit {status}, verdict {verdict or 'missing'} after {seconds:.0f} s (log {log})")
    print(f"scan_shift: done in {seconds:.0f} s", flush=True)


if __name__ == "__main__":
    main()
