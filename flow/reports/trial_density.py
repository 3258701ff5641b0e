# Placed density of the trial placement

import os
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
generator = "flow/reports/trial_density.py"
bin_um = 5.0
os.makedirs(work, exist_ok=True)
os.makedirs(runs, exist_ok=True)

# Read the copied placed database
if not os.path.isfile(os.path.join(work, "3_place.odb")):
    shutil.copy(os.path.join(results, "3_place.odb"), work)
    print(f"density: copied 3_place.odb into {work}")
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(work, "3_place.odb"))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
columns = int(numpy.ceil((core_x1 - core_x0) / bin_um))
rows = int(numpy.ceil((core_y1 - core_y0) / bin_um))
print(f"density: {columns} x {rows} bins of {bin_um} um over the core")


# Spread a rectangle's area over the bins it overlaps
def spread(target, x0, y0, x1, y1):
    first_column = max(0, int((x0 - core_x0) // bin_um))
    last_column = min(columns - 1, int((x1 - core_x0) // bin_um))
    first_row = max(0, int((y0 - core_y0) // bin_um))
    last_row = min(rows - 1, int((y1 - core_y0) // bin_um))
    for row in range(first_row, last_row + 1):
        bottom = core_y0 + row * bin_um
        height = min(y1, bottom + bin_um) - max(y0, bottom)
        if height <= 0:
            continue
        for column in range(first_column, last_column + 1):
            left = core_x0 + column * bin_um
            width = min(x1, left + bin_um) - max(x0, left)
            if width > 0:
                target[row, column] += width * height


# Sum the row area and the cell area of every bin
row_area = numpy.zeros((rows, columns))
cell_area = numpy.zeros((rows, columns))
for row in block.getRows():
    box = row.getBBox()
    spread(row_area, box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
macros = []
cells = 0
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    rectangle = (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)
    if master.isBlock():
        macros.append(rectangle)
    elif not master.isFiller():
        spread(cell_area, *rectangle)
        cells += 1
density = numpy.where(row_area > 0, cell_area / numpy.maximum(row_area, 1e-9), 0.0)
print(f"density: {cells} cells, {cell_area.sum():.0f} um2 on {row_area.sum():.0f} um2 of rows")


# Find the regions from the plan recorded on the block
def plan(name):
    return [float(value) for value in odb.dbStringProperty.find(block, name).getValue().split()]


row_y0 = plan("plan_macro_row_y")[0]
west = plan("plan_west_column")
gap = plan("plan_centre_gap")
east = plan("plan_east_column")
channels = plan("plan_channels")
regions = [("west column", west[0], row_y0, west[1], core_y1)]
regions += [(f"channel {bank}", channels[2 * bank], row_y0, channels[2 * bank + 1], core_y1) for bank in range(4)]
regions += [("centre gap", gap[0], row_y0, gap[1], core_y1), ("east column", east[0], row_y0, east[1], core_y1),
            ("band", core_x0, core_y0, core_x1, row_y0)]

# Report each region's mean over the bins whose centres lie inside it, and its densest bin
# The peak counts only bins that are at least a quarter rows, because a sliver of row beside a halo
# reads as a very full bin.
centre_x = core_x0 + (numpy.arange(columns) + 0.5) * bin_um
centre_y = core_y0 + (numpy.arange(rows) + 0.5) * bin_um
report = [f"# Written by {generator}: cell area over row area in {bin_um:g} um bins of 3_place.odb",
          f"# {cells} cells (every instance but macros and fill, taps and row-end cells included)", "",
          f"{'region':<14}{'x from':>8}{'x to':>8}{'y from':>8}{'y to':>8}{'cells um2':>11}{'rows um2':>10}"
          f"{'mean':>7}{'peak':>7}  peak bin centre"]
for name, x0, y0, x1, y1 in regions:
    inside_x = (centre_x > x0) & (centre_x < x1)
    inside_y = (centre_y > y0) & (centre_y < y1)
    selected = numpy.ix_(inside_y, inside_x)
    full = row_area[selected] >= 0.25 * bin_um * bin_um
    values = numpy.where(full, density[selected], 0.0)
    peak_row, peak_column = numpy.unravel_index(int(numpy.argmax(values)), values.shape)
    report.append(f"{name:<14}{x0:>8.1f}{x1:>8.1f}{y0:>8.1f}{y1:>8.1f}{cell_area[selected].sum():>11.0f}"
                  f"{row_area[selected].sum():>10.0f}{cell_area[selected].sum() / row_area[selected].sum():>7.0%}"
                  f"{values.max():>7.0%}  ({centre_x[inside_x][peak_column]:.1f}, {centre_y[inside_y][peak_row]:.1f})")
report.append("Regions take the bins whose centres lie inside them.")
with open(os.path.join(runs, "density.txt"), "w") as stream:
    stream.write("\n".join(report) + "\n")
print("\n".join(report))

# Draw the map with the macros, the columns, the centre gap and the band marked
scale = 15
margin = 12
canvas = pictures.Canvas(columns * scale + 2 * margin, rows * scale + 2 * margin + 50)
for row in range(rows):
    for column in range(columns):
        colour = (160, 160, 160) if row_area[row, column] == 0 else pictures.ramp(density[row, column])
        x = margin + column * scale
        y = margin + (rows - 1 - row) * scale
        canvas.fill(x, y, x + scale, y + scale, colour)


def to_pixels(x, y):
    return margin + round((x - core_x0) / bin_um * scale), margin + round((core_y0 + rows * bin_um - y) / bin_um * scale)


for x0, y0, x1, y1 in macros:
    canvas.outline(*to_pixels(x0, y1), *to_pixels(x1, y0), (255, 255, 255), 2)
for name, x0, y0, x1, y1 in regions:
    if not name.startswith("channel"):
        canvas.outline(*to_pixels(x0, y1), *to_pixels(x1, y0), (0, 0, 0), 2)
canvas.colour_bar(margin + 150, canvas.height - 40, canvas.width - 2 * margin - 300, 12, 1.0,
                  [0, 0.25, 0.5, 0.7, 1.0])
path = os.path.join(runs, "density.png")
canvas.write(path)
print(f"density: wrote {path}")
