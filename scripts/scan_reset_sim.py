#!/usr/bin/env python3
"""Gate-level reset run after a scan shift"""

import argparse
import json
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TESTBENCH = PROJECT / "tests" / "scan_reset" / "scan_reset_tb.sv"



def model_folder():
    """Reference model of the design that --design names, since a patched copy carries its own."""
    if "--design" in sys.argv[:-1]:
        return Path(sys.argv[sys.argv.index("--design") + 1]).resolve().parent / "model"
    return PROJECT / "model"


sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(model_folder()))
import scan_shift_sim  # noqa: E402
import cube_gather as model  # noqa: E402
import gen_cases  # noqa: E402

SCAN_PORTS = 9
CLOCKS = ("tex_clk", "cfg_clk")
EXTRA_CYCLES = 8
KINDS = ("tex_rst_n alone", "cfg_rst_n alone", "both resets")
MAX_BLOCKS = 4

# Netlist flops with a synchronous reset that wins over their enable, and the value it loads
RESET_FLOP = re.compile(r"\$_SDFFE?_PP([01])P?_$")
INSTANCE = re.compile(r"\b(cg_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(")
RESET_BRANCH = re.compile(r"\bif\s*\(\s*rst\s*\)\s*begin\b")

# cfg_clk side flops whose scanned values the tex_rst_n case needs
PORT_FLOPS = {
    "request": re.compile(r"(^|\.)u_reg_port\.request\$"),
    "reg_ack": re.compile(r"(^|\.)u_reg_port\.reg_ack\$"),
    "held_write": re.compile(r"(^|\.)u_reg_port\.held_write\$"),
}
HELD_ADDRESS = re.compile(r"(^|\.)u_reg_port\.held_addr\[(\d)\]\$")


def fail(message):
    print(f"scan_reset: FAIL, {message}", flush=True)
    sys.exit(1)


def read_chains(path):
    """Chains of the description, each with its clock and its (instance, inverting) members."""
    summaries = {}
    chains = {}
    header = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            summary = re.fullmatch(r"# (\d+)\t(\w+)\t(\d+)\t([01])", line)
            if summary:
                summaries[int(summary.group(1))] = (summary.group(2), int(summary.group(3)),
                                                    int(summary.group(4)))
            elif line != "# chain\tclock\tlength\tparity":
                fail(f"{path}:{number}: cannot read {line!r}")
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != ["chain", "position", "instance", "inverting"]:
                fail(f"{path}:{number}: unexpected header {line!r}")
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[3] not in ("0", "1"):
            fail(f"{path}:{number}: cannot read {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, [])
        if position != len(members) + 1:
            fail(f"{path}:{number}: chain {chain} skips to position {position}")
        members.append((fields[2].replace("\\", ""), fields[3] == "1"))

    # Hold the entries to their summary lines
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered from 0 without gaps")
    if sorted(summaries) != sorted(chains):
        fail(f"{path}: summary lines for chains {sorted(summaries)}, entries for {sorted(chains)}")
    result = []
    for index in range(len(chains)):
        clock, length, parity = summaries[index]
        members = chains[index]
        counted = (len(members), sum(flag for _, flag in members) % 2)
        if counted != (length, parity):
            fail(f"{path}: chain {index} has length and parity {counted}, the summary says "
                 f"{(length, parity)}")
        if clock not in CLOCKS:
            fail(f"{path}: chain {index} is on {clock}, which the unit does not have")
        result.append((clock, members))
    names = [name for _, members in result for name, _ in members]
    if len(set(names)) != len(names):
        fail(f"{path}: an instance is listed twice")
    return result


def rtl_modules(design_path):
    """Instances and reset registers of every RTL module, and the top module's name."""
    try:
        design = json.loads(design_path.read_text())
        files = design["files"]
        top = design["top"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {design_path}: {error}")
    root = design_path.resolve().parent
    modules = {}
    for name in files:
        text = re.sub(r"//[^\n]*", "", (root / name).read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            body = module.group(2)
            instances = {instance: kind for kind, instance in INSTANCE.findall(body)}
            registers = set()
            for branch in RESET_BRANCH.finditer(body):
                depth = 1
                for token in re.finditer(r"\b(begin|end)\b", body[branch.end():]):
                    depth += 1 if token.group(1) == "begin" else -1
                    if depth == 0:
                        block = body[branch.end():branch.end() + token.start()]
                        break
                else:
                    fail(f"{name}: a reset branch of {module.group(1)} has no end")
                registers.update(re.findall(r"(\w+)\s*(?:\[[^\]]*\]\s*)*<=", block))
            modules[module.group(1)] = (instances, registers)
    if top not in modules:
        fail(f"{design_path} names top {top}, which its files do not hold")
    return modules, top


def rtl_register(modules, top, name):
    """RTL module and register of a netlist flop, from its instance path."""
    parts = name.split("$")[0].split(".")
    module = top
    for part in parts[:-1]:
        if part.startswith("u_") and part in modules[module][0]:
            module = modules[module][0][part]
        elif not part.startswith("g_"):
            fail(f"cannot place flop {name} in the RTL at {part}")
    return module, re.sub(r"(\[\d+\])+$", "", parts[-1])


def reset_flops_of(chains, modules, top):
    """Chain flops whose RTL register has a reset, with the reset value that synthesis gave them.

    Synthesis also maps a few registers without a reset in the RTL as reset flops, because their
    input is 0 in reset, and maps a few reset registers as plain enable flops, whose names give no
    reset value. Neither kind is held to a value here.
    """
    flops = []
    inferred = 0
    unnamed = 0
    for clock, members in chains:
        for name, _ in members:
            module, register = rtl_register(modules, top, name)
            has_reset = register in modules[module][1]
            match = RESET_FLOP.search(name)
            if match and has_reset:
                flops.append((name, int(match.group(1)), clock))
            elif match:
                inferred += 1
            elif has_reset:
                unnamed += 1
    return flops, inferred, unnamed


def shift_rows(rng, chains, cycles):
    return [[rng.getrandbits(1) for _ in chains] for _ in range(cycles)]


def scanned_values(chains, rows):
    """Register value of every chain flop after the shift, by instance name.

    The bit applied before edge n reaches position p after edge n + p - 1, inverted once per
    inverting flop on the way. The scan flop holds the complement of its register in QN.
    """
    cycles = len(rows)
    values = {}
    for index, (_, members) in enumerate(chains):
        inversion = 0
        for position, (name, inverting) in enumerate(members, 1):
            inversion ^= inverting
            values[name] = 1 - (rows[cycles - position][index] ^ inversion)
    return values


def find_flop(names, pattern, what):
    found = [name for name in names if pattern.search(name)]
    if len(found) != 1:
        fail(f"expected one flop for {what} in the chains, found {len(found)}")
    return found[0]


def port_flops(chains):
    """Instance names of the cfg_clk side request, acknowledge and held address."""
    names = [name for clock, members in chains if clock == "cfg_clk" for name, _ in members]
    flops = {key: find_flop(names, pattern, key) for key, pattern in PORT_FLOPS.items()}
    address = {}
    for name in names:
        match = HELD_ADDRESS.search(name)
        if match:
            address.setdefault(int(match.group(2)), []).append(name)
    if sorted(address) != list(range(6)) or any(len(found) != 1 for found in address.values()):
        fail("expected one flop for each of the six held address bits in the chains")
    flops.update({f"held_addr{bit}": found[0] for bit, found in address.items()})
    return flops


def make_case(seed, index, kind, scanned, flops):
    """Descriptor, register words, request, result and fills of one case."""
    generator = gen_cases.Generator(seed * 1000 + 100 + index)
    rng = generator.rng
    generation = rng.randrange(256)
    descriptors = [model.Descriptor() for _ in range(16)]
    desc_index = rng.randrange(16)
    descriptors[desc_index] = generator.descriptor()
    request = generator.random_request(descriptors, [desc_index], 0.3, generation)
    tag = rng.randrange(1024)
    request = (request & ~(0x3FF << 134)) | (tag << 134)
    expected, record = model.gather(request, descriptors, generation)
    blocks = sorted({block for _, block in model.blocks_of(record)})

    # After tex_rst_n alone the cfg_clk side may still hold an access from the shift, which the
    # unit serves after the release. Its descriptor is not read back as cleared.
    cleared = set(range(16)) - {desc_index}
    held_address = sum(scanned[flops[f"held_addr{bit}"]] << bit for bit in range(6))
    if KINDS[kind] == "tex_rst_n alone" and scanned[flops["request"]] and held_address < 32:
        cleared.discard(held_address >> 1)

    descriptor = descriptors[desc_index]
    return {
        "kind": kind,
        "generation": generation,
        "desc_index": desc_index,
        "cleared": sum(1 << n for n in cleared),
        "base_write": descriptor.base_word() | rng.randrange(16),
        "format_write": descriptor.format_word() | (rng.getrandbits(14) << 18),
        "base_read": descriptor.base_word(),
        "format_read": descriptor.format_word(),
        "request": request,
        "result": (tag << 128) | expected,
        "blocks": [(block << 4, model.block_data(block, generation)) for block in blocks],
        "scanned_request": scanned[flops["request"]],
        "scanned_ack": scanned[flops["reg_ack"]],
        "scanned_held_write": scanned[flops["held_write"]],
        "scanned_held_address": held_address,
        "corner": model.is_corner(record),
        "slots": model.read_slots(record),
    }


def array(kind, name, values, size="CASES"):
    return f"localparam {kind} {name} [{size}] = '{{{', '.join(values)}}};"


def write_tables(path, chains, cycles, reset_flops, flops, cases):
    longest = max(len(members) for _, members in chains)
    lines = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int MAX_LENGTH = {longest};",
        f"localparam int SHIFT_CYCLES = {cycles};",
        array("int", "LENGTH", [str(len(members)) for _, members in chains], "CHAINS"),
    ]
    inverting = []
    for _, members in chains:
        bits = "".join("1" if flag else "0" for _, flag in reversed(members))
        inverting.append(f"{longest}'b{bits.rjust(longest, '0')}")
    lines.append(array("logic [MAX_LENGTH-1:0]", "INVERTING", inverting, "CHAINS"))
    on_cfg = "".join("1" if clock == "cfg_clk" else "0" for clock, _ in reversed(chains))
    lines.append(f"localparam logic [CHAINS-1:0] ON_CFG_CLK = {len(chains)}'b{on_cfg};")

    # Probes of every chain flop
    lines.append("wire [MAX_LENGTH-1:0] state [CHAINS];")
    for chain, (_, members) in enumerate(chains):
        for position, (name, _) in enumerate(members):
            lines.append(f"assign state[{chain}][{position}] = "
                         f"dut.{scan_shift_sim.verilog_name(name)}.QN;")

    # Flops with a reset, their domain and QN at the reset value
    count = len(reset_flops)
    lines.append(f"localparam int RESET_FLOPS = {count};")
    lines.append("wire [RESET_FLOPS-1:0] reset_qn;")
    for index, (name, _, _) in enumerate(reset_flops):
        lines.append(f"assign reset_qn[{index}] = dut.{scan_shift_sim.verilog_name(name)}.QN;")
    reset_qn = "".join(str(1 - value) for _, value, _ in reversed(reset_flops))
    reset_cfg = "".join("1" if clock == "cfg_clk" else "0" for _, _, clock in reversed(reset_flops))
    lines.append(f"localparam logic [RESET_FLOPS-1:0] RESET_QN = {count}'b{reset_qn};")
    lines.append(f"localparam logic [RESET_FLOPS-1:0] RESET_ON_CFG = {count}'b{reset_cfg};")
    lines.append(array("string", "RESET_NAME", [f'"{name}"' for name, _, _ in reset_flops],
                       "RESET_FLOPS"))

    # Probes of the cfg_clk side flops that the tex_rst_n case predicts
    for key in ("request", "reg_ack", "held_write"):
        lines.append(f"wire scanned_{key}_qn = dut.{scan_shift_sim.verilog_name(flops[key])}.QN;")
    lines.append("wire [5:0] scanned_held_address_qn;")
    for bit in range(6):
        lines.append(f"assign scanned_held_address_qn[{bit}] = "
                     f"dut.{scan_shift_sim.verilog_name(flops[f'held_addr{bit}'])}.QN;")

    # Cases
    lines.append(f"localparam int CASES = {len(cases)};")
    lines.append(array("int", "KIND", [str(case["kind"]) for case in cases]))
    for key in ("scanned_request", "scanned_ack", "scanned_held_write"):
        lines.append(array("bit", key.upper(), [f"1'b{case[key]}" for case in cases]))
    lines.append(array("logic [5:0]", "SCANNED_HELD_ADDRESS",
                       [f"6'd{case['scanned_held_address']}" for case in cases]))
    lines.append(array("logic [3:0]", "DESC_INDEX", [f"4'd{case['desc_index']}" for case in cases]))
    lines.append(array("logic [15:0]", "CLEARED", [f"16'h{case['cleared']:04x}" for case in cases]))
    for key in ("base_write", "format_write", "base_read", "format_read"):
        lines.append(array("logic [31:0]", key.upper(), [f"32'h{case[key]:08x}" for case in cases]))
    lines.append(array("logic [143:0]", "REQUEST", [f"144'h{case['request']:036x}" for case in cases]))
    lines.append(array("logic [137:0]", "RESULT", [f"138'h{case['result']:035x}" for case in cases]))
    lines.append(array("int", "BLOCKS", [str(len(case["blocks"])) for case in cases]))
    addresses = []
    data = []
    for case in cases:
        padded = case["blocks"] + [(0, 0)] * (MAX_BLOCKS - len(case["blocks"]))
        addresses.append("'{" + ", ".join(f"40'h{address:010x}" for address, _ in padded) + "}")
        data.append("'{" + ", ".join(f"128'h{word:032x}" for _, word in padded) + "}")
    lines.append(f"localparam logic [39:0] FILL_ADDRESS [CASES][{MAX_BLOCKS}] = '{{{', '.join(addresses)}}};")
    lines.append(f"localparam logic [127:0] FILL_DATA [CASES][{MAX_BLOCKS}] = '{{{', '.join(data)}}};")
    path.write_text("\n".join(lines) + "\n")


def run(command, cwd, log, timeout):
    """Run the simulator, echo its lines, and return its exit status and verdict."""
    verdict = None
    try:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
    except OSError as error:
        fail(f"cannot start the simulator: {error}")

    # Kill a run that goes past the time-out, with the processes it started
    expired = threading.Event()

    def expire():
        expired.set()
        os.killpg(process.pid, signal.SIGKILL)

    timer = threading.Timer(timeout, expire)
    timer.start()
    with log.open("w") as handle:
        for line in process.stdout:
            handle.write(line)
            print(line, end="", flush=True)
            if "scan_reset: PASS" in line:
                verdict = verdict or "pass"
            elif "scan_reset: FAIL" in line:
                verdict = "fail"
    status = process.wait()
    timer.cancel()
    if expired.is_set():
        verdict = f"time-out at {timeout} s"
    return status, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="stitched netlist (Verilog)")
    parser.add_argument("--design", required=True, type=Path, help="design.json, for the RTL's reset registers")
    parser.add_argument("--chains", required=True, type=Path, help="chain description from stitching")
    parser.add_argument("--cell-library", required=True, type=Path, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="the project's own models")
    parser.add_argument("--work", required=True, type=Path, help="scratch folder for the run")
    parser.add_argument("--simulator", required=True,
                        help="simulator command for top scan_reset_tb, the file list appended")
    parser.add_argument("--seed", type=int, default=1, help="seed of the shift data and the cases")
    parser.add_argument("--timeout", type=int, default=600, help="seconds before the run counts as failed")
    args = parser.parse_args()

    for path in [TESTBENCH, args.netlist, args.design, args.chains, args.cell_library, *args.models]:
        if not path.exists():
            fail(f"{path} is missing")
    args.work = args.work.resolve()
    args.work.mkdir(parents=True, exist_ok=True)

    # Read the chains
    chains = read_chains(args.chains)
    if len(chains) != SCAN_PORTS:
        fail(f"{len(chains)} chains in {args.chains}, the unit has {SCAN_PORTS} scan ports")
    for index, (clock, members) in enumerate(chains):
        print(f"scan_reset: chain {index} on {clock}, {len(members)} flops", flush=True)
    modules, top = rtl_modules(args.design)
    reset_flops, inferred, unnamed = reset_flops_of(chains, modules, top)
    for clock in CLOCKS:
        count = sum(1 for _, _, domain in reset_flops if domain == clock)
        if count == 0:
            fail(f"no flop of a reset register found on {clock}")
        print(f"scan_reset: {count} flops of reset registers on {clock} are held to their reset value", flush=True)
    print(f"scan_reset: not held: {inferred} flops mapped with a reset that the RTL does not give, "
          f"{unnamed} flops of reset registers mapped without one", flush=True)
    flops = port_flops(chains)

    # Draw the shift data, the second round shifting the complement of the first
    longest = max(len(members) for _, members in chains)
    cycles = longest + EXTRA_CYCLES
    rng = random.Random(args.seed)
    first_round = [shift_rows(rng, chains, cycles) for _ in KINDS]
    shifts = first_round + [[[1 - bit for bit in row] for row in rows] for rows in first_round]

    # Work out each case from the state that its shift leaves
    cases = []
    for index, rows in enumerate(shifts):
        kind = index % len(KINDS)
        scanned = scanned_values(chains, rows)
        case = make_case(args.seed, index, kind, scanned, flops)
        cases.append(case)
        off = {clock: sum(1 for name, value, domain in reset_flops
                          if domain == clock and scanned[name] != value) for clock in CLOCKS}
        print(f"scan_reset: case {index + 1}, {KINDS[kind]}: the shift leaves {off['tex_clk']} tex_clk "
              f"and {off['cfg_clk']} cfg_clk flops off their reset value, cfg_clk side request "
              f"{case['scanned_request']} and reg_ack {case['scanned_ack']}; descriptor "
              f"{case['desc_index']}, blocks {len(case['blocks'])}, {bin(case['cleared']).count('1')} "
              f"descriptors read back as cleared"
              f"{', corner' if case['corner'] else ''}{', two slots' if case['slots'] > 1 else ''}",
              flush=True)

    # Write the stimulus and the testbench's tables
    (args.work / "scan_reset_stimulus.mem").write_text(
        "".join("".join(str(bit) for bit in reversed(row)) + "\n" for rows in shifts for row in rows))
    write_tables(args.work / "scan_reset_tables.svh", chains, cycles, reset_flops, flops, cases)

    # Collect the cell models of the scan shift simulation
    scan_flops, replaced = scan_shift_sim.scan_flop_models(args.work)
    replaced += [model_path.stem for model_path in args.models]
    cells = scan_shift_sim.cell_models(args.cell_library, args.work, set(replaced))
    sources = [scan_flops, *cells, *[model_path.resolve() for model_path in args.models],
               args.netlist.resolve(), TESTBENCH]
    file_list = args.work / "scan_reset.f"
    file_list.write_text(f"+incdir+{args.work}\n" + "".join(f"{source}\n" for source in sources))

    # Run the simulator
    command = shlex.split(args.simulator) + [str(file_list)]
    print(f"scan_reset: {shlex.join(command)}", flush=True)
    start = time.monotonic()
    log = args.work / "scan_reset.log"
    status, verdict = run(command, args.work, log, args.timeout)
    seconds = time.monotonic() - start
    if status != 0 or verdict != "pass":
        fail(f"simulator exit {status}, verdict {verdict or 'missing'} after {seconds:.0f} s (log {log})")
    print(f"scan_reset: PASS in {seconds:.0f} s", flush=True)


if __name__ == "__main__":
    main()
