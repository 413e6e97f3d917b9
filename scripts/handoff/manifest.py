# ============================================================================
# manifest.py : checksums of the hand-off set and its commit
# ============================================================================

import argparse
import datetime
import hashlib
import json
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--views", nargs="+", required=True, help="files that the set must hold, from the folder")
parser.add_argument("--free", default="logs", help="subfolder whose files need no listing in --views")
parser.add_argument("--out", default="manifest.txt")
parser.add_argument("--top", required=True, help="level that the chip sees")
parser.add_argument("--top-build", required=True, help="build folder that the top is taken from")
parser.add_argument("--eco-start", help="routed top that an ECO'd top was made from")
parser.add_argument("--eco-patches", nargs="*", default=[])
parser.add_argument("--runs", nargs="+", required=True, help="whole sign-off runs that the set is taken from")
args = parser.parse_args()

folder = Path(args.folder)
manifest = folder / args.out
faults = []


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        print(f"HANDOFF-ERROR git {' '.join(words)}: {result.stderr.strip()}")
        sys.exit(1)
    return result.stdout


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

for name in args.views:
    path = folder / name
    if not path.is_file():
        faults.append(f"missing view {name}")
    elif path.stat().st_size == 0:
        faults.append(f"empty view {name}")

files = sorted(path for path in folder.rglob("*") if path.is_file() and path != manifest)
listed = set(args.views)
for path in files:
    name = path.relative_to(folder).as_posix()
    if name not in listed and not name.startswith(f"{args.free}/"):
        faults.append(f"file {name} is no view of the set")

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

runs = []
for run in args.runs:
    report_path = Path(run) / "report.json"
    try:
        report = json.loads(report_path.read_text())
    except (OSError, ValueError) as error:
        faults.append(f"unreadable sign-off report {report_path}: {error}")
        continue
    if report.get("verdict") != "PASS":
        faults.append(f"sign-off run {run} ended {report.get('verdict')}")
    runs.append(f"{report.get('name')} {report.get('verdict')} in {run}")

if faults:
    for fault in faults:
        print(f"HANDOFF-ERROR {fault}")
    print(f"MANIFEST FAIL {folder}: {len(faults)} faults")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Commit
# ----------------------------------------------------------------------------

commit = git("rev-parse", "HEAD").strip()
changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
modified = sum(1 for line in changes if not line.startswith("??"))
untracked = len(changes) - modified
if changes:
    tree = f"uncommitted changes: {modified} changed and {untracked} untracked files"
else:
    tree = "clean"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

rows = []
total = 0
for path in files:
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    size = path.stat().st_size
    total += size
    rows.append(f"{digest.hexdigest()}  {size:>12}  {path.relative_to(folder).as_posix()}")

made = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
header = [
    "Rakaposhi-RAP hand-off set",
    "",
    f"commit   {commit}",
    f"tree     {tree}",
    f"made     {made}",
    f"top      {args.top}, from {args.top_build}",
]
if args.eco_start:
    header.append(f"eco      the ECO'd top, made on the routed {args.eco_start} with {' '.join(args.eco_patches)}")
header += [f"signoff  {run}" for run in runs]
header += [
    f"files    {len(rows)}, {total} bytes",
    "",
    f"{'sha256':<64}  {'bytes':>12}  file",
]
manifest.write_text("\n".join(header + rows) + "\n")
print(f"MANIFEST PASS {folder}: {len(rows)} files, {total} bytes, top {args.top} from {args.top_build}, "
      f"commit {commit[:12]}, tree {tree}")
