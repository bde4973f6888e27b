#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires."""

import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: module {top} not found")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Drop the names from the port list
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    new_header = f"module {top}({kept});"

    # Declare each one as a wire
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"remove_ports: no single output declaration of {port}")

    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    text = remove_ports(text, arguments.top, arguments.port)
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"remove_ports: {', '.join(arguments.port)} removed from {arguments.top}")


if __name__ == "__main__":
    main()
