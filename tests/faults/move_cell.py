#!/usr/bin/env python3
# ============================================================================
# move_cell.py : one placed cell moved in a final DEF
# ============================================================================

# deliberate test bug: moves the named cell by one site along its row, in a
# copy of the project that sign-off's faults check makes. Never run on the
# project's own build.

import re
import sys

path, name = sys.argv[1], sys.argv[2]
with open(path) as text:
    lines = text.readlines()

site = next(int(row.group(1)) for row in map(re.compile(r"^ROW .* STEP (\d+) \d+ ;").match, lines) if row)
placed = re.compile(rf"^(\s*- {re.escape(name)} \S+ .*\+ PLACED \( )(-?\d+) (-?\d+)( \).*)$")
moved = 0
for index, line in enumerate(lines):
    found = placed.match(line)
    if found:
        lines[index] = f"{found.group(1)}{int(found.group(2)) + site} {found.group(3)}{found.group(4)}\n"
        moved += 1
if moved != 1:
    sys.exit(f"move_cell: {name} is placed {moved} times in {path}")

with open(path, "w") as text:
    text.writelines(lines)
print(f"move_cell: {name} moved by {site} units in {path}")
