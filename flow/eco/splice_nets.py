#!/usr/bin/env python3
# ============================================================================
# splice_nets.py : routed nets copied into the patched DEF
# ============================================================================

import argparse
import re
import sys


def fail(message):
    print(f"FLOW-ERROR {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def read_lines(path):
    with open(path) as text:
        return text.readlines()


def section(lines, name):
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{name} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {name}"))
    return start, end


# Each entry of NETS runs from its "- name" line to the line that ends in ";".
def net_entries(lines, start, end):
    entries = {}
    index = start + 1
    while index < end:
        if not lines[index].lstrip().startswith("- "):
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = lines[first].split()[1].replace("\\", "")
        entries[name] = (first, index + 1)
        index += 1
    return entries


def connections(lines, span):
    text = "".join(lines[span[0]:span[1]])
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+", 1)[0]))


def via_names(lines):
    start, end = section(lines, "VIAS")
    return {line.split()[1] for line in lines[start + 1:end] if line.lstrip().startswith("- ")}


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--drop-rule", help="non-default rule of the scratch session, dropped from the nets")
    arguments = parser.parse_args()

    patched = read_lines(arguments.patched)
    routed = read_lines(arguments.routed)
    touched = [name.strip() for name in open(arguments.nets) if name.strip()]

    # The router may only use vias that the patched DEF already defines.
    extra_vias = via_names(routed) - via_names(patched)
    if extra_vias:
        fail(f"the routed DEF defines vias that the patched one lacks: {' '.join(sorted(extra_vias))}")

    patched_nets = net_entries(patched, *section(patched, "NETS"))
    routed_nets = net_entries(routed, *section(routed, "NETS"))
    replacements = {}
    for name in touched:
        if name not in patched_nets or name not in routed_nets:
            fail(f"net {name} is missing from the patched or the routed DEF")
        if connections(patched, patched_nets[name]) != connections(routed, routed_nets[name]):
            fail(f"net {name} has other pins in the routed DEF")
        span = routed_nets[name]
        if not any("ROUTED" in line for line in routed[span[0]:span[1]]):
            fail(f"net {name} has no wiring in the routed DEF")
        entry = routed[span[0]:span[1]]
        if arguments.drop_rule:
            entry = [line.replace(f" + NONDEFAULTRULE {arguments.drop_rule}", "") for line in entry]
            if any(f"NONDEFAULTRULE {arguments.drop_rule}" in line for line in entry):
                fail(f"net {name}: the rule {arguments.drop_rule} stands on a line of its own")
        replacements[patched_nets[name][0]] = (patched_nets[name][1], entry)

    spliced = []
    index = 0
    while index < len(patched):
        if index in replacements:
            end, entry = replacements[index]
            spliced.extend(entry)
            index = end
        else:
            spliced.append(patched[index])
            index += 1
    with open(arguments.out, "w") as text:
        text.writelines(spliced)
    print(f"splice: wiring of {len(replacements)} nets copied into {arguments.out}")


if __name__ == "__main__":
    main()
