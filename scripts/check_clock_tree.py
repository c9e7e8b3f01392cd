"""Clock insertion and skew at SS, TT and FF

usage: check_clock_tree.py DATABASE.odb [PARASITICS.spef] [--logs FOLDER]
"""

import os
import re
import subprocess
import sys
import time

CORNERS = ("SS", "TT", "FF")
CORNER_TIMEOUT_S = 3600
SUMMARY = re.compile(r"SUMMARY (\w+) pins=(\d+) max=(\S+) min=(\S+) mean=(\S+) skew=(\S+) unbuffered=(\d+) "
                     r"untimed=(\d+) bare=(\d+) result=(PASS|FAIL)$")
ECHO = re.compile(r"\[ *\d+\.\d s\]|FAIL|note|  pins|  of which|  buffer")

scripts = os.path.dirname(os.path.abspath(__file__))
arguments = sys.argv[1:]
log_dir = os.path.normpath(os.path.join(scripts, "../build/checks"))
if "--logs" in arguments[:-1]:
    log_dir = arguments.pop(arguments.index("--logs") + 1)
    arguments.remove("--logs")
if len(arguments) not in (1, 2):
    sys.exit(__doc__)
database = arguments[0]
spef = arguments[1] if len(arguments) == 2 else None
os.makedirs(log_dir, exist_ok=True)

# Extract a routed database once, in the first corner's session, and give its SPEF to the others
extracted = os.path.join(log_dir, os.path.splitext(os.path.basename(database))[0] + ".spef")
if not spef and os.path.exists(extracted):
    os.remove(extracted)

# Time the functional mode with scan_enable held at 0, as the SDC does unless the flow frees it
environment = dict(os.environ)
environment.pop("FLOW_SCAN_ENABLE_FREE", None)

# Run each corner in an OpenROAD session of its own
rows = []
failures = []
for corner in CORNERS:
    log_path = os.path.join(log_dir, f"clock_tree_{corner}.log")
    command = ["openroad", "-python", "-exit", "-threads", "2", os.path.join(scripts, "clock_tree_report.py"),
               corner, database]
    command += [spef] if spef else ["--extract", extracted]
    print(f"{corner}: timing {database}, log {log_path}", flush=True)
    began = time.time()
    with open(log_path, "w") as log:
        try:
            status = "exit " + str(subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                                  timeout=CORNER_TIMEOUT_S).returncode)
        except subprocess.TimeoutExpired:
            status = f"timed out after {CORNER_TIMEOUT_S} s"
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if ECHO.match(line):
            print(f"  {line.strip()}", flush=True)
    if not spef and os.path.exists(extracted):
        spef = extracted

    summaries = [SUMMARY.match(line) for line in lines if line.startswith("SUMMARY")]
    if len(summaries) != 1 or summaries[0] is None or summaries[0].group(1) != corner:
        failures.append(f"{corner}: no summary line in {log_path} ({status})")
        rows.append((corner, "-", "-", "-", "-", "-", "FAIL"))
        continue
    fields = summaries[0].groups()
    verdict = "PASS" if fields[9] == "PASS" and status == "exit 0" else "FAIL"
    if verdict == "FAIL":
        failures.append(f"{corner}: {fields[9]} ({status})")
    rows.append((corner, *fields[1:6], verdict))
    print(f"{corner}: {verdict} in {time.time() - began:.0f} s", flush=True)

# Print the corners
print()
print(f"{'corner':<8}{'pins':>8}{'max ps':>10}{'min ps':>10}{'mean ps':>10}{'skew ps':>10}  result")
for row in rows:
    print(f"{row[0]:<8}{row[1]:>8}{row[2]:>10}{row[3]:>10}{row[4]:>10}{row[5]:>10}  {row[6]}")
print()
for failure in failures:
    print(f"FAIL  {failure}")
print("FAILED: clock insertion and skew" if failures else "Clock insertion and skew meet the targets at every corner.")
sys.exit(1 if failures else 0)
