#!/usr/bin/env python3
"""Content stamp of a level's sign-off inputs."""

import argparse
import hashlib
import json
import os
import sys
import tomllib

# A GDS header carries its write time, so the GDS is represented by its DEF.
SKIPPED_SUFFIXES = (".gds", ".odb")


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def config_inputs(config, found):
    if config in found:
        return
    found.add(config)
    with open(config, "rb") as handle:
        table = tomllib.load(handle)
    for include in table.get("include", []):
        config_inputs(include, found)
    for text in strings(table):
        if text.endswith(".toml") and os.path.isfile(text):
            config_inputs(text, found)
        elif os.path.isfile(text):
            found.add(text)
            if text.endswith(".json"):
                with open(text) as handle:
                    for item in strings(json.load(handle)):
                        if os.path.isfile(item):
                            found.add(item)


def inputs(arguments):
    found = set()
    for config in arguments.config:
        config_inputs(config, found)
    for path in arguments.files:
        if not os.path.isfile(path):
            sys.exit(f"signoff_stamp: FAIL: no file {path}")
        found.add(path)
    return sorted(path for path in found if not path.endswith(SKIPPED_SUFFIXES))


def manifest(arguments):
    lines = [f"{file_digest(path)}  {path}" for path in inputs(arguments)]
    lines.append(f"tool  {arguments.tool}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "show"])
    parser.add_argument("stamp")
    parser.add_argument("files", nargs="*", help="further inputs")
    parser.add_argument("--config", action="append", default=[], help="sign-off configuration, read with its includes")
    parser.add_argument("--tool", default="", help="version of the command that the stamp vouches for")
    arguments = parser.parse_intermixed_args()

    current = manifest(arguments)
    if arguments.action == "show":
        sys.stdout.write(current)
        return 0
    # Compare with the stamp of the last passing run
    if not os.path.isfile(arguments.stamp):
        print(f"signoff_stamp: no stamp {arguments.stamp}, the step runs")
        return 1
    with open(arguments.stamp) as handle:
        recorded = handle.read()
    if recorded == current:
        print(f"signoff_stamp: {arguments.stamp} holds for the same inputs, the step is skipped")
        return 0
    old = set(recorded.splitlines())
    changed = [line.split("  ", 1)[-1] for line in current.splitlines() if line not in old]
    print(f"signoff_stamp: {len(changed)} inputs changed since {arguments.stamp}, the step runs: {' '.join(changed[:5])}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
