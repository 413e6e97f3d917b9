#!/usr/bin/env python3
# ============================================================================
# release_rtl.py : renamed copy of a released partition's RTL
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

DECLARATION = re.compile(r"^\s*(?:module|package|interface)\s+(\w+)", re.M)


def fail(message):
    print(f"release RTL: {message}", file=sys.stderr)
    sys.exit(1)


def git(*arguments, missing):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{missing} ({result.stderr.strip() or 'git ' + arguments[0] + ' failed'})")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="write a release's partition RTL with every module and package renamed")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--design", required=True, help="design description, read at the commit")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    commit = git("rev-parse", "--verify", "--quiet", f"{options.commit}^{{commit}}",
                 missing=f"commit {options.commit} is not in this repository").strip()
    if commit != options.commit:
        fail(f"{options.commit} is not a full commit hash (git gives {commit})")

    try:
        files = json.loads(git("show", f"{commit}:{options.design}",
                               missing=f"{options.design} is not in commit {commit[:7]}"))["files"]
    except (ValueError, KeyError) as error:
        fail(f"{options.design} at {commit[:7]} has no readable file list ({error})")
    if not files:
        fail(f"{options.design} at {commit[:7]} lists no file")

    sources = {name: git("show", f"{commit}:{name}", missing=f"{name} is not in commit {commit[:7]}")
               for name in files}

    # Every module and package that the release declares
    declared = []
    for name, text in sources.items():
        declared += DECLARATION.findall(text)
    if len(set(declared)) != len(declared):
        fail(f"a name is declared twice in {options.design} at {commit[:7]}")
    if not declared:
        fail(f"no module or package in {options.design} at {commit[:7]}")

    pattern = re.compile(r"\b(" + "|".join(sorted(declared, key=len, reverse=True)) + r")\b")

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.sv"):
        old.unlink()

    written = []
    for name, text in sources.items():
        renamed = pattern.sub(lambda match: options.prefix + match.group(1), text)
        left = [word for word in DECLARATION.findall(renamed) if not word.startswith(options.prefix)]
        if left:
            fail(f"{name}: {', '.join(left)} not renamed")
        target = out / (options.prefix + Path(name).name)
        header = f"// Written by scripts/compare/release_rtl.py from {name} at commit {commit}\n"
        target.write_text(header + renamed)
        written.append(str(target))

    (out / "files.f").write_text("\n".join(written) + "\n")
    print(f"release RTL: {len(written)} files of {options.design} at {commit[:7]}, "
          f"{len(declared)} modules and packages renamed {options.prefix}*")


if __name__ == "__main__":
    main()
