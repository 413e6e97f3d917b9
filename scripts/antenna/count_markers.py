# ============================================================================
# count_markers.py : verdict of the strict antenna check from its report
# ============================================================================

"""Reads a KLayout report database and prints one line per rule with
markers, then the verdict. Exits 0 only if the report was read, names the
antenna rules, and holds no marker; a missing or unreadable report fails."""

import sys
import xml.etree.ElementTree as ET


def main(path, label):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"ANTENNA FAIL {label}: report {path} unreadable: {error}")
        return 1
    categories = [c.findtext("name") for c in root.iter("category")]
    if not any(name and name.startswith("Ant.") for name in categories):
        print(f"ANTENNA FAIL {label}: report {path} names no antenna rule")
        return 1
    counts = {}
    items = root.find("items")
    for item in (items if items is not None else []):
        name = (item.findtext("category") or "").strip("'")
        counts[name] = counts.get(name, 0) + 1
    for name, count in sorted(counts.items()):
        print(f"  {name:20s} {count} markers")
    total = sum(counts.values())
    if total:
        print(f"ANTENNA FAIL {label}: {total} markers in {len(counts)} rules")
        return 1
    print(f"ANTENNA PASS {label}: {len(categories)} rules, no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
