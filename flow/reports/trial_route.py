# Global route of the trial placement

import os
import re
import shutil
import sys

import numpy
import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pictures

repo = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
results = os.path.join(repo, "build", "flow", "results", "asap7", "kv_page_gather", "base")
work = os.path.join(repo, "build", "trial")
runs = os.path.join(repo, "runs", "trial")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
generator = "flow/reports/trial_route.py"
os.makedirs(work, exist_ok=True)
os.makedirs(runs, exist_ok=True)

# Copy the placed database
for name in ("3_place.odb", "3_place.sdc"):
    if not os.path.isfile(os.path.join(work, name)):
        shutil.copy(os.path.join(results, name), work)
        print(f"route: copied {name} into {work}")

# Take the routing layers from the flow's settings
settings = {}
with open(os.path.join(repo, "flow", "config.mk")) as stream:
    for line in stream:
        match = re.match(r"export\s+(\w+)\s*=\s*(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
    os.environ[name] = settings[name]
os.environ["PLATFORM_DIR"] = platform
print(f"route: signal layers {settings['MIN_ROUTING_LAYER']}-{settings['MAX_ROUTING_LAYER']}, "
      f"clock from {settings['MIN_CLK_ROUTING_LAYER']}")

# Read the slow-corner libraries, the database and its constraints
tech = Tech()
design = Design(tech)
grid_path = os.path.join(work, "route_grid.npz")
tables_path = os.path.join(work, "route_tables.txt")
segments_path = os.path.join(work, "route_segments.txt")
reuse = all(os.path.isfile(path) and os.path.getmtime(path) > os.path.getmtime(os.path.join(work, "3_place.odb"))
            for path in (grid_path, tables_path, segments_path))
if not reuse:
    for vt in ("L", "SL"):
        for group, version, suffix in (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"),
                                       ("OA", "211120", ".gz"), ("SEQ", "220123", ""), ("SIMPLE", "211120", ".gz")):
            design.evalTclString(f"read_liberty {platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_SS_nldm_{version}.lib{suffix}")
    design.evalTclString(f"read_liberty {platform}/lib/NLDM/fakeram_256x128.lib")
design.readDb(os.path.join(work, "3_place.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Route with the flow's per-layer adjustments and its global-route arguments
# Routing takes about 20 minutes, most of it in pin access, so a grid saved after the last copy is reused.
if reuse:
    print(f"route: reusing {grid_path}, newer than the copied database")
else:
    design.evalTclString(f"read_sdc {work}/3_place.sdc")
    design.evalTclString(f"source {repo}/flow/rc.tcl")
    print("route: read the database, the slow-corner libraries and 3_place.sdc")
    design.evalTclString(f"source {repo}/flow/fastroute.tcl")
    design.evalTclString("pin_access")
    design.evalTclString("utl::teeStringBegin")
    design.evalTclString(f"global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose "
                         f"-allow_congestion -congestion_report_file {work}/congestion.rpt")
    log = design.evalTclString("utl::teeStringEnd")
    design.evalTclString(f"write_global_route_segments {segments_path}")
    resources = re.findall(r"\[INFO GRT-0053\][^\n]*\n(?:[^\n]*\n){2}-+\n(?:[^\n]*\n)*?-+\n", log)
    final = re.search(r"\[INFO GRT-0096\] Final congestion report:\n(?:[^\n]*\n)*?Total[^\n]*\n", log)
    wirelength = re.search(r"\[INFO GRT-0018\] Total wirelength: [^\n]*", log)
    if not resources or not final or not wirelength:
        sys.exit("route: FAIL the router printed no resource or congestion table")
    with open(tables_path, "w") as stream:
        stream.write(resources[-1] + "\n" + final.group(0) + wirelength.group(0) + "\n")

    # Read usage and capacity of every GCell
    grid = block.getGCellGrid()
    saved = {"edges_x": list(grid.getGridX()) + [block.getDieArea().xMax()],
             "edges_y": list(grid.getGridY()) + [block.getDieArea().yMax()]}
    for layer in block.getTech().getLayers():
        if layer.getType() != "ROUTING" or not 2 <= layer.getRoutingLevel() <= 7:
            continue
        shape = (len(saved["edges_y"]) - 1, len(saved["edges_x"]) - 1)
        capacity = numpy.zeros(shape)
        usage = numpy.zeros(shape)
        for row in range(shape[0]):
            for column in range(shape[1]):
                capacity[row, column] = grid.getCapacity(layer, column, row)
                usage[row, column] = grid.getUsage(layer, column, row)
        saved[f"{layer.getName()}_capacity"] = capacity
        saved[f"{layer.getName()}_usage"] = usage
    numpy.savez(grid_path, **saved)

# Keep the router's own tables
with open(tables_path) as stream:
    tables = stream.read()
with open(os.path.join(runs, "route_layers.txt"), "w") as stream:
    stream.write(f"# Written by {generator}: global_route on 3_place.odb, the router's own tables\n")
    stream.write(tables)
print(tables)

# Load the grid
# The database's usage counts blocked and reserved tracks as used, against the raw track count.
# The wires are therefore counted again from the route segments, and the capacity that the router
# could use is the raw count less the blocked part.
saved = numpy.load(grid_path)
edges_x = saved["edges_x"]
edges_y = saved["edges_y"]
centre_x = (edges_x[:-1] + edges_x[1:]) / 2 / dbu
centre_y = (edges_y[:-1] + edges_y[1:]) / 2 / dbu
wires = {}
level_of = {}
for level in range(2, 8):
    layer = block.getTech().findRoutingLayer(level)
    wires[layer.getName()] = numpy.zeros_like(saved[f"{layer.getName()}_usage"])
    level_of[layer.getName()] = layer.getDirection() == "HORIZONTAL"
with open(segments_path) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 6 or fields[2] != fields[5] or fields[2] not in wires:
            continue
        x0, y0, x1, y1 = (int(fields[index]) for index in (0, 1, 3, 4))
        column0, column1 = sorted(numpy.searchsorted(edges_x, [x0, x1], side="right") - 1)
        row0, row1 = sorted(numpy.searchsorted(edges_y, [y0, y1], side="right") - 1)
        if level_of[fields[2]]:
            wires[fields[2]][row0, column0:column1] += 1
        else:
            wires[fields[2]][row0:row1, column0] += 1
layers = {}
for level in range(2, 8):
    layer = block.getTech().findRoutingLayer(level)
    name = layer.getName()
    raw = saved[f"{name}_capacity"]
    blocked = numpy.maximum(saved[f"{name}_usage"] - wires[name], 0)
    layers[name] = (level_of[name], layer.getPitch() / dbu, raw - blocked, wires[name])
    print(f"route: {name} {wires[name].sum():.0f} wire edges, capacity {(raw - blocked).sum():.0f} of raw {raw.sum():.0f}")
print(f"route: {len(centre_x)} x {len(centre_y)} GCells of {(edges_x[1] - edges_x[0]) / dbu:.2f} um")

# Find the regions from the plan recorded on the block
def plan(name):
    return [float(value) for value in odb.dbStringProperty.find(block, name).getValue().split()]


core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
row_y0 = plan("plan_macro_row_y")[0]
macros = sorted((inst.getBBox().xMin() / dbu, inst.getBBox().yMin() / dbu, inst.getBBox().xMax() / dbu,
                 inst.getBBox().yMax() / dbu) for inst in block.getInsts() if inst.getMaster().isBlock())
channels = plan("plan_channels")
west = plan("plan_west_column")
gap = plan("plan_centre_gap")
east = plan("plan_east_column")
in_row = (centre_y > row_y0) & (centre_y < core_y1)
in_band = (centre_y > core_y0) & (centre_y < row_y0)
in_core_x = (centre_x > core_x0) & (centre_x < core_x1)


def columns_between(x0, x1):
    return (centre_x > x0) & (centre_x < x1)


over_macro = numpy.zeros_like(centre_x, dtype=bool)
for x0, _, x1, _ in macros:
    over_macro |= columns_between(x0, x1)
regions = [("west column", in_row, columns_between(*west))]
for bank in range(4):
    pair = macros[2 * bank:2 * bank + 2]
    regions.append((f"bank {bank} macros", in_row, columns_between(pair[0][0], pair[1][2]) & over_macro))
    regions.append((f"bank {bank} channel", in_row, columns_between(channels[2 * bank], channels[2 * bank + 1])))
regions += [("centre gap", in_row, columns_between(*gap)), ("east column", in_row, columns_between(*east)),
            ("band", in_band, in_core_x)]

# Tabulate use by region and layer
names = list(layers)
report = [f"# Written by {generator}: global_route on 3_place.odb, GCell usage over capacity",
          f"# Usage is wires from the route segments. Capacity is the router's, after the grid's shapes, "
          f"the macros and the per-layer adjustments. "
          f"Macro row y {row_y0:.2f} to {core_y1:.2f} um, band y {core_y0:.2f} to {row_y0:.2f} um.",
          "", "Use by region and layer (sum of usage over sum of capacity; - where no capacity)",
          f"{'region':<18}" + "".join(f"{name:>8}" for name in names) + f"{'peak H 5um':>12}"]
for name, rows, columns in regions:
    cells = numpy.ix_(rows, columns)
    line = f"{name:<18}"
    for layer_name in names:
        capacity = layers[layer_name][2][cells].sum()
        line += f"{layers[layer_name][3][cells].sum() / capacity:>8.0%}" if capacity > 0 else f"{'-':>8}"
    report.append(line)

# Count the wires that cross each north-south line, against the tracks
# The specification's budget gives the free tracks after the grid's shapes: 1,249 on M6 over the
# macro row, and 752 on M4 plus 803 on M6 in the band.
budget = {"M6 row": 1249, "M4": 752, "M6": 803, "M4+M6": 1555}
report += ["", "Wires crossing a north-south line, over each GCell column of the region (mean and largest), "
           "against raw tracks, the router's capacity (at the worst column) and the specification's free tracks"]
report.append(f"{'region':<16}{'layer':>6}{'mean':>7}{'max':>7}{'raw':>7}{'capacity':>10}{'free':>7}"
              f"{'max/raw':>9}{'worst/cap':>11}{'max/free':>10}")


def crossing_line(name, layer_names, rows, columns, height, free):
    crossing = sum(layers[layer_name][3][rows][:, columns].sum(axis=0) for layer_name in layer_names)
    room = sum(layers[layer_name][2][rows][:, columns].sum(axis=0) for layer_name in layer_names)
    raw = sum(height / layers[layer_name][1] for layer_name in layer_names)
    worst = int(numpy.argmax(crossing / numpy.maximum(room, 1)))
    report.append(f"{name:<16}{'+'.join(layer_names):>6}{crossing.mean():>7.0f}{crossing.max():>7.0f}{raw:>7.0f}"
                  f"{room[worst]:>10.0f}{free:>7}{crossing.max() / raw:>9.0%}"
                  f"{crossing[worst] / room[worst]:>11.0%}{crossing.max() / free:>10.0%}")
    return crossing


for name, rows, columns in regions[1:9:2]:
    crossing_line(name, ["M6"], rows, columns, core_y1 - row_y0, budget["M6 row"])
for layer_names in (["M4"], ["M6"], ["M4", "M6"]):
    band_crossing = crossing_line("band", layer_names, in_band, in_core_x, row_y0 - core_y0,
                                  budget["+".join(layer_names)])
peak_column = centre_x[in_core_x][int(numpy.argmax(band_crossing))]
report.append(f"Band M4+M6 peak at x = {peak_column:.1f} um. The specification's estimate of demand: "
              f"852 wires on M6 over the macro row (68% of free), about 1,170 in the band on M4 and M6 (75%).")


# Sum usage and capacity over a set of layers, and over square windows
def ratio(selected):
    capacity = sum(layers[name][2] for name in selected)
    usage = sum(layers[name][3] for name in selected)
    return usage, capacity


def window_sum(values, size):
    total = numpy.cumsum(numpy.cumsum(numpy.pad(values, ((1, 0), (1, 0))), axis=0), axis=1)
    return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]


horizontal_layers = [name for name in names if layers[name][0]]
pitch_um = (edges_x[1] - edges_x[0]) / dbu
size = max(1, round(5.0 / pitch_um))
for title, selected in (("horizontal layers", horizontal_layers), ("all layers", names)):
    usage, capacity = ratio(selected)
    windows = window_sum(usage, size) / numpy.maximum(window_sum(capacity, size), 1e-9)
    windows[window_sum(capacity, size) == 0] = 0
    hot = windows > 0.7
    report.append(f"{title}: {hot.sum()} of {hot.size} 5 um windows above 70% of capacity, "
                  f"{(windows > 0.8).sum()} above 80%, {(windows > 0.9).sum()} above 90%")
    order = numpy.argsort(windows, axis=None)[::-1]
    listed = []
    for index in order:
        row, column = numpy.unravel_index(index, windows.shape)
        x = centre_x[column + size // 2]
        y = centre_y[row + size // 2]
        if any(abs(x - a) < 10 and abs(y - b) < 10 for a, b, _ in listed):
            continue
        listed.append((x, y, windows[row, column]))
        if len(listed) == 5:
            break
    report.append("  busiest windows: " + ", ".join(f"{value:.0%} at ({x:.0f}, {y:.0f})" for x, y, value in listed))

# Add the peak 5 um window of the horizontal layers to each region's row
usage, capacity = ratio(horizontal_layers)
windows = window_sum(usage, size) / numpy.maximum(window_sum(capacity, size), 1e-9)
for index, (name, rows, columns) in enumerate(regions):
    inside = windows[rows[size // 2:len(rows) - size + 1 + size // 2]][:, columns[size // 2:len(columns) - size + 1 + size // 2]]
    report[5 + index] += f"{inside.max():>12.0%}" if inside.size else f"{'-':>12}"
with open(os.path.join(runs, "route_regions.txt"), "w") as stream:
    stream.write("\n".join(report) + "\n")
print("\n".join(report))


# Draw usage over capacity with the macro outlines
def draw(selected, path):
    usage, capacity = ratio(selected)
    scale = 2
    margin = 10
    width = len(centre_x) * scale + 2 * margin
    height = len(centre_y) * scale + 2 * margin + 50
    canvas = pictures.Canvas(width, height)
    for row in range(len(centre_y)):
        for column in range(len(centre_x)):
            colour = (160, 160, 160) if capacity[row, column] == 0 else \
                pictures.ramp(usage[row, column] / capacity[row, column])
            x = margin + column * scale
            y = margin + (len(centre_y) - 1 - row) * scale
            canvas.fill(x, y, x + scale, y + scale, colour)

    def to_pixels(x, y):
        column = numpy.searchsorted(edges_x, x * dbu)
        row = numpy.searchsorted(edges_y, y * dbu)
        return margin + int(column) * scale, margin + (len(centre_y) - int(row)) * scale

    for x0, y0, x1, y1 in macros:
        left, top = to_pixels(x0, y1)
        right, bottom = to_pixels(x1, y0)
        canvas.outline(left, top, right, bottom, (255, 255, 255), 2)
    left, top = to_pixels(core_x0, core_y1)
    right, bottom = to_pixels(core_x1, core_y0)
    canvas.outline(left, top, right, bottom, (0, 0, 0))
    canvas.colour_bar(margin + 200, height - 40, width - 2 * margin - 400, 12, 1.2, [0, 0.5, 0.7, 1.0, 1.2])
    canvas.write(path)
    print(f"route: wrote {path}")


draw(horizontal_layers, os.path.join(runs, "congestion_horizontal.png"))
draw(names, os.path.join(runs, "congestion_all.png"))
