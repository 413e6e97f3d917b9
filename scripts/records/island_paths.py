#!/usr/bin/env python3
# ============================================================================
# island_paths.py : spare islands that stand between the ends of close paths
# ============================================================================
"""Count, for each spare island, the close setup paths that it stands in.

Usage: island_paths.py DEF STA_TSV [SLACK_NS]

A path is close when its setup slack in STA_TSV (sign-off's endpoint list
for one mode and corner) is under SLACK_NS (default 1.0). It stands on the
box between its startpoint and endpoint, as placed in DEF (ports at their
pins), grown by 10 um each way; an island stands in the path when its
centre lies in that box. Prints each island with the number of close paths
through it and the worst of their slacks, and the totals. Fails on a
missing instance or an unread row.
"""
import re
import sys
from collections import defaultdict

GROW = 10.0


def read_def(path):
    cells, ports, units = {}, {}, 1000.0
    section = None
    with open(path) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "c"
            elif line.startswith("PINS"):
                section = "p"
            elif line.startswith("END "):
                section = None
            if section == "c":
                m = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if m:
                    cells[m.group(1).replace("\\", "")] = (int(m.group(2)) / units, int(m.group(3)) / units)
            elif section == "p":
                m = re.match(r"\s*- (\S+) ", line)
                if m:
                    current = m.group(1).replace("\\", "")
                m = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if m:
                    ports[current] = (int(m.group(1)) / units, int(m.group(2)) / units)
    return cells, ports


def where(pin, cells, ports):
    if "/" not in pin:
        return ports.get(pin)
    return cells.get(pin.rsplit("/", 1)[0])


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else 1.0
    cells, ports = read_def(sys.argv[1])
    islands = defaultdict(list)
    for name, xy in cells.items():
        m = re.match(r"spare_([a-z_]+\d+)_", name)
        if m:
            islands[m.group(1)].append(xy)
    if not islands:
        sys.exit("island paths: no spare cell in the DEF")
    centres = {k: (sum(p[0] for p in v) / len(v), sum(p[1] for p in v) / len(v)) for k, v in islands.items()}
    hits = {k: [] for k in centres}
    close = 0
    with open(sys.argv[2]) as f:
        for line in f:
            cols = line.rstrip("\n").split("\t")
            if cols[:3] != ["slack", "max", "setup"]:
                continue
            if len(cols) != 7:
                sys.exit(f"island paths: unread row: {line.strip()}")
            slack = float(cols[4])
            if slack >= limit:
                continue
            a, b = where(cols[6], cells, ports), where(cols[5], cells, ports)
            if a is None or b is None:
                sys.exit(f"island paths: no place for {cols[6]} or {cols[5]}")
            close += 1
            x1, x2 = min(a[0], b[0]) - GROW, max(a[0], b[0]) + GROW
            y1, y2 = min(a[1], b[1]) - GROW, max(a[1], b[1]) + GROW
            for k, (x, y) in centres.items():
                if x1 <= x <= x2 and y1 <= y <= y2:
                    hits[k].append((slack, cols[5]))
    print(f"close paths (setup slack under {limit:.2f} ns): {close}")
    print(f"{'island':14s} {'x um':>8s} {'y um':>8s} {'paths':>6s} {'worst ns':>9s}  worst endpoint")
    total = 0
    for k in sorted(centres):
        x, y = centres[k]
        h = sorted(hits[k])
        total += len(h)
        worst = f"{h[0][0]:+9.3f}  {h[0][1]}" if h else f"{'-':>9s}"
        print(f"{k:14s} {x:8.1f} {y:8.1f} {len(h):6d} {worst}")
    print(f"{'all':14s} {'':8s} {'':8s} {total:6d}")


if __name__ == "__main__":
    main()
