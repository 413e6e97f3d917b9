# ============================================================================
# gds_merge.py : final DEF streamed to GDS with the kit's cells
# ============================================================================

# The inputs come as variables of klayout's -rd options. The LEF files are
# named with full paths, because a DEF read with the LEF paths of the
# technology file loses its vias with only a warning.

import sys

import pya


def fail(message):
    print(f"FLOW-ERROR {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

cell_layouts = []
for path in gds_files.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# ----------------------------------------------------------------------------
# DEF with the cells' own layouts
# ----------------------------------------------------------------------------

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 0
lefdef.macro_layouts = cell_layouts

merged = pya.Layout()
merged.read(def_file, options)
top = merged.top_cell()

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every cell that the top places, but the DEF's own via cells, must carry
# the kit's drawn layout, which LEF abstracts lack: Activ (1/0) at least.
activ = merged.find_layer(1, 0)
if activ is None:
    fail("no Activ shapes at all: the cells came in as abstracts")
placed = {instance.cell_index for instance in top.each_inst()}
abstract = set()
for index in placed:
    cell = merged.cell(index)
    if not cell.name.startswith("VIA") and cell.begin_shapes_rec(activ).at_end():
        abstract.add(cell.name)
if abstract:
    fail(f"{len(abstract)} placed cells have no drawn layout: {', '.join(sorted(abstract)[:10])}")


def shape_count(layer, datatype):
    index = merged.find_layer(layer, datatype)
    if index is None:
        return 0
    count = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        count += 1
        shapes.next()
    return count


def own_shape_count(layer, datatype):
    index = merged.find_layer(layer, datatype)
    return 0 if index is None else top.shapes(index).size()


# Signal ports of the DEF, each of which needs its pin shape in the top cell
signal_ports = 0
with open(def_file) as text:
    in_pins = False
    for line in text:
        if line.startswith("PINS "):
            in_pins = True
        elif line.startswith("END PINS"):
            break
        elif in_pins and "+ USE SIGNAL" in line:
            signal_ports += 1

# IHP layer numbers: Via1 19/0, Via4 66/0, and the pin purpose (datatype 2)
# of Metal1 to TopMetal1, which the layer map gives the ports.
PIN_LAYERS = (8, 10, 30, 50, 67, 126)
via1 = shape_count(19, 0)
via4 = shape_count(66, 0)
pins = sum(own_shape_count(layer, 2) for layer in PIN_LAYERS)
if via1 == 0 or via4 == 0:
    fail(f"vias lost in streaming: {via1} on Via1, {via4} on Via4")
if pins < signal_ports:
    fail(f"{pins} port shapes for {signal_ports} signal ports")

# Without time stamps the same layout gives the same bytes, so sign-off's
# record of its inputs still matches after a merge is redone.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
merged.write(gds_out, options)
print(f"gds: {top.name} with {len(placed)} distinct cells placed, {via1} Via1 and {via4} Via4 cuts, "
      f"{pins} port shapes for {signal_ports} signal ports, written to {gds_out}")
