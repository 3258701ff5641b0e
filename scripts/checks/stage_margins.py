#!/usr/bin/env python3
# Setup margins by stage

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys

repo = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
results = os.path.join(repo, "build", "flow", "results", "asap7", "kv_page_gather", "base")
parser = argparse.ArgumentParser(description="Hold each stage's setup WNS to its margin.")
parser.add_argument("--results", default=results, help="the flow's results folder")
parser.add_argument("--report", default=os.path.join(repo, "build", "signoff", "kv_page_gather", "report.json"),
                    help="the sign-off report")
parser.add_argument("--stages", default="place,cts,grt,signoff")
parser.add_argument("--work", default=os.path.join(repo, "build", "checks", "stage_margins"))
parser.add_argument("--timeout", type=float, default=3600.0, help="seconds for each stage")
options = parser.parse_args()
os.makedirs(options.work, exist_ok=True)

# Margin of each stage in ps
stages = {
    "place": ("3_place.odb", 120.0),
    "cts": ("4_cts.odb", 80.0),
    "grt": ("5_1_grt.odb", 40.0),
    "signoff": ("6_final.odb", 0.0),
}
chosen = options.stages.split(",")
unknown = [stage for stage in chosen if stage not in stages]
if unknown:
    print(f"CHECK stage_margins FAIL unknown stage {unknown[0]}")
    sys.exit(1)


def database(stage):
    return os.path.join(options.results, stages[stage][0])


# Measure each stage in a session of its own
figures = {}
problems = []
for stage in [stage for stage in chosen if stage != "signoff"]:
    path = database(stage)
    if not os.path.isfile(path):
        problems.append(f"no {stages[stage][0]}")
        print(f"stage_margins: {stage}: missing {path}")
        continue
    print(f"stage_margins: {stage}: timing {path}", flush=True)
    environment = dict(os.environ, CHECK_STAGE=stage, CHECK_ODB=path)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(repo, "scripts", "checks", "stage_timing.tcl")]
    try:
        run = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, errors="replace", timeout=options.timeout)
    except subprocess.TimeoutExpired:
        problems.append(f"{stage} timed out")
        continue
    log = os.path.join(options.work, f"{stage}.log")
    with open(log, "w") as handle:
        handle.write(run.stdout)
    print(f"stage_margins: {stage}: session log {log}")
    slacks = {}
    reason = None
    for line in run.stdout.splitlines():
        match = re.match(r"stage_margins: STAGE (\w+) (slow|fast) (-?[0-9.]+)$", line)
        if match:
            slacks[match.group(2)] = float(match.group(3))
        elif line.startswith("CHECK stage_margins FAIL "):
            reason = line[len("CHECK stage_margins FAIL "):]
        elif line.startswith("stage_margins: ") or line.startswith("Error"):
            print(line)
    if reason or run.returncode != 0 or set(slacks) != {"slow", "fast"}:
        problems.append(reason or f"{stage} timing gave no slack (exit code {run.returncode})")
        continue
    figures[stage] = (min(slacks.values()), slacks)

# Read the sign-off slack
if "signoff" in chosen:
    try:
        with open(options.report) as handle:
            report = json.load(handle)
        slack_ns = report["figures"]["setup_slack_ns"]
        figures["signoff"] = (1000.0 * float(slack_ns), {})
        print(f"stage_margins: signoff: setup_slack_ns {slack_ns} from {options.report}")
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"no sign-off setup slack in {options.report} ({type(error).__name__}: {error})")
        report = None

    # Tie the sign-off report to the final database of this run
    final = database("signoff")
    if report is not None:
        if not os.path.isfile(final):
            problems.append(f"no {stages['signoff'][0]} to tie the sign-off report to")
        else:
            digest = hashlib.sha256()
            with open(final, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            recorded = {os.path.basename(name): value for name, value in report.get("inputs", {}).items()}
            if stages["signoff"][0] in recorded:
                if recorded[stages["signoff"][0]] != digest.hexdigest():
                    problems.append("the sign-off report was made from another 6_final.odb")
            elif os.path.getmtime(options.report) < os.path.getmtime(final):
                problems.append("the sign-off report is older than 6_final.odb")

# Check that the stages come from one run, in flow order
present = [stage for stage in stages if os.path.isfile(database(stage))]
for earlier, later in zip(present, present[1:]):
    if os.path.getmtime(database(later)) < os.path.getmtime(database(earlier)):
        problems.append(f"{stages[later][0]} is older than {stages[earlier][0]}, so they are not from one run")

# Print the table
print(f"stage_margins: {'stage':8} {'database':12} {'slow ps':>9} {'fast ps':>9} {'WNS ps':>9} {'margin':>7}  result")
for stage in chosen:
    name, margin = stages[stage]
    if stage not in figures:
        print(f"stage_margins: {stage:8} {name:12} {'':>9} {'':>9} {'':>9} {margin:+7.0f}  not measured")
        continue
    worst, slacks = figures[stage]
    slow = f"{slacks['slow']:+9.1f}" if slacks else f"{'':>9}"
    fast = f"{slacks['fast']:+9.1f}" if slacks else f"{'':>9}"
    met = worst >= margin
    print(f"stage_margins: {stage:8} {name:12} {slow} {fast} {worst:+9.1f} {margin:+7.0f}  {'met' if met else 'missed'}")
    if not met:
        problems.append(f"{stage} WNS {worst:+.1f} ps is under its {margin:+.0f} ps margin")

# Judge
summary = ", ".join(f"{stage} {figures[stage][0]:+.1f} ps" for stage in chosen if stage in figures)
if problems:
    print(f"CHECK stage_margins FAIL {'; '.join(problems)}" + (f" ({summary})" if summary else ""))
    sys.exit(1)
print(f"CHECK stage_margins PASS {summary}")
