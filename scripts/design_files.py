#!/usr/bin/env python3
"""File lists from design.json."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("part", choices=["files", "bench"])
    arguments = parser.parse_args()

    with open(arguments.design) as source:
        design = json.load(source)
    if arguments.part == "files":
        files = design["files"]
    else:
        files = design["bench"]["files"]
    if not files:
        sys.exit(f"design_files: {arguments.part} is empty in {arguments.design}")
    print("\n".join(files))


if __name__ == "__main__":
    main()
