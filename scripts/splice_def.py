#!/usr/bin/env python3
"""Splice rerouted nets into a DEF"""

import argparse
import collections
import sys

from compare_masks import DefError, Design, NetParser, default_lef, line_tokens, read_technology, read_via

TOP_LAYER = "M4"


def read_lines(path):
    # Keep every byte of the base, line ends included.
    with open(path, encoding="utf-8", errors="surrogateescape", newline="") as stream:
        return stream.readlines()


def section(lines, name, path, required=True):
    """Line index of a section's header and of its END, and the line range of each entry."""
    start = None
    for index, line in enumerate(lines):
        tokens = line.split()
        if start is None and tokens[:1] == [name] and len(tokens) == 3 and tokens[2] == ";":
            start = index
        elif start is not None and tokens == ["END", name]:
            break
    else:
        if start is None and not required:
            return None, None, {}
        raise DefError(f"{path}: no complete {name} section")
    end = index
    entries = {}
    index = start + 1
    while index < end:
        tokens = line_tokens(lines[index])
        if not tokens:
            index += 1
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"{path}: line {index + 1}: expected an entry of {name}")
        first = index
        while not tokens or tokens[-1] != ";":
            index += 1
            if index >= end:
                raise DefError(f"{path}: line {first + 1}: entry without ';'")
            tokens = line_tokens(lines[index])
        if entry_name(lines[first]) in entries:
            raise DefError(f"{path}: line {first + 1}: {entry_name(lines[first])} appears twice in {name}")
        entries[entry_name(lines[first])] = (first, index)
        index += 1
    return start, end, entries


def entry_name(line):
    return line.split()[1]


def entry_tokens(lines, span):
    tokens = []
    for line in lines[span[0]:span[1] + 1]:
        tokens.extend(line_tokens(line))
    return tokens


def main():
    parser = argparse.ArgumentParser(description="Replace the NETS entries of the listed nets by the rerouted ones.")
    parser.add_argument("--base", required=True, help="patched DEF")
    parser.add_argument("--routed", required=True, help="DEF of the reroute session")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append", help="technology LEF (default: the platform's)")
    arguments = parser.parse_args()

    try:
        technology = read_technology(arguments.lef or default_lef())
        top = technology.index(TOP_LAYER)
        with open(arguments.nets) as stream:
            names = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
        if not names:
            raise DefError(f"{arguments.nets} lists no net")
        if len(set(names)) != len(names):
            raise DefError(f"{arguments.nets} lists a net twice")

        print(f"splice_def: reading {arguments.base}", flush=True)
        base = read_lines(arguments.base)
        base_start, _, base_nets = section(base, "NETS", arguments.base)
        _, _, base_vias = section(base, "VIAS", arguments.base, required=False)
        print(f"splice_def: reading {arguments.routed}", flush=True)
        routed = read_lines(arguments.routed)
        _, _, routed_nets = section(routed, "NETS", arguments.routed)
        _, _, routed_vias = section(routed, "VIAS", arguments.routed, required=False)

        # Read the via definitions of both
        base_design = Design()
        for name, span in base_vias.items():
            read_via(base_design, entry_tokens(base, span), span[0] + 1, technology)
        routed_design = Design()
        for name, span in routed_vias.items():
            read_via(routed_design, entry_tokens(routed, span), span[0] + 1, technology)
        net_parser = NetParser(technology, routed_design.vias)

        # Check each listed net
        replacements = {}
        for name in names:
            if name not in base_nets:
                raise DefError(f"net {name} is not in NETS of {arguments.base}")
            if name not in routed_nets:
                raise DefError(f"net {name} is not in NETS of {arguments.routed}")
            old = net_parser.parse(entry_tokens(base, base_nets[name]), base_nets[name][0] + 1, False)
            new = net_parser.parse(entry_tokens(routed, routed_nets[name]), routed_nets[name][0] + 1, False)
            if collections.Counter(old.connections) != collections.Counter(new.connections):
                raise DefError(f"net {name} connects {sorted(old.connections)} in the base "
                               f"but {sorted(new.connections)} after routing")
            if collections.Counter(old.attributes) != collections.Counter(new.attributes):
                raise DefError(f"net {name} has {old.attributes} in the base but {new.attributes} after routing")
            if len(new.connections) > 1 and not new.shapes:
                raise DefError(f"net {name} has no routing in {arguments.routed}")
            above = collections.defaultdict(list)
            for layer, key in new.shapes:
                if technology.index(layer) > top:
                    kind = f"via {key.split()[1]}" if key.startswith("via ") else "wire"
                    if layer not in above[kind]:
                        above[kind].append(layer)
                if key.startswith("via "):
                    via = key.split()[1]
                    if via in routed_design.via_texts and base_design.via_texts.get(via) != routed_design.via_texts[via]:
                        raise DefError(f"net {name} uses via {via}, which the base does not define alike")
            if above:
                shapes = ", ".join(f"{kind} on {' '.join(sorted(layers, key=technology.index))}"
                                   for kind, layers in above.items())
                raise DefError(f"net {name} reaches above {TOP_LAYER} in {arguments.routed}: {shapes}")
            span = routed_nets[name]
            replacements[base_nets[name][0]] = (base_nets[name][1], routed[span[0]:span[1] + 1])
            print(f"splice_def: {name}: {len(new.connections)} pins, {len(new.shapes)} shapes "
                  f"in place of {len(old.shapes)}")
    except (DefError, OSError) as error:
        print(f"splice_def: FAIL: {error}", file=sys.stderr)
        return 1

    # Write the base with the rerouted entries
    count = len(base_nets)
    header = base[base_start]
    declared = int(header.split()[1])
    if declared != count:
        ending = header[len(header.rstrip("\r\n")):]
        header = f"NETS {count} ;{ending}"
        print(f"splice_def: NETS count corrected from {declared} to {count}")
    with open(arguments.out, "w", encoding="utf-8", errors="surrogateescape", newline="") as stream:
        index = 0
        while index < len(base):
            if index == base_start:
                stream.write(header)
                index += 1
            elif index in replacements:
                last, lines = replacements[index]
                stream.writelines(lines)
                index = last + 1
            else:
                stream.write(base[index])
                index += 1
    print(f"splice_def: wrote {arguments.out} with {len(replacements)} rerouted nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
