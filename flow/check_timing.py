#!/usr/bin/env python3
"""Timing sign-off check of one nextpnr run: every clock meets its constraint, hold too."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--expect", default="core_clk,tx_clk,sdram_clk,usb_clk,eth0_rxc,eth1_rxc",
                    help="clocks that must appear in the report")
args = parser.parse_args()

failures = []

try:
    report = json.load(open(args.report))
    log = open(args.log).read()
except (OSError, ValueError) as error:
    print(f"FAIL: cannot read the run: {error}")
    sys.exit(1)

for section in ("fmax", "critical_paths"):
    if section not in report:
        failures.append(f"report has no {section} section")
fmax = report.get("fmax") or {}
if not fmax:
    failures.append("report has no clock in its fmax section")

# The final analysis follows the route, so a log cut short has none to read.
routed_at = log.rfind("Routing complete")
if routed_at < 0:
    failures.append("the log has no finished route")
final = log[routed_at:] if routed_at >= 0 else ""
if not re.search(r"Max frequency for clock", final):
    failures.append("the log has no timing analysis after the route")

print(f"{'clock':40s} {'constraint MHz':>15s} {'achieved MHz':>13s} {'slack ns':>9s}")
for clock, figures in sorted(fmax.items()):
    constraint = figures["constraint"]
    achieved = figures["achieved"]
    slack = 1000.0 / constraint - 1000.0 / achieved
    verdict = "met" if achieved >= constraint else "FAILED"
    print(f"{clock:40s} {constraint:15.2f} {achieved:13.2f} {slack:9.3f} {verdict}")
    if achieved < constraint:
        failures.append(f"{clock} reaches {achieved:.2f} MHz against {constraint:.2f} MHz")

for wanted in filter(None, args.expect.split(",")):
    if not any(wanted in clock for clock in fmax):
        failures.append(f"clock {wanted} is missing from the report")

# cross-domain paths, the worst routed one per pair of clocks
print()
print("worst path per pair of clocks (ns)")
for path in report.get("critical_paths", []):
    delay = sum(step["delay"] for step in path["path"])
    tag = "crossing" if path["from"] != path["to"] else ""
    print(f"  {path['from']:28s} -> {path['to']:28s} {delay:7.3f} {tag}")

# hold
# nextpnr 0.11.1 runs the hold (min-delay) analysis on every route but prints its
# count only when it is not zero, so no count after the route means no violation.
# The run record "Hold and crossing analysis of the routed design" shows both cases
# on routed designs of this device.
print()
count = re.search(r"(\d+) Hold/min time violations", final)
paths = re.findall(r"Hold/min time violation for (?:clock '([^']*)'|path '([^']*)' -> '([^']*)')", final)
pairs = sorted({clock or f"{launch} -> {capture}" for clock, launch, capture in paths})
if count or paths:
    number = int(count.group(1)) if count else len(paths)
    print(f"hold: {number} violations")
    failures.append(f"{number} hold violations, shown for {'; '.join(pairs) or 'no named clock'}")
else:
    print("hold: none reported")

# Between clocks derived from one another in fabric, nextpnr 0.11.1 applies the
# clock-to-clock delay with the wrong sign, so neither setup nor hold is trusted there.
related = re.findall(r"Clock to clock delay ([^\n]*)", final)
skewed = [step for path in report.get("critical_paths", []) for step in path["path"]
          if step.get("type") in ("clk-to-clk", "clk-skew")]
for line in related:
    failures.append(f"clocks derived in fabric, hold unchecked between them: {line.strip()}")
if skewed and not related:
    failures.append("the report times a clock through fabric, hold unchecked on that clock")

if re.search(r"^ERROR", log, re.MULTILINE):
    failures.append("the log contains an error")

print()
for failure in failures:
    print("FAIL: " + failure)
print(f"{len(fmax) - sum(1 for f in failures if 'reaches' in f)} clocks passed, {len(failures)} failures")
sys.exit(1 if failures else 0)
