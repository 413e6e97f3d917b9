#!/usr/bin/env python3
# ============================================================================
# eco_port_clock.py : cone patch whose one clock peer is on a port net
# ============================================================================

import argparse
import re
import sys


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch")
    parser.add_argument("out")
    parser.add_argument("--port", required=True)
    parser.add_argument("--flop-name", required=True, help="file for the new flop's name in the database")
    options = parser.parse_args()

    lines = open(options.patch).read().splitlines()

    # First new flop and the first of its clock peers
    flops = [match.group(1) for match in (re.match(r"^eco_add_register \{([^}]*)\} ", line) for line in lines) if match]
    if not flops:
        print(f"eco port clock: {options.patch} adds no flop", file=sys.stderr)
        sys.exit(1)
    flop = flops[0]
    prefix = f"eco_clock {{{flop}}} "
    clock_lines = [number for number, line in enumerate(lines) if line.startswith(prefix)]
    if len(clock_lines) != 1:
        print(f"eco port clock: {len(clock_lines)} clock lines for {flop}", file=sys.stderr)
        sys.exit(1)
    peers = re.findall(r"\{([^{}]*)\}", lines[clock_lines[0]][len(prefix):])
    if not peers:
        print(f"eco port clock: {flop} has no clock peer", file=sys.stderr)
        sys.exit(1)
    peer = peers[0]

    # The flop keeps that one peer, and the peer's clock pin moves to the
    # port's net, which its output buffer drives.
    lines[clock_lines[0]] = f"{prefix}{{{{{peer}}}}}"
    lines.append(f"eco_rewire {{{peer}}} CLK {{{{port}} {{{options.port}}}}}")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(options.flop_name, "w") as out:
        out.write(database_name(flop) + "\n")
    print(f"eco port clock: {flop} keeps the one clock peer {peer}, clocked from the {options.port} net")


if __name__ == "__main__":
    main()
