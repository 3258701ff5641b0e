#!/usr/bin/env python3
# Check runner

import argparse
import os
import re
import signal
import subprocess
import sys
import time

parser = argparse.ArgumentParser(
    usage="%(prog)s [--timeout SECONDS] [--log FILE] NAME -- COMMAND ...",
    description="Run one check with a time limit. The last line is the check's verdict, "
    "and a check that ends without one, times out or exits non-zero fails.")
parser.add_argument("name")
parser.add_argument("--timeout", type=float, default=3600.0, help="seconds")
parser.add_argument("--log", help="copy of the output")
parser.add_argument("--expect-fail", metavar="PATTERN",
                    help="for a bad input: succeed only if the check fails with a reason that matches PATTERN")
arguments = sys.argv[1:]
if "--" not in arguments:
    parser.error("give the command after --")
split = arguments.index("--")
options = parser.parse_args(arguments[:split])
command = arguments[split + 1:]
if not command:
    parser.error("no command after --")

verdict_pattern = re.compile(r"^CHECK " + re.escape(options.name) + r" (PASS|FAIL)\b.*$")
log = None
if options.log:
    os.makedirs(os.path.dirname(os.path.abspath(options.log)), exist_ok=True)
    log = open(options.log, "w")

# Start the check in its own process group, so that a time-out ends all of it
start = time.monotonic()
try:
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, errors="replace", start_new_session=True)
except OSError as error:
    print(f"CHECK {options.name} FAIL cannot start {command[0]}: {error.strerror}")
    sys.exit(1)


def stop(signum, frame):
    os.killpg(process.pid, signal.SIGKILL)
    raise TimeoutError


signal.signal(signal.SIGALRM, stop)
signal.alarm(max(1, int(options.timeout)))

# Pass the output through and keep the last verdict
verdict = None
last_line = ""
last_error = ""
timed_out = False
try:
    for line in process.stdout:
        sys.stdout.write(line)
        sys.stdout.flush()
        if log:
            log.write(line)
        last_line = line.rstrip("\n")
        if re.match(r"^(Error|\[ERROR|ERROR|Traceback)", last_line):
            last_error = last_line.strip()
        match = verdict_pattern.match(last_line)
        if match:
            verdict = match
    process.wait()
    signal.alarm(0)
except TimeoutError:
    timed_out = True
    process.wait()

# Judge the run
seconds = time.monotonic() - start
if timed_out:
    line = f"CHECK {options.name} FAIL time-out after {options.timeout:.0f} s"
elif verdict is None:
    line = f"CHECK {options.name} FAIL no verdict (exit code {process.returncode})"
    if last_error:
        line += f": {last_error}"
elif process.returncode != 0 and verdict.group(1) == "PASS":
    line = f"CHECK {options.name} FAIL exit code {process.returncode} after a pass"
else:
    line = verdict.group(0)
if log:
    log.write(f"{options.name}: {seconds:.0f} s\n{line}\n")
    log.close()
if line != last_line:
    print(line)
passed = line.split()[2] == "PASS"
if options.expect_fail is None:
    sys.exit(0 if passed else 1)

# Judge a run on a bad input
if not passed and re.search(options.expect_fail, line):
    print(f"{options.name}: failed on the bad input, as expected")
    sys.exit(0)
print(f"{options.name}: expected a failure matching '{options.expect_fail}' on the bad input")
sys.exit(1)
