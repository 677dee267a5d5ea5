#!/usr/bin/env python3
#==============================================================================
# eco_design.py  Design description of the patched sources
#==============================================================================
"""Writes design.json with its RTL and bench files moved to the patched copy."""

import argparse
import json
import sys


def moved(path, root):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{root}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("root", help="folder that holds the patched rtl/ and tb/")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, args.root) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.root) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.root)

    for path in design["files"] + design["bench"]["files"]:
        if not path.startswith(args.root):
            print(f"eco_design.py: {path} is outside the patched copy", file=sys.stderr)
            return 1

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
