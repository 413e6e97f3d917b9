# ============================================================================
# signoff_current.py : a level's whole sign-off run against today's files
# ============================================================================

import argparse
import hashlib
import json
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--name", help="sign-off name of the run, if not the level's")
parser.add_argument("--run", required=True, help="folder of the level's whole sign-off run")
parser.add_argument("--parasitics", nargs="+", required=True, help="RC corners that the hand-off takes")
parser.add_argument("--out", required=True)
args = parser.parse_args()

run = Path(args.run)
faults = []
lines = []

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

report_path = run / "report.json"
report = {}
if not report_path.is_file():
    faults.append(f"{report_path} is missing: run 'make signoff' first")
else:
    try:
        report = json.loads(report_path.read_text())
    except ValueError as error:
        faults.append(f"{report_path} does not parse: {error}")

if report:
    verdict = report.get("verdict")
    lines.append(f"run         {run}")
    lines.append(f"design      {report.get('name')} (top {report.get('top')})")
    lines.append(f"verdict     {verdict}")
    if report.get("top") != args.level:
        faults.append(f"the run's top is {report.get('top')}, not {args.level}")
    name = args.name or args.level
    if report.get("name") != name:
        faults.append(f"the run is of {report.get('name')}, not {name}")
    if verdict != "PASS":
        faults.append(f"the verdict is {verdict}, not PASS")
    if report.get("not_run"):
        faults.append(f"checks not run: {', '.join(report['not_run'])}")

# ----------------------------------------------------------------------------
# Recorded inputs
# ----------------------------------------------------------------------------

# Every file that the run recorded must still have the content it had then,
# so that no parasitics of an older layout are handed off.
inputs = report.get("inputs") if report else {}
if report and (not isinstance(inputs, dict) or not inputs):
    faults.append("the report records no inputs")
    inputs = {}
changed = []
for name, recorded in sorted(inputs.items()):
    path = Path(name)
    if not path.is_file():
        changed.append(f"{name} is missing")
    elif sha256(path) != recorded:
        changed.append(f"{name} has changed since the run")
if inputs:
    lines.append(f"inputs      {len(inputs)} recorded, {len(inputs) - len(changed)} unchanged")
for entry in changed:
    lines.append(f"  {entry}")
if changed:
    faults.append(f"{len(changed)} of the run's inputs differ from today's files: run 'make signoff' again")

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

for corner in args.parasitics:
    spef = run / "parasitics" / f"{corner}.spef"
    if not spef.is_file() or spef.stat().st_size == 0:
        faults.append(f"{spef} is missing or empty")
    else:
        lines.append(f"parasitics  {spef}  {spef.stat().st_size} bytes")

# ----------------------------------------------------------------------------
# Verdict of this check
# ----------------------------------------------------------------------------

for fault in faults:
    lines.append(f"fault: {fault}")
status = "FAIL" if faults else "PASS"
lines.append(f"SIGNOFF RUN {status} {args.name or args.level}")
Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines if faults else lines[-1:]))
sys.exit(1 if faults else 0)
