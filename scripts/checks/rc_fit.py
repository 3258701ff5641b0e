#!/usr/bin/env python3
# Layer RC fit to extraction

import argparse
import hashlib
import os
import re
import subprocess
import sys

repo = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
results = os.path.join(repo, "build", "flow", "results", "asap7", "kv_page_gather", "base")
parser = argparse.ArgumentParser(description="Fit per-layer R and C and via resistance to an extraction.")
parser.add_argument("--odb", default=os.path.join(results, "6_final.odb"), help="routed database")
parser.add_argument("--spef", default="", help="its extraction; by default sign-off's, else the kit's rules")
parser.add_argument("--work", default=os.path.join(repo, "build", "checks", "rc_fit"))
parser.add_argument("--output", default="", help="settings file to write; by default rc_fit.tcl in the work folder")
parser.add_argument("--compare", default="", help="settings file that must agree with this fit")
parser.add_argument("--tolerance", type=float, default=5.0, help="percent, for --compare")
parser.add_argument("--least-share", type=float, default=0.5,
                    help="percent of all wire length (or vias) below which a layer is not fitted")
parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for openroad")
options = parser.parse_args()
output = options.output or os.path.join(options.work, "rc_fit.tcl")


def fail(reason):
    print(f"CHECK rc_fit FAIL {reason}")
    sys.exit(1)


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, repo) if path.startswith(repo + os.sep) else path


# Measure the routed nets in openroad
if not os.path.isfile(options.odb):
    fail(f"missing {options.odb}")
environment = dict(os.environ, CHECK_ODB=options.odb, CHECK_WORK=options.work, CHECK_SPEF=options.spef)
command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
           os.path.join(repo, "scripts", "checks", "rc_fit.tcl")]
print(f"rc_fit: measuring {options.odb}", flush=True)
try:
    run = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                         text=True, errors="replace", timeout=options.timeout)
except subprocess.TimeoutExpired:
    fail(f"openroad timed out after {options.timeout:.0f} s")
os.makedirs(options.work, exist_ok=True)
with open(os.path.join(options.work, "measure.log"), "w") as log:
    log.write(run.stdout)
for line in run.stdout.splitlines():
    if line.startswith("rc_fit: ") or line.startswith("CHECK rc_fit "):
        print(line)
if run.returncode != 0:
    fail(f"openroad exit code {run.returncode}, see {options.work}/measure.log")

# Read the table of lengths and vias
table = os.path.join(options.work, "nets.tsv")
spef = None
nets = {}
with open(table) as handle:
    for line in handle:
        if line.startswith("# spef "):
            spef = line[len("# spef "):].strip()
        elif line.startswith("net\t"):
            columns = line.rstrip("\n").split("\t")[2:]
        elif not line.startswith("#"):
            fields = line.rstrip("\n").split("\t")
            nets[fields[0].replace("\\", "")] = (fields[1], [float(value) for value in fields[2:]])
if not spef or not os.path.isfile(spef):
    fail(f"no extraction named in {table}")
metals = [name for name in columns if re.fullmatch(r"M\d+", name)]
cuts = [name for name in columns if re.fullmatch(r"V\d+", name)]

# Read each net's total capacitance and resistance from the SPEF
scales = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1e-3, "KOHM": 1.0}
names = {}
extracted = {}
c_scale = r_scale = None
section = None
net = None
with open(spef) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "*C_UNIT":
            c_scale = float(words[1]) * scales[words[2].upper()]
        elif key == "*R_UNIT":
            r_scale = float(words[1]) * scales[words[2].upper()]
        elif key == "*NAME_MAP":
            section = "map"
        elif section == "map" and key.startswith("*") and key[1:].isdigit():
            names[key] = " ".join(words[1:])
        elif key == "*D_NET":
            name = names.get(words[1], words[1]).replace("\\", "")
            net = [float(words[2]) * c_scale, 0.0]
            extracted[name] = net
            section = None
        elif key in ("*CONN", "*CAP"):
            section = None
        elif key == "*RES":
            section = "res"
        elif key == "*END":
            section = None
        elif section == "res" and key.isdigit():
            net[1] += float(words[3]) * r_scale
if c_scale is None or r_scale is None:
    fail(f"{spef} gives no C or R unit")

# Pair the nets
rows = [(kind, amounts, extracted[name]) for name, (kind, amounts) in nets.items()
        if name in extracted and any(amounts)]
print(f"rc_fit: {len(rows)} of {len(nets)} routed nets found in {spef}")
if len(rows) < 2 * len(columns):
    fail(f"only {len(rows)} nets to fit {len(columns)} layers")


def solve(matrix, vector):
    size = len(vector)
    augmented = [row[:] + [value] for row, value in zip(matrix, vector)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(augmented[row][column]))
        if abs(augmented[pivot][column]) < 1e-30:
            return None
        augmented[column], augmented[pivot] = augmented[pivot], augmented[column]
        for row in range(size):
            if row != column:
                factor = augmented[row][column] / augmented[column][column]
                for index in range(column, size + 1):
                    augmented[row][index] -= factor * augmented[column][index]
    return [augmented[row][size] / augmented[row][row] for row in range(size)]


def least_squares(indexes, target):
    matrix = [[0.0] * len(indexes) for _ in indexes]
    vector = [0.0] * len(indexes)
    for _, amounts, values in rows:
        picked = [amounts[index] for index in indexes]
        for row, left in enumerate(picked):
            vector[row] += left * values[target]
            for column, right in enumerate(picked):
                matrix[row][column] += left * right
    return solve(matrix, vector)


def fit_quality(indexes, solution, target):
    residual = total = measured = predicted = 0.0
    mean = sum(values[target] for _, _, values in rows) / len(rows)
    for _, amounts, values in rows:
        model = sum(amounts[index] * value for index, value in zip(indexes, solution))
        residual += (values[target] - model) ** 2
        total += (values[target] - mean) ** 2
        measured += values[target]
        predicted += model
    return 1.0 - residual / total if total else 0.0, 100.0 * (predicted - measured) / measured


# Leave out layers that carry too little to fit
length_total = sum(sum(amounts[columns.index(name)] for name in metals) for _, amounts, _ in rows)
via_total = sum(sum(amounts[columns.index(name)] for name in cuts) for _, amounts, _ in rows)
fitted_metals = []
fitted_cuts = []
for name in metals + cuts:
    index = columns.index(name)
    amount = sum(amounts[index] for _, amounts, _ in rows)
    share = 100.0 * amount / (length_total if name in metals else max(via_total, 1.0))
    unit = "um" if name in metals else "vias"
    if share >= options.least_share:
        (fitted_metals if name in metals else fitted_cuts).append(name)
        print(f"rc_fit: {name}: {amount:.1f} {unit} ({share:.2f}%)")
    else:
        print(f"rc_fit: {name}: {amount:.1f} {unit} ({share:.2f}%), too little to fit")
if not fitted_metals:
    fail("no metal layer carries enough wire to fit")

# Fit capacitance per um of each metal, and resistance per um and per cut
metal_indexes = [columns.index(name) for name in fitted_metals]
cut_indexes = [columns.index(name) for name in fitted_cuts]
capacitance = least_squares(metal_indexes, 0)
resistance = least_squares(metal_indexes + cut_indexes, 1)
if capacitance is None or resistance is None:
    fail("the fit is singular")
c_quality = fit_quality(metal_indexes, capacitance, 0)
r_quality = fit_quality(metal_indexes + cut_indexes, resistance, 1)
print(f"rc_fit: capacitance fit R2 {c_quality[0]:.4f}, total {c_quality[1]:+.2f}%")
print(f"rc_fit: resistance fit R2 {r_quality[0]:.4f}, total {r_quality[1]:+.2f}%")
settings = {}
for name, c_value, r_value in zip(fitted_metals, capacitance, resistance):
    settings[("layer", name)] = (r_value, c_value)
for name, r_value in zip(fitted_cuts, resistance[len(fitted_metals):]):
    settings[("via", name)] = (r_value, None)

# Average signal and clock wires for placement estimates
for kind in ("signal", "clock"):
    chosen = [(amounts, values) for net_kind, amounts, values in rows if net_kind == kind]
    length = sum(sum(amounts[index] for index in metal_indexes) for amounts, _ in chosen)
    if length > 0.0:
        settings[("wire", kind)] = (sum(values[1] for _, values in chosen) / length,
                                    sum(values[0] for _, values in chosen) / length)
problems = [f"{kind} {name}" for (kind, name), (r_value, c_value) in settings.items()
            if r_value <= 0.0 or (c_value is not None and c_value <= 0.0)]
if problems:
    fail(f"non-positive fitted value on {', '.join(problems)}")

# Write the settings
digest = hashlib.sha256()
with open(options.odb, "rb") as handle:
    for block in iter(lambda: handle.read(1 << 20), b""):
        digest.update(block)
lines = ["# Layer RC fitted to extraction",
         f"# Generated by scripts/checks/rc_fit.py from {relative(options.odb)} (sha256 {digest.hexdigest()[:16]})",
         f"# and {relative(spef)}. Units are kohm and fF per um, and kohm a cut.",
         f"# Layers and cuts with under {options.least_share}% of the wire or vias are not fitted, and keep",
         "# the settings read before this file.",
         ""]
for (kind, name), (r_value, c_value) in settings.items():
    if kind == "layer":
        lines.append(f"set_layer_rc -layer {name} -resistance {r_value:.5e} -capacitance {c_value:.5e}")
    elif kind == "via":
        lines.append(f"set_layer_rc -via {name} -resistance {r_value:.5e}")
    else:
        lines.append(f"set_wire_rc -{name} -resistance {r_value:.5e} -capacitance {c_value:.5e}")
os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
for line in lines[6:]:
    print(f"rc_fit: {line}")
print(f"rc_fit: wrote {output}")
figure = (f"{len(fitted_metals)} layers and {len(fitted_cuts)} cuts fitted to {len(rows)} nets, "
          f"C R2 {c_quality[0]:.3f}, R R2 {r_quality[0]:.3f}")


# Compare with the settings in use
def read_settings(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            pairs = dict(zip(words[1::2], words[2::2]))
            if words[0] == "set_wire_rc":
                key = ("wire", words[1].lstrip("-"))
                pairs = dict(zip(words[2::2], words[3::2]))
            elif "-via" in pairs:
                key = ("via", pairs["-via"])
            else:
                key = ("layer", pairs.get("-layer"))
            found[key] = (float(pairs["-resistance"]), float(pairs["-capacitance"]) if "-capacitance" in pairs else None)
    return found


if options.compare:
    if not os.path.isfile(options.compare):
        fail(f"missing {options.compare}; {figure}")
    used = read_settings(options.compare)
    differences = []
    for key, values in settings.items():
        if key not in used:
            differences.append(f"{key[1]} not set")
            continue
        for label, new, old in zip(("R", "C"), values, used[key]):
            if new is None:
                continue
            if old is None:
                differences.append(f"{key[1]} {label} not set")
                continue
            error = 100.0 * abs(old - new) / new
            if error > options.tolerance:
                differences.append(f"{key[1]} {label} {error:.1f}% off")
    differences += [f"{key[1]} set but not fitted" for key in used if key not in settings]
    if differences:
        fail(f"{options.compare} disagrees with this fit beyond {options.tolerance:.0f}%: "
             f"{', '.join(differences[:6])}{', ...' if len(differences) > 6 else ''}")
    figure += f", {relative(options.compare)} within {options.tolerance:.0f}%"
print(f"CHECK rc_fit PASS {figure}")
