#!/usr/bin/env python3
"""Figures of a release run for runs/, from the step outputs that flow/release.sh keeps."""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--build", default="build")
parser.add_argument("--out", required=True)
args = parser.parse_args()

release = os.path.join(args.build, "release")
problems = []
lines = ["# Release run summary", ""]


def text(name):
    path = os.path.join(release, name)
    if not os.path.isfile(path):
        problems.append(f"{name} is missing")
        return ""
    return open(path, errors="replace").read()


def found(name, pattern, what, every=False):
    content = text(name)
    matches = re.findall(pattern, content, re.MULTILINE)
    if not matches:
        if content:
            problems.append(f"{name} has no {what}")
        return []
    return matches if every else matches[-1:]


# source and steps
source = text("source.txt")
lines += ["```", source.strip(), "```", "", "| Step | Result | Wall time | Command |", "|---|---|---|---|"]
steps = text("steps.txt").splitlines()
for name in ("synth", "pnr-seeds", "test", "full", "rates", "coverage", "xcheck", "replay", "netlist"):
    row = [line for line in steps if line.split()[:1] == [name]]
    if not row:
        problems.append(f"steps.txt has no {name} step")
        continue
    fields = row[-1].split(None, 4)
    lines.append(f"| {name} | {fields[1]} | {fields[2]} s | `{fields[4] if len(fields) > 4 else ''}` |")
lines.append("")

# simulation figures
figures = [
    ("CI cases", "test.txt", r"^\d+ passed, \d+ failed$", "case count", True),
    ("Every top-level case", "full.txt", r"^\d+ passed, \d+ failed$", "case count", True),
    ("Rate cases per seed", "rates.txt", r"^\S+ +(?:\d+|case) .*$", "per-seed table", True),
    ("Line coverage", "coverage.txt", r"^line coverage of rtl/: .*$", "coverage line", False),
    ("Four-state run", "xcheck.txt", r"^\d+ samples over .*$", "sample line", False),
    ("Replay", "replay.txt", r"^patterns run .*$", "replay totals", True),
    ("Netlist", "netlist.txt", r"^(?:PASS|FAIL) .*$", "case result", True),
]
for title, name, pattern, what, every in figures:
    matches = found(name, pattern, what, every)
    lines += [f"## {title}", "", f"From {name}:", "", "```"] + matches + ["```", ""]

# place and route, with the floorplan table of each seed
seeds = text("pnr-seeds.txt")
table = [line for line in seeds.splitlines() if line.startswith("|")]
if seeds and not table:
    problems.append("pnr-seeds.txt has no seed table")
lines += ["## Place and route", ""] + table + [""]
pnr = os.path.join(args.build, "pnr")
folders = sorted(d for d in os.listdir(pnr) if re.fullmatch(r"seed\d+", d)) if os.path.isdir(pnr) else []
if len(folders) < 4:
    problems.append(f"{len(folders)} seed folders under {pnr}, four expected")
for folder in folders:
    path = os.path.join(pnr, folder, "floorplan.txt")
    if not os.path.isfile(path):
        problems.append(f"{folder} has no floorplan.txt")
        continue
    lines += [f"### Floorplan, {folder}", "", "```", open(path).read().strip(), "```", ""]

if problems:
    lines += ["## Undecided", ""] + [f"- {problem}" for problem in problems] + [""]
with open(args.out, "w") as handle:
    handle.write("\n".join(lines))
print(f"summary written to {args.out}, {len(problems)} problem(s)")
for problem in problems:
    print("  " + problem)
sys.exit(1 if problems else 0)
