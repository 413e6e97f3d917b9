#!/usr/bin/env python3
# ============================================================================
# sram_reads.py : each SRAM's read slack into its capture bank, by corner
# ============================================================================
"""Worst setup and hold slack of each macro's read paths at each corner.

Usage: sram_reads.py TIMING_MODE_DIR

TIMING_MODE_DIR is one mode's folder of sign-off's timing check (for
example build/signoff/rap_group/timing/func), holding a folder for each
corner with its sta.tsv. A read path starts at a macro's data output
(A_DOUT or B_DOUT) and ends at its capture bank. Prints one row a macro
with the worst setup and hold slack and the endpoint count at each corner.
Fails on a corner without sta.tsv, an unread row, or a macro missing from
a corner.
"""
import glob
import os
import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    corners = sorted(d for d in glob.glob(os.path.join(sys.argv[1], "*")) if os.path.isdir(d))
    if not corners:
        sys.exit(f"sram reads: no corner folder in {sys.argv[1]}")
    table = defaultdict(dict)
    names = []
    for folder in corners:
        corner = os.path.basename(folder)
        path = os.path.join(folder, "sta.tsv")
        if not os.path.exists(path):
            sys.exit(f"sram reads: {path} is missing")
        names.append(corner)
        with open(path) as f:
            for line in f:
                cols = line.rstrip("\n").split("\t")
                if cols[0] != "slack" or cols[2] not in ("setup", "hold"):
                    continue
                if len(cols) != 7:
                    sys.exit(f"sram reads: unread row in {path}: {line.strip()}")
                m = re.match(r"(.*)\.u_macro/([AB])_DOUT", cols[6])
                if not m:
                    continue
                key = (m.group(1), cols[2])
                slack = float(cols[4])
                worst, ends = table[key].get(corner, (None, 0))
                table[key][corner] = (slack if worst is None else min(worst, slack), ends + 1)
    macros = sorted({k[0] for k in table})
    if not macros:
        sys.exit("sram reads: no read path from a macro's data output")
    head = "".join(f"  {c.split('_')[0] + ' ' + s:>16s}" for c in names for s in ("setup", "hold"))
    print(f"{'macro':16s}{head}")
    for macro in macros:
        row = ""
        for corner in names:
            for side in ("setup", "hold"):
                if corner not in table[(macro, side)]:
                    sys.exit(f"sram reads: {macro} has no {side} row at {corner}")
                worst, ends = table[(macro, side)][corner]
                row += f"  {worst:+10.3f} ({ends:3d})"
        print(f"{macro:16s}{row}")


if __name__ == "__main__":
    main()
