#!/usr/bin/env python3
"""Copy the top floorplan's feed points into a sign-off configuration.

The top's power grid stage writes feed_points.toml (one sources.NET list per
supply) into its build folder. This script replaces the sources.NET lists of
the [power] table of each configuration named with that file's lists, or with
--check fails when they differ.

    scripts/feed_points.py build/rap_top/feed_points.toml signoff/rap_top.toml ...
    scripts/feed_points.py --check build/rap_top/feed_points.toml signoff/rap_top.toml ...
"""
import re
import sys

LIST = re.compile(r'^sources\.(\w+) = \[\n(?:.*\n)*?\]\n', re.M)


def lists(text):
    found = {m.group(1): m.group(0) for m in LIST.finditer(text)}
    return found


def main(argv):
    check = '--check' in argv
    args = [a for a in argv if a != '--check']
    if len(args) < 2:
        print(__doc__)
        return 2
    with open(args[0]) as f:
        fresh = lists(f.read())
    if not fresh:
        print(f'feed points: no sources lists in {args[0]}')
        return 1
    status = 0
    for path in args[1:]:
        with open(path) as f:
            text = f.read()
        old = lists(text)
        if set(old) != set(fresh):
            print(f'feed points: {path} has lists for {sorted(old)}, the floorplan for {sorted(fresh)}')
            status = 1
            continue
        new = LIST.sub(lambda m: fresh[m.group(1)], text)
        if new == text:
            print(f'feed points: {path} holds the floorplan\'s {sum(v.count("[") - 1 for v in fresh.values())} points')
        elif check:
            print(f'feed points: {path} differs from {args[0]}; run scripts/feed_points.py without --check')
            status = 1
        else:
            with open(path, 'w') as f:
                f.write(new)
            print(f'feed points: wrote {path}')
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
