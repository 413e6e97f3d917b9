#!/usr/bin/env python3
# ============================================================================
# bench_runs.py : bench runs and sources of a design description
# ============================================================================

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"bench runs: {message}", file=sys.stderr)
    sys.exit(1)


def read_design(path):
    try:
        design = json.loads(Path(path).read_text())
        bench = design["bench"]
        return design, bench
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path} has no readable bench ({error})")


def run_name(plusargs):
    """+test=reset +seed=2 gives reset_seed2."""
    words = []
    for word in plusargs.split():
        key, _, value = word.lstrip("+").partition("=")
        words.append(value if key == "test" else key + value)
    return "_".join(words)


def runs(path):
    design, bench = read_design(path)
    period = design["clocks"][0]["period_ns"] if design.get("clocks") else None
    named = {}
    for plusargs in bench.get("plusargs") or []:
        name = run_name(plusargs)
        if not name or name in named:
            fail(f"{path}: run '{plusargs}' has no name of its own")
        # Sign-off adds the first clock's period last, and so does the comparison.
        named[name] = plusargs + (f" +period_ns={period}" if period else "")
    if not named:
        fail(f"{path} lists no bench run")
    return named


def main():
    parser = argparse.ArgumentParser(description="print a design description's bench runs or sources")
    parser.add_argument("what", choices=["names", "plusargs", "sources", "data"])
    parser.add_argument("design", nargs="+")
    parser.add_argument("--run", help="the run whose plusargs are printed")
    options = parser.parse_args()

    if options.what == "names":
        print(" ".join(name for design in options.design for name in runs(design)))
    elif options.what == "plusargs":
        for design in options.design:
            named = runs(design)
            if options.run in named:
                print(named[options.run])
                return
        fail(f"no run named {options.run} in {' '.join(options.design)}")
    elif options.what == "sources":
        design, bench = read_design(options.design[0])
        print(" ".join(design["files"] + bench["files"]))
    else:
        design, bench = read_design(options.design[0])
        files = [str(file) for folder in bench.get("data") or [] for file in sorted(Path(folder).rglob("*"))
                 if file.is_file()]
        print(" ".join(files))


if __name__ == "__main__":
    main()
