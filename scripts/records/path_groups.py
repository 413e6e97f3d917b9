#!/usr/bin/env python3
# ============================================================================
# path_groups.py : setup endpoints grouped by unit and path class
# ============================================================================
"""Group the setup endpoints of a timing run by unit and path class.

Usage: path_groups.py STA_TSV [--top]

STA_TSV is the tab-separated endpoint list that sign-off's timing check
writes for one mode and corner (its 'slack max setup' rows: endpoint and
worst startpoint of each). Each endpoint goes to one group:

- SRAM read MACRO: the path starts at a macro's data output;
- SRAM inputs MACRO: it ends at a macro's pin;
- partition pins: it starts or ends at a port (in the top: at a
  partition's pin, u_groupN/..., or at a top port);
- otherwise the unit that holds the endpoint, with the partition's path
  classes named: MAC lanes (beamformer), correlator (pulse compressor),
  power stage, integrator, pass control, settings, and the top's units,
  the broadcast spine's hops among them.

Prints one row a group: endpoints, failing endpoints, their total negative
slack and the worst slack with its path. Fails on a file with no setup row
or a row it cannot read.
"""
import re
import sys
from collections import defaultdict

CLASSES = {
    "u_beamformer": "MAC lanes (u_beamformer)",
    "u_compressor": "correlator (u_compressor)",
    "u_power_stage": "power stage (u_power_stage)",
    "u_integrator": "integrator (u_integrator)",
    "u_pass_control": "pass control (u_pass_control)",
    "u_settings": "settings (u_settings)",
    "u_broadcast": "spine hops (u_broadcast)",
}


def unit(pin):
    name = pin.split("/")[0]
    return name.split(".")[0]


def is_port(pin):
    return "/" not in pin


def classify(end, start, top):
    if re.search(r"\.u_macro/[AB]_DOUT", start):
        return "SRAM read " + start.split(".u_macro")[0]
    if ".u_macro/" in end:
        return "SRAM inputs " + end.split(".u_macro")[0]
    if is_port(start) or is_port(end):
        return "pins: top ports" if top else "pins: partition ports"
    if top and (re.match(r"u_group\d+/", start) or re.match(r"u_group\d+/", end)):
        return "pins: partition pins"
    u = unit(end)
    if u.startswith("spare_"):
        return "spare islands"
    return CLASSES.get(u, u)


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    top = "--top" in sys.argv[1:]
    if len(args) != 1:
        sys.exit(__doc__)
    groups = defaultdict(lambda: {"ends": 0, "fail": 0, "tns": 0.0, "worst": None})
    rows = 0
    with open(args[0]) as f:
        for line in f:
            cols = line.rstrip("\n").split("\t")
            if cols[:3] != ["slack", "max", "setup"]:
                continue
            if len(cols) != 7:
                sys.exit(f"path groups: unread row: {line.strip()}")
            slack = float(cols[4])
            end, start = cols[5], cols[6]
            g = groups[classify(end, start, top)]
            g["ends"] += 1
            if slack < 0:
                g["fail"] += 1
                g["tns"] += slack
            if g["worst"] is None or slack < g["worst"][0]:
                g["worst"] = (slack, start, end)
            rows += 1
    if rows == 0:
        sys.exit(f"path groups: no setup row in {args[0]}")
    print(f"{'group':38s} {'ends':>6s} {'fail':>5s} {'tns ns':>8s} {'worst ns':>9s}  worst path")
    for name, g in sorted(groups.items(), key=lambda kv: kv[1]["worst"][0]):
        s, a, b = g["worst"]
        print(f"{name:38s} {g['ends']:6d} {g['fail']:5d} {g['tns']:8.3f} {s:+9.3f}  {a} -> {b}")
    fail = sum(g["fail"] for g in groups.values())
    print(f"{'all':38s} {rows:6d} {fail:5d}")


if __name__ == "__main__":
    main()
