#!/usr/bin/env python3
"""Design description of the patched copy, seen from the project's root"""

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--root", required=True, help="the copy's folder, relative to the project's root")
    parser.add_argument("--sdc", nargs="+", help="the release's own constraints, in place of the copy's, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    root = args.root.rstrip("/")

    def moved(path):
        return path if path is None else os.path.join(root, path)

    # point every file at the copy
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    for key in ("spec", "model"):
        design[key] = moved(design[key])
    design["flow"]["config"] = moved(design["flow"]["config"])
    design["flow"]["sdc"] = args.sdc or [moved(path) for path in design["flow"]["sdc"]]

    # the bench reads its cases from the copy
    cases = os.path.join(root, "tests", "cases") + "/"
    bench["plusargs"] = [entry + " +cases=" + cases for entry in bench["plusargs"]]

    with open(args.out, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")
    print("eco_design: %s written, files under %s" % (args.out, root))


if __name__ == "__main__":
    main()
