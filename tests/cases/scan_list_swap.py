#!/usr/bin/env python3
# ============================================================================
# scan_list_swap.py : chain list copy with two neighbours swapped
# ============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--index", type=int, required=True, help="place in the chain of the first of the two")
    options = parser.parse_args()

    lines = open(options.chains).read().splitlines()
    places = [number for number, line in enumerate(lines) if line.split(None, 1)[0] == str(options.chain)]
    if options.index + 1 >= len(places):
        print(f"scan list swap: chain {options.chain} has {len(places)} flops", file=sys.stderr)
        sys.exit(1)
    first, second = places[options.index], places[options.index + 1]
    lines[first], lines[second] = lines[second], lines[first]
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan list swap: {lines[second].split(None, 1)[1]} and {lines[first].split(None, 1)[1]} swapped")


if __name__ == "__main__":
    main()
