#!/usr/bin/env python3
# ============================================================================
# frozen_list.py : removed cells in the ECO's [frozen] exceptions
# ============================================================================

import argparse
import re
import sys

BEGIN = "  # cells removed by the stage, written from its eco_removed.txt"
END = "  # end of cells removed by the stage"
PER_LINE = 6


def removed_cells(path):
    with open(path) as handle:
        return sorted({line.strip() for line in handle if line.strip()})


def block_bounds(lines, path):
    try:
        first = lines.index(BEGIN)
        last = lines.index(END, first)
    except ValueError:
        sys.exit(f"frozen list: {path} has no block of removed cells under [frozen]")
    return first, last


def listed_cells(lines, first, last):
    return sorted(re.findall(r'"([^"]+)"', "\n".join(lines[first + 1:last])))


def block_lines(cells):
    quoted = [f'"{cell}"' for cell in cells]
    return ["  " + ", ".join(quoted[start:start + PER_LINE]) + ","
            for start in range(0, len(quoted), PER_LINE)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("--removed", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    cells = removed_cells(args.removed)
    with open(args.config) as handle:
        lines = handle.read().split("\n")
    first, last = block_bounds(lines, args.config)

    # Write
    if args.action == "write":
        lines[first + 1:last] = block_lines(cells)
        with open(args.config, "w") as handle:
            handle.write("\n".join(lines))
        print(f"frozen list: {len(cells)} removed cells written to {args.config}")
        return

    # Check
    listed = listed_cells(lines, first, last)
    missing = sorted(set(cells) - set(listed))
    stale = sorted(set(listed) - set(cells))
    if missing or stale:
        print(f"FROZEN LIST FAIL {args.config}: {len(missing)} removed cells not listed, "
              f"{len(stale)} listed but not removed")
        for cell in missing[:10]:
            print(f"  not listed: {cell}")
        for cell in stale[:10]:
            print(f"  not removed: {cell}")
        print("  make eco-frozen-list writes the list from the stage's")
        sys.exit(1)
    print(f"FROZEN LIST PASS {args.config}: {len(cells)} removed cells, as the stage removed them")


if __name__ == "__main__":
    main()
