#!/usr/bin/env python3
"""Planted-fault check: every row of the fault table must be caught by its check.

draw: picks lines at random from the named files and adds a row per line, with a
fault taken from the fixed operator list. --within keeps the draw to lines that match
a pattern, for a fault in one part of a file. run: applies each row to a copy of the
tree and runs the row's check there, which must fail with a verdict of its own. A
row whose anchor line can no longer be found fails the run, so a moved or rewritten
line is noticed and its row updated by hand to follow it. A check that stops without
a verdict (the mutated copy does not build, a tool is missing, a time-out) has not
caught the fault, and the run fails on it too.
"""
import argparse
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

# operator: (pattern, replacement), first match on the line is changed
OPERATORS = {
    "equal-to-unequal": (r"==", "!="),
    "unequal-to-equal": (r"!=", "=="),
    "and-to-or": (r"&&", "||"),
    "or-to-and": (r"\|\|", "&&"),
    "bit-one-to-zero": (r"1'b1", "1'b0"),
    "bit-zero-to-one": (r"1'b0", "1'b1"),
    "invert-condition": (r"if \(", "if (!"),
    "frequency-lowered": (r"(\d+(?:\.\d+)?) MHZ", lambda m: f"{float(m.group(1)) * 0.8:g} MHZ"),
    "io-standard-swapped": (r"LVCMOS33", "LVCMOS25"),
}
COPY = ["rtl", "tb", "flow", "constraints", "model", "tests", "doc", "Makefile"]

# A check's own verdict on a fault: a FAIL line, a pass count with failures or a
# simulation assertion that fired
VERDICT = re.compile(r"^\s*FAIL\b|\b\d+ passed, [1-9]\d* failed\b|%Error: .*Assertion failed in ", re.MULTILINE)

# Signs that the check stopped before it could judge: the copy did not build or a
# tool or file was missing. These win over a verdict in the same log.
STOPPED = [
    (re.compile(r"^%Error: Exiting due to", re.MULTILINE), "the mutated copy does not build (Verilator)"),
    (re.compile(r"testbench build failed|does not compile", re.MULTILINE), "the mutated copy does not build"),
    (re.compile(r"syntax error|I give up\.|error\(s\) during elaboration", re.MULTILINE),
     "the mutated copy does not build"),
    (re.compile(r"^ERROR: ", re.MULTILINE), "a Yosys step stopped"),
    (re.compile(r"command not found|No such file or directory|No rule to make target", re.MULTILINE),
     "a tool or file is missing"),
    (re.compile(r"^\s*SyntaxError: ", re.MULTILINE), "the mutated copy does not build (Python)"),
    (re.compile(r"^Traceback \(most recent call last\)", re.MULTILINE), "the check crashed"),
]
FIELDS = ["id", "file", "operator", "anchor", "check"]


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))


def apply(text, row):
    lines = text.split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
    if len(hits) != 1:
        raise LookupError(f"anchor found {len(hits)} times")
    pattern, replacement = OPERATORS[row["operator"]]
    changed, count = re.subn(pattern, replacement, lines[hits[0]], count=1)
    if count == 0 or changed == lines[hits[0]]:
        raise LookupError("operator does not apply to the anchor line")
    lines[hits[0]] = changed
    return "\n".join(lines)


def draw(args):
    rows = read_table(args.table) if os.path.exists(args.table) else []
    rng = random.Random()
    next_id = max([int(r["id"]) for r in rows] + [0]) + 1
    added = []
    attempts = 0
    while len(added) < args.count and attempts < 10000:
        attempts += 1
        path = rng.choice(args.files)
        lines = open(path).read().split("\n")
        index = rng.randrange(len(lines))
        line = lines[index].strip()
        if not line or line.startswith(("//", "#")):
            continue
        if sum(1 for other in lines if other.strip() == line) != 1:
            continue
        if args.within and not re.search(args.within, line):
            continue
        usable = [name for name, (pattern, _) in OPERATORS.items() if re.search(pattern, line)]
        if not usable:
            continue
        row = {"id": str(next_id), "file": path, "operator": rng.choice(usable),
               "anchor": line, "check": args.check}
        added.append(row)
        next_id += 1
    with open(args.table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        if not rows and handle.tell() == 0:
            writer.writeheader()
        for row in added:
            writer.writerow(row)
            print("\t".join(row[f] for f in FIELDS))


def run(args):
    rows = read_table(args.table)
    if not rows:
        sys.exit("error: the fault table is empty")
    caught = missed = 0
    for row in rows:
        work = os.path.join(args.build, f"fault{row['id']}")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        for item in COPY:
            if os.path.isdir(item):
                # build folders of unit benches may be written while they are copied
                shutil.copytree(item, os.path.join(work, item), symlinks=True,
                                ignore=shutil.ignore_patterns("build"))
            elif os.path.exists(item):
                shutil.copy(item, work)
        target = os.path.join(work, row["file"])
        try:
            text = apply(open(target).read(), row)
        except LookupError as error:
            print(f"fault {row['id']}: {row['file']}: {error}: MISSED (table out of date)")
            missed += 1
            continue
        open(target, "w").write(text)
        label = f"fault {row['id']}: {row['operator']} in {row['file']}"
        started = time.time()
        # The check runs in a session of its own, so a time-out stops all of it.
        process = subprocess.Popen(row["check"], shell=True, cwd=work, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
        try:
            output, _ = process.communicate(timeout=args.timeout)
            code = process.returncode
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            output, _ = process.communicate()
            code = None
        seconds = time.time() - started
        with open(os.path.join(work, "check.log"), "w") as log:
            log.write(output)
        verdict, reason = judge(output, code, args.timeout)
        if verdict:
            print(f"{label}: caught ({seconds:.0f} s)")
            caught += 1
        else:
            print(f"{label}: NOT CAUGHT, {reason} ({seconds:.0f} s, log {work}/check.log)")
            missed += 1
    print(f"{caught} passed, {missed} failed")
    sys.exit(1 if missed else 0)


def judge(output, code, timeout):
    """A fault is caught only when the check ran to its own failing verdict."""
    if code is None:
        return False, f"the check timed out after {timeout} s"
    if code == 0:
        return False, "the check passed"
    if code in (126, 127):
        return False, f"the check could not be started (exit {code})"
    for pattern, reason in STOPPED:
        if pattern.search(output):
            return False, f"{reason}, so the check gave no verdict (exit {code})"
    if not VERDICT.search(output):
        return False, f"the check stopped without a verdict (exit {code})"
    return True, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--build", default="build/mutation")
    parser.add_argument("--timeout", type=int, default=900)
    sub = parser.add_subparsers(dest="mode")
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("--within", default="")
    draw_parser.add_argument("files", nargs="+")
    sub.add_parser("run")
    args = parser.parse_args()
    if args.mode == "draw":
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
