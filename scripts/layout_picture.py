# Layout picture of a placed level
# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=X.def -rd png=Y.png -rd lefs="tech.lef macro.lef ..."
# Optional: -rd size=PIXELS (the longer side, 480 by default)
# Give the technology LEF and the macros' LEFs only. With the standard-cell
# LEFs the reader draws stray black areas outside the die.
import re

import pya

# Colors of the metal layers, lowest first
METALS = {
    "M1": "#9aa7b0", "M2": "#4f86c6", "M3": "#46a35a", "M4": "#d08b2c", "M5": "#b04fb0",
    "M6": "#c94040", "M7": "#2aa6a6", "M8": "#7a5c2e", "M9": "#c7b21a",
}
SUPPLY_METALS = {"M8", "M9"}
HATCHED = 5
SRAM_FILL = "#303030"
PARTITION_FILL = "#e4e4e4"
FRAME = "#000000"


def macro_sizes(paths):
    # Read the size of every block macro in the LEFs
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            if not re.search(r"^\s*CLASS\s+BLOCK\b", body, re.M):
                continue
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    # Find the die area and the placed macros, which come before the nets
    units = 1000
    die = []
    macros = []
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                die = [(int(x) / units, int(y) / units) for x, y in points]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += line
                if ";" not in line:
                    continue
                fields = statement.split()
                statement = ""
                if len(fields) < 3 or fields[2] not in sizes:
                    continue
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", " ".join(fields))
                if place:
                    x, y, orient = int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)
                    macros.append((fields[1], fields[2], x, y, orient))
    return die, macros


lef_paths = lefs.split()
sizes = macro_sizes(lef_paths)
die, placed = read_def(def_file, sizes)
print(f"picture: {len(placed)} macros placed in {def_file}")

# Read the wires and supply straps, without cell or macro contents
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_pins = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_via_geometry = False
view = pya.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("bitmap-oversampling", "2")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Draw the SRAMs filled and the partitions as frames, each at its LEF size
# The DEF gives a macro's lower-left corner after its orientation, so a
# turned macro swaps its width and height.
sram_layer = layout.layer(pya.LayerInfo(1000, 0, "sram"))
partition_layer = layout.layer(pya.LayerInfo(1001, 0, "partition"))
die_layer = layout.layer(pya.LayerInfo(1002, 0, "die"))
dbu = layout.dbu
for name, macro, x, y, orient in placed:
    width, height = sizes[macro]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.DBox(x, y, x + width, y + height)
    layer = sram_layer if macro.startswith("fakeram") else partition_layer
    top.shapes(layer).insert(box)
if len(die) == 2:
    top.shapes(die_layer).insert(pya.DBox(die[0][0], die[0][1], die[1][0], die[1][1]))
elif die:
    top.shapes(die_layer).insert(pya.DPolygon([pya.DPoint(x, y) for x, y in die]))

# Show the partitions' area, the metals, the SRAMs and the frames, lowest first
# The top's supply layers are drawn hatched, since their wide straps would
# hide everything below them.
view.clear_layers()
styles = [("1001/0@1", PARTITION_FILL, 0, 0)]
for metal, color in METALS.items():
    found = [index for index in layout.layer_indexes() if layout.get_info(index).name == metal]
    if found:
        info = layout.get_info(found[0])
        styles.append((f"{info.layer}/{info.datatype}@1", color, HATCHED if metal in SUPPLY_METALS else 0, 0))
styles += [("1000/0@1", SRAM_FILL, 0, 0), ("1001/0@1", FRAME, 1, 2), ("1002/0@1", FRAME, 1, 1)]
for source, color, pattern, width in styles:
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#ffffff")
view.commit_config()

# Scale the picture to the die, the longer side at the given size
pixels = int(globals().get("size", 480))
extent = top.dbbox()
if die:
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    extent = pya.DBox(min(xs), min(ys), max(xs), max(ys))
scale = pixels / max(extent.width(), extent.height())
view.max_hier()
view.zoom_box(extent.enlarged(1.0 / scale, 1.0 / scale))
view.save_image(png, round(extent.width() * scale) + 2, round(extent.height() * scale) + 2)
print(f"picture: wrote {png}")
