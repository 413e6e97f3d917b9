#!/usr/bin/env python3
# ============================================================================
# four_state_unreset.py : RTL copy with one register's reset removed
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="copy an RTL file without the reset value of one register")
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("copy")
    options = parser.parse_args()

    lines = Path(options.source).read_text().splitlines(keepends=True)
    assignment = re.compile(r"^\s*" + re.escape(options.register) + r"\s*<=")
    kept = []
    removed = 0
    in_reset = False
    for line in lines:
        if re.match(r"^\s*if \(!rst_n\) begin", line):
            in_reset = True
        elif in_reset and re.match(r"^\s*end\b", line):
            in_reset = False
        if in_reset and assignment.match(line):
            removed += 1
            continue
        kept.append(line)

    if removed != 1:
        print(f"four-state fault: {removed} reset assignments of {options.register} in {options.source}",
              file=sys.stderr)
        sys.exit(1)
    Path(options.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(options.copy).write_text("".join(kept))
    print(f"four-state fault: {options.register} in {options.source} keeps no reset value")


if __name__ == "__main__":
    main()
