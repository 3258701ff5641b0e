# Placed cells by unit, for the layout picture

import collections
import os
import re
import shutil

from openroad import Design, Tech

repo = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
results = os.path.join(repo, "build", "flow", "results", "asap7", "kv_page_gather", "base")
work = os.path.join(repo, "build", "trial")
os.makedirs(work, exist_ok=True)

# Read the copied placed database and write it as DEF
if not os.path.isfile(os.path.join(work, "3_place.odb")):
    shutil.copy(os.path.join(results, "3_place.odb"), work)
    print(f"units: copied 3_place.odb into {work}")
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(work, "3_place.odb"))
block = design.getBlock()
design.evalTclString(f"write_def {work}/3_place.def")
print(f"units: wrote {work}/3_place.def")

# Name the unit of every register and macro from its hierarchical name
unit_of = {}
for inst in block.getInsts():
    match = re.match(r"(u_\w+|g_\w+)", inst.getName())
    if match:
        unit_of[inst.getName()] = match.group(1).replace("_reset_sync", "_sync").replace("u_hclk_sync", "u_regs")
print(f"units: {len(unit_of)} instances named by hierarchy")

# Give every other logic cell the unit that most of its neighbours have
# Synthesis flattened the design, so gates and repair buffers carry no hierarchy. Nets with more
# than 16 pins (clocks, resets, enables) are left out, because they cross units.
for round in range(6):
    found = {}
    for inst in block.getInsts():
        name = inst.getName()
        if name in unit_of or inst.getMaster().getType() != "CORE":
            continue
        votes = collections.Counter()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > 16:
                continue
            for other in net.getITerms():
                unit = unit_of.get(other.getInst().getName())
                if unit:
                    votes[unit] += 1
        if votes:
            found[name] = votes.most_common(1)[0][0]
    unit_of.update(found)
    print(f"units: round {round + 1} named {len(found)} more cells")
    if not found:
        break

# Write the table
with open(os.path.join(work, "units.tsv"), "w") as stream:
    for name, unit in sorted(unit_of.items()):
        stream.write(f"{name}\t{unit}\n")
counts = collections.Counter(unit_of.values())
print("units: " + ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items())))
print(f"units: wrote {work}/units.tsv")
