# ============================================================================
# views_check.py : hand-off GDS and LEF read back in KLayout
# ============================================================================

import argparse
import csv
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--edges", required=True, help="edges that may carry signal pins, such as west,north")
parser.add_argument("--supplies", default="VDD VSS")
parser.add_argument("--pins", help="pin order to hold against the LEF")
parser.add_argument("--partition", help="partition placed in this level's GDS")
parser.add_argument("--copies", type=int, default=0)
args = parser.parse_args()

faults = []
notes = []


def fail(message):
    faults.append(message)


# ----------------------------------------------------------------------------
# Netlist ports
# ----------------------------------------------------------------------------

# Bit names of the level's ports, from the declarations of its module
with open(args.netlist) as stream:
    text = stream.read()
module = re.search(rf"^module {re.escape(args.level)}\b(.*?)^endmodule", text, re.S | re.M)
if module is None:
    print(f"HANDOFF-ERROR {args.netlist} has no module {args.level}")
    sys.exit(1)
ports = {}
for direction, msb, lsb, names in re.findall(
        r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(1), re.M):
    for name in (part.strip() for part in names.split(",")):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
if not ports:
    fail(f"no ports found in {args.netlist}")
supplies = set(args.supplies.split())


def compare_names(found, what):
    missing = sorted(set(ports) - found)
    extra = sorted(found - set(ports) - supplies)
    if missing:
        fail(f"{what}: {len(missing)} netlist ports missing, such as {', '.join(missing[:5])}")
    if extra:
        fail(f"{what}: {len(extra)} names that are no netlist port, such as {', '.join(extra[:5])}")
    if not supplies <= found:
        fail(f"{what}: supplies {', '.join(sorted(supplies - found))} missing")


def read_layout(path, what):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{what} {path} does not read: {error}")
        return None, None
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.level:
        fail(f"{what} {path} has top cells {[cell.name for cell in tops]}, not {args.level} alone")
        return layout, None
    return layout, tops[0]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

lef, macro = read_layout(args.lef, "LEF")
outline = None
lef_pins = {}
if macro is not None:
    for index in lef.layer_indexes():
        name = lef.get_info(index).name
        if name == "OUTLINE":
            outline = macro.bbox_per_layer(index)
        elif name.endswith(".LABEL"):
            for shape in macro.shapes(index).each(db.Shapes.STexts):
                lef_pins.setdefault(shape.text_string, []).append((name.split(".")[0], shape.text.position()))
    if outline is None or outline.empty():
        fail("LEF: no outline")
    compare_names(set(lef_pins), "LEF pins")
    obstructed = sorted(lef.get_info(index).name.split(".")[0] for index in lef.layer_indexes()
                        if lef.get_info(index).name.endswith(".OBS") and not macro.bbox_per_layer(index).empty())
    if not obstructed:
        fail("LEF: no obstructions")

    # Every signal pin shape lies on one of the allowed edges
    edges = set(args.edges.split(","))
    shapes = {}
    for index in lef.layer_indexes():
        name = lef.get_info(index).name
        if name.endswith(".PIN"):
            for shape in macro.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons):
                shapes.setdefault(name.split(".")[0], []).append(shape.bbox())
    misplaced = []
    centres = {}
    for pin, labels in lef_pins.items():
        for layer, position in labels:
            box = next((box for box in shapes.get(layer, []) if box.contains(position)), None)
            if box is None:
                fail(f"LEF: pin {pin} has no shape under its label on {layer}")
                continue
            centres[pin] = (layer, box.center())
            if pin in supplies or outline is None:
                continue
            touches = {"west": box.left == outline.left, "east": box.right == outline.right,
                       "south": box.bottom == outline.bottom, "north": box.top == outline.top}
            if not any(touches[edge] for edge in edges):
                misplaced.append(pin)
    if misplaced:
        fail(f"LEF: {len(misplaced)} signal pins off the {args.edges} edges, such as {', '.join(sorted(misplaced)[:5])}")
    notes.append(f"LEF {args.lef}: macro {args.level} {outline.width() * lef.dbu:.3f} x {outline.height() * lef.dbu:.3f} um,"
                 f" {len(lef_pins)} pins, obstructions on {', '.join(obstructed)}")

# ----------------------------------------------------------------------------
# Pin order against the LEF
# ----------------------------------------------------------------------------

if args.pins and macro is not None:
    with open(args.pins) as stream:
        rows = list(csv.DictReader(stream))
    compare_names({row["name"] for row in rows} | supplies, "pin order")
    moved = []
    for row in rows:
        layer, centre = centres.get(row["name"], (None, None))
        x = round(float(row["x_um"]) / lef.dbu)
        y = round(float(row["y_um"]) / lef.dbu)
        if layer != row["layer"] or centre is None or abs(centre.x - x) > 1 or abs(centre.y - y) > 1:
            moved.append(row["name"])
    if moved:
        fail(f"pin order: {len(moved)} pins differ from the LEF, such as {', '.join(moved[:5])}")
    notes.append(f"pin order {args.pins}: {len(rows)} pins, names, layers and positions as in the LEF")

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

gds, top = read_layout(args.gds, "GDS")
if top is not None:
    labels = set()
    for index in gds.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    compare_names(labels, "GDS pin labels")
    extent = top.dbbox()
    if outline is not None:
        frame = outline.to_dtype(lef.dbu)
        if not (frame.contains(extent.p1) and frame.contains(extent.p2)):
            fail(f"GDS: extent {extent} reaches beyond the LEF outline {frame}")
    placements = []
    if args.partition:
        if not gds.has_cell(args.partition):
            fail(f"GDS: no cell {args.partition}")
        else:
            index = gds.cell_by_name(args.partition)
            placements = [str(inst.trans) for inst in top.each_inst() if inst.cell_index == index]
            if len(placements) != args.copies:
                fail(f"GDS: {len(placements)} placements of {args.partition}, not {args.copies}")
            if gds.cell(index).bbox().empty():
                fail(f"GDS: cell {args.partition} is empty")
    notes.append(f"GDS {args.gds}: top cell {args.level}, {gds.cells()} cells, {len(labels)} pin labels"
                 + (f", {args.partition} at {'; '.join(placements)}" if placements else ""))

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

for fault in faults:
    print(f"HANDOFF-ERROR {fault}")
for note in notes:
    print(f"  {note}")
if faults:
    print(f"READBACK FAIL {args.level} GDS and LEF: {len(faults)} faults")
    sys.exit(1)
print(f"READBACK PASS {args.level} GDS and LEF: read in KLayout, {len(ports)} netlist ports in both")
