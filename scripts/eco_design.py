#!/usr/bin/env python3
"""Design description of the ECO: the sign-off design file with the patched sources."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("source", help="folder holding the patched rtl/ and tb/")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # Point the RTL and the testbench at the patched copies
    def moved(path):
        if path.startswith(("rtl/", "tb/")):
            return f"{arguments.source}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
