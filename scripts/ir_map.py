import csv
import re
import sys
from pathlib import Path

import numpy
import pya

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
NETS = ("VDD", "VSS")
COLOURS = ((0.0, 0x2c5fa8), (0.25, 0x6fb8d8), (0.5, 0xf2e27a), (0.75, 0xf08a3c), (1.0, 0xb01c1c))

top = Path(ir_top)
tile = Path(ir_tile)
output = Path(ir_png)
width = int(globals().get("ir_width", "1200"))
copies = [f"u_tile_{n}" for n in range(int(globals().get("ir_copies", "8")))]


def fail(text):
    print(f"MISS ir map: {text}")
    sys.exit(1)


def outline(path):
    """Die polygon of a DEF in um, and the DEF's units per um."""
    if not path.exists():
        fail(f"{path}: missing")
    units = 1000.0
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                return list(zip(numbers[0::2], numbers[1::2])), units
    fail(f"{path}: no DIEAREA")


def placements(path, units):
    """Origin of each tile copy in um, from the top's DEF."""
    found = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*- (u_tile_\d+) \S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, x, y, orientation = match.groups()
                if orientation != "N":
                    fail(f"{path}: {name} is placed {orientation}, and only N is drawn")
                found[name] = (float(x) / units, float(y) / units)
            if line.startswith("END COMPONENTS"):
                break
    return found


def voltages(path):
    """Pin positions and voltages, and the rows of the tile copies apart."""
    points = []
    copies_found = {}
    with open(path, newline="") as file:
        reader = csv.reader(file)
        if next(reader, None) != COLUMNS:
            fail(f"{path}: not a voltage file")
        for number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable row")
            if row[0] in copies:
                copies_found[row[0]] = volts
            else:
                points.append((x, y, volts))
    if not points:
        fail(f"{path}: no rows")
    return numpy.array(points), copies_found


def inside(polygon, x, y):
    """Even-odd test of points against a rectilinear polygon."""
    result = numpy.zeros(x.shape, dtype=bool)
    for (x0, y0), (x1, y1) in zip(polygon, polygon[1:] + polygon[:1]):
        if x0 == x1:
            crosses = (x < x0) & ((y0 <= y) != (y1 <= y))
            result ^= crosses
    return result


# inputs
die, units = outline(top / "layout" / "final.def")
tile_die, _ = outline(tile / "layout" / "final.def")
tile_height = max(y for x, y in tile_die)
origins = placements(top / "layout" / "final.def", units)
missing = [copy for copy in copies if copy not in origins]
if missing:
    fail(f"no placement of {', '.join(missing)} in the top's DEF")

feed = (top / "ir" / "VDD.tcl").read_text() if (top / "ir" / "VDD.tcl").exists() else ""
found = re.search(r'set ::so::volts "([0-9.]+)"', feed)
if not found:
    fail(f"{top / 'ir' / 'VDD.tcl'}: no supply")
supply = float(found.group(1))

drops = {}
tile_drops = {}
sources = {}
for net in NETS:
    path = top / "ir" / f"{net}.voltage.csv"
    if not path.exists():
        fail(f"{path}: missing")
    points, found = voltages(path)
    missing = [copy for copy in copies if copy not in found]
    if missing:
        fail(f"{path}: no row for {', '.join(missing)}")
    sign, offset = (-1, supply) if net == "VDD" else (1, 0.0)
    points[:, 2] = 100 * (offset + sign * points[:, 2]) / supply
    drops[net] = points
    tile_drops[net] = {copy: 100 * (offset + sign * volts) / supply for copy, volts in found.items()}
    script = top / "ir" / f"{net}.tcl"
    boxes = re.findall(r'\[list "\w+" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', script.read_text()) if script.exists() else []
    if not boxes:
        fail(f"{script}: no sources")
    sources[net] = [[float(value) / units for value in box] for box in boxes]

# drop on a 1 um grid
# Each bin shows the worst pin in it. The tiles are one row each in the top's files, at the
# node where their current enters, so each tile's L is shaded with that one value.
left = min(x for x, y in die)
bottom = min(y for x, y in die)
columns = int(numpy.ceil(max(x for x, y in die) - left))
rows = int(numpy.ceil(max(y for x, y in die) - bottom))
centre_x, centre_y = numpy.meshgrid(left + 0.5 + numpy.arange(columns), bottom + 0.5 + numpy.arange(rows))
tile_shapes = {copy: [(x + origins[copy][0], y + origins[copy][1]) for x, y in tile_die] for copy in copies}
grids = {}
for net in NETS:
    points = drops[net]
    column = numpy.clip((points[:, 0] - left).astype(int), 0, columns - 1)
    row = numpy.clip((points[:, 1] - bottom).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, row * columns + column, points[:, 2])
    grid = numpy.where(numpy.isinf(flat), numpy.nan, flat).reshape(rows, columns)
    for copy in copies:
        grid[inside(tile_shapes[copy], centre_x, centre_y)] = tile_drops[net][copy]
    grids[net] = grid
top_value = max(float(numpy.nanmax(grid)) for grid in grids.values())
scale = numpy.ceil(top_value / 0.25) * 0.25

# drawing
layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ir_map")
layers = {name: layout.layer(pya.LayerInfo(name)) for name in ("outline", "bumps", "text", "worst")}
images = []


def text(string, x, y, centred=False):
    label = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    if centred:
        label.halign = pya.HAlign.HAlignCenter
    cell.shapes(layers["text"]).insert(label)


def polygon(points, dy, layer):
    shape = pya.DPolygon([pya.DPoint(x, y + dy) for x, y in points])
    cell.shapes(layers[layer]).insert(shape)


def image(values, x, y, pixel):
    mapping = pya.ImageDataMapping()
    mapping.clear_colormap()
    for fraction, rgb in COLOURS:
        mapping.add_colormap_entry(fraction, rgb)
    height, length = values.shape
    shaded = pya.Image(length, height, pya.DCplxTrans(pixel, 0, False, pya.DVector(x, y)),
                       numpy.nan_to_num(values / scale).ravel().tolist())
    shaded.data_mapping = mapping
    shaded.min_value = 0.0
    shaded.max_value = 1.0
    for row, column in zip(*numpy.nonzero(numpy.isnan(values))):
        shaded.set_mask(int(column), int(row), False)
    images.append(shaded)


# one panel for each net, VDD above
panel_height = rows + 40
for index, net in enumerate(NETS):
    dy = -index * panel_height
    image(grids[net], left, bottom + dy, 1.0)
    polygon(die, dy, "outline")

    # bumps, as the outlines of their merged feed points
    feeds = pya.Region([pya.Box(pya.DBox(x0, y0 + dy, x1, y1 + dy).to_itype(layout.dbu)) for x0, y0, x1, y1 in sources[net]])
    for pad in feeds.sized(round(3 / layout.dbu)).merged().each():
        cell.shapes(layers["bumps"]).insert(pad.bbox())

    # The tile's own drop is the same in every copy, so the worst pins mark the worst placement.
    worst = max(copies, key=lambda copy: tile_drops[net][copy])
    for copy in copies:
        polygon(tile_shapes[copy], dy, "worst" if copy == worst else "outline")
        x, y = origins[copy]
        label_y = y + dy + tile_height - 30
        text(copy, x + 6, label_y)
        text(f"{tile_drops[net][copy]:.2f} %", x + 6, label_y - 12)
        if copy == worst:
            text(f"worst on {net}", x + 6, label_y - 24)
    text(f"{net}: static drop at virus power in % of {supply:g} V, at the top's cells and at each tile's pins; "
         f"squares: {net} bumps", left, bottom + dy + rows + 6)

# colour scale
bar_left = left + 0.3 * columns
bar_length = 0.4 * columns
bar_y = bottom - panel_height - 26
pixel = bar_length / 200
image(numpy.tile(numpy.linspace(0, scale, 200), (6, 1)), bar_left, bar_y, pixel)
cell.shapes(layers["outline"]).insert(pya.DBox(bar_left, bar_y, bar_left + bar_length, bar_y + 6 * pixel))
for step in range(int(round(scale / 0.25)) + 1):
    text(f"{step * 0.25:g} %", bar_left + bar_length * step * 0.25 / scale, bar_y - 12, centred=True)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for shaded in images:
    view.insert_image(shaded)
view.clear_layers()
styles = {"bumps": (0x404040, 1), "outline": (0x000000, 1), "worst": (0xd00000, 4), "text": (0x000000, 1)}
for name, (rgb, line) in styles.items():
    props = pya.LayerPropertiesNode()
    props.source_layer_index = layers[name]
    props.source_cellview = 0
    props.frame_color = rgb
    props.text_color = rgb
    props.dither_pattern = 1
    props.width = line
    view.insert_layer(view.end_layers(), props)

view.max_hier()
# labels lie above their anchors, so the top edge gets room for one line
extent = cell.dbbox().enlarged(6, 6)
extent.top += 12
view.zoom_box(extent)
output.parent.mkdir(parents=True, exist_ok=True)
view.save_image(str(output), width, round(width * extent.height() / extent.width()))
print(f"ir map: {output}, colour scale 0 to {scale:g} %")
