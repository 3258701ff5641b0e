# Static IR drop on the first placed grid

import csv
import os
import re
import shutil
import sys
import tomllib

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
generator = "flow/reports/trial_ir.py"
supply = 0.7
limit_pct = 2.5
sram_mw = 4.0
os.makedirs(work, exist_ok=True)
os.makedirs(runs, exist_ok=True)
os.environ["PLATFORM_DIR"] = platform

# Take another grid's database and a name for its outputs, if given
database = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else os.path.join(work, "3_place.odb")
tag = f"_{sys.argv[2]}" if len(sys.argv) > 2 else ""

# Read the typical-corner libraries, the copied database and its constraints
for name in ("3_place.odb", "3_place.sdc"):
    if not os.path.isfile(os.path.join(work, name)):
        shutil.copy(os.path.join(results, name), work)
        print(f"ir: copied {name} into {work}")
tech = Tech()
design = Design(tech)
for vt in ("L", "SL"):
    for group, version, suffix in (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                                   ("SEQ", "220123", ""), ("SIMPLE", "211120", ".gz")):
        design.evalTclString(f"read_liberty {platform}/lib/NLDM/asap7sc7p5t_{group}_{vt}VT_TT_nldm_{version}.lib{suffix}")
design.evalTclString(f"read_liberty {platform}/lib/NLDM/fakeram_256x128.lib")
design.readDb(database)
design.evalTclString(f"read_sdc {work}/3_place.sdc")
design.evalTclString(f"source {repo}/flow/rc.tcl")
design.evalTclString("estimate_parasitics -placement")
print(f"ir: read the typical-corner libraries, {database} and 3_place.sdc, placement parasitics")

# Report the power with OpenSTA's default activity
design.evalTclString("utl::teeStringBegin")
design.evalTclString("report_power")
power_table = design.evalTclString("utl::teeStringEnd")
totals = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", power_table, re.M)
macro_row = re.search(r"^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)", power_table, re.M)
if not totals or not macro_row:
    sys.exit("ir: FAIL report_power printed no total")
cells_mw = (float(totals.group(1)) - float(macro_row.group(1))) * 1e3

# Bring every SRAM to the estimate
# psm adds a set_pdnsim_inst_power figure to the instance's own Liberty power, so each macro gets
# the estimate less what its typical-only Liberty view already gives.
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
macros = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    name = inst.getName()
    liberty_w = float(design.evalTclString(f"lindex [sta::instance_power [get_cells {{{name}}}] [sta::cmd_scene]] 3"))
    added_w = sram_mw / 1e3 - liberty_w
    design.evalTclString(f"set_pdnsim_inst_power -inst {{{name}}} -power {added_w}")
    box = inst.getBBox()
    macros.append((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
print(f"ir: {len(macros)} macros at {sram_mw} mW each: {liberty_w * 1e3:.3f} mW from Liberty, "
      f"{added_w * 1e3:.3f} mW added")
design.evalTclString(f"set_pdnsim_net_voltage -net VDD -voltage {supply}")
design.evalTclString("set_pdnsim_net_voltage -net VSS -voltage 0")

# Write the bump feed points as psm sources
# Each point is a 2 um square on the M9 strap centre line, and the points lie 2 um apart along the
# strap, so together they cover the strap segments under each 16 um pad.
with open(os.path.join(repo, "signoff", "kv_page_gather.power.toml"), "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]
for net, volts in (("VDD", supply), ("VSS", 0.0)):
    with open(os.path.join(work, f"{net}.vsrc"), "w") as stream:
        for layer, x, y in sources[net]:
            if layer != "M9":
                sys.exit(f"ir: FAIL source on {layer}, expected M9")
            stream.write(f"{x},{y},2.0,{volts}\n")
    print(f"ir: {net} fed at {len(sources[net])} points")

# Solve each rail
solutions = {}
for net in ("VDD", "VSS"):
    design.evalTclString("utl::teeStringBegin")
    design.evalTclString(f"analyze_power_grid -net {net} -vsrc {work}/{net}.vsrc "
                         f"-voltage_file {work}/{net}{tag}_voltage.csv")
    log = design.evalTclString("utl::teeStringEnd")
    table = re.search(r"#+ IR report #+\n(?:.*\n)*?#+\n", log)
    drop = re.search(r"Worstcase IR drop: (\S+) V", log)
    if not table or not drop:
        sys.exit(f"ir: FAIL analyze_power_grid gave no IR report for {net}")
    points = []
    with open(f"{work}/{net}{tag}_voltage.csv") as stream:
        for row in csv.DictReader(stream):
            volts = float(row["Voltage"])
            points.append((float(row["X location"]), float(row["Y location"]),
                           supply - volts if net == "VDD" else volts, row["Instance"]))
    solutions[net] = (table.group(0), float(drop.group(1)), points)


# Find the worst pin of each region
def plan(name):
    return [float(value) for value in odb.dbStringProperty.find(block, name).getValue().split()]


core = block.getCoreArea()
core_x0, core_y0, core_x1, core_y1 = (value / dbu for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
row_y0 = plan("plan_macro_row_y")[0]
gap = plan("plan_centre_gap")
west = plan("plan_west_column")
east = plan("plan_east_column")


def region_of(x, y):
    if y < row_y0:
        return "band"
    if any(x0 <= x <= x1 for x0, _, x1, _ in macros):
        return "macro row, over a macro"
    if gap[0] <= x <= gap[1]:
        return "macro row, centre gap"
    if x <= west[1]:
        return "macro row, west column"
    if x >= east[0]:
        return "macro row, east column"
    return "macro row, bank channel"


limit_mv = supply * limit_pct * 10
report = [f"# Written by {generator}: analyze_power_grid on {os.path.relpath(database, repo)}, typical corner, "
          f"supplies fed at the bumps",
          f"# Estimate: each fakeram_256x128 draws {sram_mw:g} mW, and the SRAM model is typical-only.",
          "", "report_power, OpenSTA's default activity (inputs 0.1 per cycle, duty 0.5), ideal clocks,",
          "placement parasitics, typical libraries at 0.7 V (Macro is the Liberty view's own figure):",
          power_table.rstrip(), "",
          f"Power drawn in the IR run: cells {cells_mw:.1f} mW, macros {len(macros)} x {sram_mw:g} mW = "
          f"{len(macros) * sram_mw:.1f} mW (estimate), total {cells_mw + len(macros) * sram_mw:.1f} mW.", ""]
for net in ("VDD", "VSS"):
    table, worst, points = solutions[net]
    report.append(table.rstrip())
    by_region = {}
    for x, y, drop, instance in points:
        region = region_of(x, y)
        if drop > by_region.get(region, (0.0,))[0]:
            by_region[region] = (drop, x, y, instance)
    report.append(f"{net}: worst {worst * 1e3:.2f} mV = {worst / supply * 100:.2f}% of {supply} V "
                  f"against {limit_pct}% ({limit_mv:.1f} mV) (estimate)")
    for region in sorted(by_region, key=lambda key: -by_region[key][0]):
        drop, x, y, instance = by_region[region]
        report.append(f"  {region:<26} {drop * 1e3:6.2f} mV {drop / supply * 100:5.2f}%  at ({x:.1f}, {y:.1f}) "
                      f"{instance}")
    report.append("")
with open(os.path.join(runs, f"ir{tag}.txt"), "w") as stream:
    stream.write("\n".join(report))
print("\n".join(report))

# Draw each rail's drop, the largest in each 1 um bin, with the macro outlines
bin_um = 1.0
scale = 3
margin = 12
die = block.getDieArea()
columns = int(numpy.ceil(die.xMax() / dbu / bin_um))
rows = int(numpy.ceil(die.yMax() / dbu / bin_um))
for net in ("VDD", "VSS"):
    worst_drop = numpy.full((rows, columns), -1.0)
    for x, y, drop, _ in solutions[net][2]:
        row = min(rows - 1, int(y / bin_um))
        column = min(columns - 1, int(x / bin_um))
        worst_drop[row, column] = max(worst_drop[row, column], drop)
    canvas = pictures.Canvas(columns * scale + 2 * margin, rows * scale + 2 * margin + 50)
    for row in range(rows):
        for column in range(columns):
            value = worst_drop[row, column]
            colour = (220, 220, 220) if value < 0 else pictures.ramp(value * 1e3 / limit_mv)
            x = margin + column * scale
            y = margin + (rows - 1 - row) * scale
            canvas.fill(x, y, x + scale, y + scale, colour)
    for x0, y0, x1, y1 in macros:
        canvas.outline(margin + round(x0 * scale / bin_um), margin + round((rows * bin_um - y1) * scale / bin_um),
                       margin + round(x1 * scale / bin_um), margin + round((rows * bin_um - y0) * scale / bin_um),
                       (0, 0, 0), 2)
    ticks = [0.0, 5.0, 10.0, 15.0, limit_mv]
    canvas.colour_bar(margin + 150, canvas.height - 40, canvas.width - 2 * margin - 300, 12, 1.2,
                      [tick / limit_mv for tick in ticks], [f"{tick:g}mV" for tick in ticks])
    path = os.path.join(runs, f"ir_{net.lower()}{tag}.png")
    canvas.write(path)
    print(f"ir: wrote {path}")
