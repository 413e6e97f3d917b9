#!/usr/bin/env python3
# ============================================================================
# reset_netlist_fault.py : netlist copy with one register reset rewired
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"reset fault: {message}", file=sys.stderr)
    sys.exit(1)


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def main():
    parser = argparse.ArgumentParser(description="Connect one register's reset pin to another net.")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--register", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--net", required=True)
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    pattern = r"^\s*\w+\s+" + re.escape(escaped(options.register)) + r"\s*\(.*?\);"
    matches = list(re.finditer(pattern, text, re.M | re.S))
    if len(matches) != 1:
        fail(f"{len(matches)} instances named {options.register}")
    start, end = matches[0].span()
    statement = text[start:end]
    changed, count = re.subn(r"\." + options.pin + r"\((?:\\\S+ |[^()]*)\)", f".{options.pin}({options.net})", statement)
    if count != 1:
        fail(f"{count} {options.pin} pins on {options.register}")
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    Path(options.out).write_text(text[:start] + changed + text[end:])
    print(f"reset fault: {options.register} {options.pin} now on {options.net}")


if __name__ == "__main__":
    main()
