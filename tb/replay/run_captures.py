#!/usr/bin/env python3
"""Runs capture cases of the top-level testbench in parallel and checks every capture folder."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

TRACE_DEPTH = 8192
DESC_WORDS = 194
CASE_KEYS = ("pattern", "k", "m", "destination", "netlist", "rtl", "entries", "ecc_corrected", "result", "checksums")
STEP = re.compile(r"^(\d+) step: (.*)$")
FAIL = re.compile(r"^(\d+) FAIL (.*)$")
TOTAL = re.compile(r"^(\d+) passed, (\d+) failed$")
DONE = re.compile(r"^\d+ capture \S+ done$")
CAPTURE_STEPS = ("capture", "capture_reset", "reset", "capture_drop", "capture_overflow", "land")


class Refused(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError:
        raise Refused(f"{os.path.basename(path)} is missing")


def number(text, base, limit, what):
    digits = "0123456789abcdefABCDEF" if base == 16 else "0123456789"
    if not text or any(c not in digits for c in text):
        raise Refused(f"{what} '{text}' does not parse")
    value = int(text, base)
    if value > limit:
        raise Refused(f"{what} {value} is out of range")
    return value


def check_trace(folder):
    status = None
    comment_entries = None
    entries = 0
    injections = []
    for index, line in enumerate(lines_of(os.path.join(folder, "trace.txt")), 1):
        where = f"trace.txt:{index}"
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "#":
            if len(fields) == 3 and fields[1] == "TRACE_STATUS" and fields[2].startswith("0x"):
                status = number(fields[2][2:], 16, 0xFFFFFFFF, where + " TRACE_STATUS")
            elif len(fields) == 3 and fields[1] == "entries":
                comment_entries = number(fields[2], 10, 1 << 20, where + " entry count")
            continue
        kind = fields[0]
        if kind == "start":
            if len(fields) != 2 or entries != 0:
                raise Refused(f"{where}: start entry out of place")
            number(fields[1], 10, (1 << 34) - 1, where + " start cycle")
        elif kind == "run":
            if len(fields) != 3 or len(fields[1]) != 5:
                raise Refused(f"{where}: bad run entry")
            number(fields[1], 16, 0xFFFFF, where + " probe")
            if number(fields[2], 10, 16384, where + " run length") == 0:
                raise Refused(f"{where}: run of length 0")
        elif kind == "resp":
            if len(fields) != 6 or fields[1] not in ("read", "write", "conf", "inject"):
                raise Refused(f"{where}: bad response entry")
            number(fields[2], 10, 0 if fields[1] == "inject" else 1, where + " unit")
            tag = number(fields[3], 10, 63, where + " tag")
            number(fields[4], 10, {"conf": 7, "inject": 0}.get(fields[1], 1), where + " status")
            number(fields[5], 10, (1 << 22) - 1, where + " cycle")
            if fields[1] == "inject":
                injections.append(tag)
        else:
            raise Refused(f"{where}: unknown entry '{line}'")
        if entries == 0 and kind != "start":
            raise Refused(f"{where}: the first entry is not a start entry")
        entries += 1

    if status is None or comment_entries is None:
        raise Refused("trace.txt lacks the TRACE_STATUS or entry count comment")
    if status & 0x8:
        raise Refused(f"TRACE_STATUS 0x{status:08X} shows overflow")
    if status & 0x4:
        raise Refused(f"TRACE_STATUS 0x{status:08X} shows the trace full")
    if not status & 0x2:
        raise Refused(f"TRACE_STATUS 0x{status:08X} shows no trigger")
    if not status >> 16 == comment_entries == entries:
        raise Refused(f"TRACE_STATUS counts {status >> 16} entries, the comment {comment_entries}, "
                      f"the file {entries}")
    if entries > TRACE_DEPTH:
        raise Refused(f"{entries} entries, more than {TRACE_DEPTH}")
    return entries, injections


def check_inputs(folder):
    words = []
    acks = 0
    for index, line in enumerate(lines_of(os.path.join(folder, "inputs.txt")), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "desc" and len(fields) == 2 and len(fields[1]) == 8:
            words.append(number(fields[1], 16, 0xFFFFFFFF, f"inputs.txt:{index} word"))
        elif fields[0] == "ack" and len(fields) == 2:
            number(fields[1], 10, 0xFFFF, f"inputs.txt:{index} sequence number")
            acks += 1
        else:
            raise Refused(f"inputs.txt:{index}: '{line}' does not parse")
    if not words or len(words) % DESC_WORDS != 0:
        raise Refused(f"inputs.txt has {len(words)} descriptor words, not whole descriptors")
    if acks != len(words) // DESC_WORDS:
        raise Refused(f"inputs.txt acknowledges {acks} of {len(words) // DESC_WORDS} requests")
    return words


def check_memory(folder, words):
    present = set()
    for index, line in enumerate(lines_of(os.path.join(folder, "memory.txt")), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2 or len(fields[1]) % 2 or len(fields[1]) > 128:
            raise Refused(f"memory.txt:{index}: '{line[:40]}' does not parse")
        address = number(fields[0], 16, (1 << 27) - 1, f"memory.txt:{index} address")
        number(fields[1], 16, 1 << 512, f"memory.txt:{index} bytes")
        present.update(range(address, address + len(fields[1]) // 2))
    for first in range(0, len(words), DESC_WORDS):
        descriptor = words[first:first + DESC_WORDS]
        for element in range(descriptor[1] & 0x7F):
            address = descriptor[34 + 2 * element]
            length = descriptor[35 + 2 * element]
            missing = sum(1 for byte in range(address, address + length) if byte not in present)
            if missing:
                raise Refused(f"memory.txt lacks {missing} bytes of source element {element}")


def check_case(folder, words, entries):
    values = {}
    for index, line in enumerate(lines_of(os.path.join(folder, "case.txt")), 1):
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 2:
            raise Refused(f"case.txt:{index}: '{line}' has no value")
        values[fields[0]] = fields[1].strip()
    missing = [key for key in CASE_KEYS if key not in values]
    if missing:
        raise Refused(f"case.txt lacks {', '.join(missing)}")
    word = words[0]
    opcode, k, m, destination = (word >> 8) & 0xF, (word >> 12) & 0x3F, (word >> 18) & 0x7, (word >> 21) & 0x3
    if values["k"] != str(k) or values["m"] != str(m):
        raise Refused(f"case.txt k {values['k']} m {values['m']}, descriptor k {k} m {m}")
    if values["destination"] != ("host", "peer0", "peer1", "?")[destination]:
        raise Refused(f"case.txt destination {values['destination']} is not the descriptor's")
    if values["pattern"] == "encode":
        if opcode != 1:
            raise Refused(f"an encode capture with opcode {opcode}")
    else:
        if not values["pattern"].startswith("0x"):
            raise Refused(f"pattern '{values['pattern']}' does not parse")
        mask = number(values["pattern"][2:], 16, (1 << 36) - 1, "pattern")
        if opcode != 2 or bin(mask).count("1") != m:
            raise Refused(f"pattern {values['pattern']} does not match opcode {opcode} and m {m}")
    if values["entries"] != str(entries):
        raise Refused(f"case.txt counts {values['entries']} entries, the trace {entries}")
    if values["netlist"] not in ("0", "1"):
        raise Refused(f"netlist '{values['netlist']}'")
    return values


def check_capture(folder):
    """Returns the case values of a usable capture, or raises Refused."""
    entries, injections = check_trace(folder)
    words = check_inputs(folder)
    check_memory(folder, words)
    values = check_case(folder, words, entries)
    corrected = number(values["ecc_corrected"], 10, 0xFFFF, "ecc_corrected")

    # A capture with an expected error lists every status it expects, in any order
    results = values["result"].split()
    expected = values.get("expect", "SUCCESS")
    if sorted(results) != sorted(expected.split(",")):
        raise Refused(f"completion status {values['result']}, expected {expected}")

    # One checksum list per record, k words for a request that succeeded and - otherwise
    lists = values["checksums"].split()
    posted_k = {(words[first] >> 12) & 0x3F for first in range(0, len(words), DESC_WORDS)}
    if len(lists) != len(results):
        raise Refused(f"{len(lists)} checksum lists for {len(results)} results")
    for result, listed in zip(results, lists):
        if (listed == "-") != (result != "SUCCESS"):
            raise Refused(f"checksums '{listed}' for a {result} record")
        if listed != "-" and (not re.fullmatch(r"0x[0-9A-F]{8}(,0x[0-9A-F]{8})*", listed)
                              or listed.count(",") + 1 not in posted_k):
            raise Refused(f"checksums '{listed}' do not parse as k words")

    # An armed injection must show: a correction counted, or ECC_ERROR for a double-bit one
    double = any(value & 0x20 for value in injections)
    single = any(value & 0x30 == 0x10 for value in injections)
    if double != ("ECC_ERROR" in results):
        raise Refused(f"completion status {values['result']} with "
                      f"{'a' if double else 'no'} double-bit injection in the trace")
    if single and corrected == 0:
        raise Refused("a single-bit injection and no correction counted")
    if not injections and corrected != 0:
        raise Refused(f"{corrected} corrections counted without an injection")
    return values


# Planted faults: each must be refused, and the untouched copy accepted
def plant(folder, file_name, change):
    path = os.path.join(folder, file_name)
    with open(path) as file:
        lines = file.read().splitlines()
    with open(path, "w") as file:
        file.write("\n".join(change(lines)) + "\n")


def body_index(lines, kind):
    return next(i for i, line in enumerate(lines) if line.startswith(kind))


def set_overflow(lines):
    return [f"# TRACE_STATUS 0x{int(line.split()[2], 16) | 0x8:08X}" if line.startswith("# TRACE_STATUS") else line
            for line in lines]


PLANTED = [
    ("TRACE_STATUS with overflow", "trace.txt", set_overflow),
    ("a run entry missing", "trace.txt", lambda lines: lines[:body_index(lines, "run")] +
     lines[body_index(lines, "run") + 1:]),
    ("a response entry that does not parse", "trace.txt", lambda lines: [
        line.replace("resp read", "resp rd", 1) if i == body_index(lines, "resp") else line
        for i, line in enumerate(lines)]),
    ("the trace cut short", "trace.txt", lambda lines: lines[:-1]),
    ("a run length of 0", "trace.txt", lambda lines: [
        " ".join(line.split()[:2] + ["0"]) if i == body_index(lines, "run") else line
        for i, line in enumerate(lines)]),
    ("a source line missing from memory", "memory.txt", lambda lines: lines[:3] + lines[4:]),
    ("a descriptor word missing", "inputs.txt", lambda lines: lines[1:]),
    ("no acknowledgement", "inputs.txt", lambda lines: [line for line in lines if not line.startswith("ack")]),
    ("no result", "case.txt", lambda lines: [line for line in lines if not line.startswith("result")]),
    ("no checksums", "case.txt", lambda lines: [line for line in lines if not line.startswith("checksums")]),
    ("a checksum list one word short", "case.txt", lambda lines: [
        line.rsplit(",", 1)[0] if line.startswith("checksums 0x") else line for line in lines]),
    ("a correction counted without an injection", "case.txt", lambda lines: [
        "ecc_corrected 1" if line.startswith("ecc_corrected ") else line for line in lines]),
    ("ECC_ERROR expected and reported without an injection", "case.txt", lambda lines: [
        "result ECC_ERROR" if line.startswith("result ") else "checksums -" if line.startswith("checksums ") else line
        for line in lines if not line.startswith("expect ")] + ["expect ECC_ERROR"]),
]


def selftest(folder):
    failures = 0
    scratch = tempfile.mkdtemp(prefix="capture_selftest_")
    try:
        try:
            check_capture(folder)
            print(f"PASS untouched capture {folder} is accepted")
        except Refused as error:
            print(f"FAIL untouched capture {folder} is refused: {error}")
            failures += 1
        for what, file_name, change in PLANTED:
            copy = os.path.join(scratch, "capture")
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(folder, copy)
            plant(copy, file_name, change)
            try:
                check_capture(copy)
                print(f"FAIL {what}: accepted")
                failures += 1
            except Refused as error:
                print(f"caught: {what}: {error}")
    finally:
        shutil.rmtree(scratch, ignore_errors=True)
    print(f"{len(PLANTED) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


# Running the cases
def expected_captures(case_file):
    names = []
    with open(case_file) as file:
        for line in file:
            fields = line.split("#")[0].split()
            if len(fields) >= 3 and fields[0] == "capture":
                names.append(fields[1])
    return names


def wall_limit(case_file):
    with open(case_file) as file:
        for line in file:
            fields = line.split("#")[0].split()
            if len(fields) == 2 and fields[0] == "wall_s":
                return int(fields[1])
    return 900


def run_case(bench, host, case_file, out, rtl):
    name = os.path.splitext(os.path.basename(case_file))[0]
    log = os.path.join(out, "logs", f"{name}.log")
    command = [bench, f"+case={case_file}", f"+capture_root={out}/captures", f"+capture_work={out}/requests",
               f"+host_program={host}", f"+capture_rtl={rtl}"]
    start = time.monotonic()
    with open(log, "w") as file:
        try:
            code = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT,
                                  timeout=wall_limit(case_file)).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        except OSError as error:
            code = f"not started ({error})"
    return name, log, code, time.monotonic() - start


def attribute_failures(log):
    """Failures per capture name, from its capture step back to the reset before it, and the rest."""
    steps = []
    failures = []
    total = None
    done = False
    with open(log, errors="replace") as file:
        for line in file:
            line = line.rstrip("\n")
            if STEP.match(line):
                steps.append(STEP.match(line).group(2).split())
                done = False
            elif DONE.match(line):
                done = True
            elif FAIL.match(line):
                failures.append((-1 if done else len(steps) - 1, FAIL.match(line).group(2)))
            elif TOTAL.match(line):
                total = (int(TOTAL.match(line).group(1)), int(TOTAL.match(line).group(2)))
    owner = {}
    current = None
    for index in range(len(steps) - 1, -1, -1):
        step = steps[index]
        if step[0] == "capture" and len(step) >= 2:
            current = step[1]
        owner[index] = current
        if step[0] in ("reset", "capture_reset"):
            current = None
    per_capture = {}
    rest = []
    for index, message in failures:
        name = owner.get(index)
        if index >= 0 and name is not None and steps[index][0] in CAPTURE_STEPS:
            per_capture.setdefault(name, []).append(message)
        else:
            rest.append(message)
    return per_capture, rest, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", help="tb_top binary")
    parser.add_argument("--host", help="gdg_host binary")
    parser.add_argument("--out", help="output folder: captures/, requests/, logs/ and summary.txt go there")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--rtl", default="unknown", help="git describe of the tree")
    parser.add_argument("--selftest", metavar="FOLDER", help="plant faults in a copy of a good capture")
    parser.add_argument("--check", metavar="FOLDER", nargs="+", help="check capture folders only")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    if args.selftest:
        return selftest(args.selftest)
    if args.check:
        bad = 0
        for folder in args.check:
            try:
                values = check_capture(folder)
                print(f"PASS {folder}: {values['entries']} entries")
            except Refused as error:
                print(f"REFUSED {folder}: {error}")
                bad += 1
        return 1 if bad else 0
    if not (args.bench and args.host and args.out and args.cases):
        parser.error("--bench, --host, --out and case files are needed")

    for sub in ("captures", "requests", "logs"):
        shutil.rmtree(os.path.join(args.out, sub), ignore_errors=True)
        os.makedirs(os.path.join(args.out, sub))
    expected = {os.path.abspath(case): expected_captures(case) for case in args.cases}
    start = time.monotonic()
    runs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, os.path.abspath(args.bench), os.path.abspath(args.host), case,
                               os.path.abspath(args.out), args.rtl) for case in expected]
        for future in concurrent.futures.as_completed(futures):
            name, log, code, seconds = future.result()
            print(f"ran {name}: exit {code}, {seconds:.0f} s", flush=True)
            runs.append((name, log, code, seconds))
    elapsed = time.monotonic() - start

    rows = []
    run_rows = []
    for case, names in expected.items():
        run_name = os.path.splitext(os.path.basename(case))[0]
        name, log, code, seconds = next(run for run in runs if run[0] == run_name)
        # A failure that belongs to one capture fails only that capture. The testbench prints
        # at most 50 failures, so a count above the lines seen fails the whole run.
        per_capture, rest, total = attribute_failures(log)
        attributed = sum(len(messages) for messages in per_capture.values())
        run_ok = total is not None and not rest and total[1] == attributed and (code == 0) == (total[1] == 0)
        if total is None:
            rest.append("no pass count in the log")
        run_rows.append((run_name, code, seconds, total, rest))
        for capture in names:
            folder = os.path.join(args.out, "captures", capture)
            reasons = list(per_capture.get(capture, []))
            values = {}
            if capture.startswith("refused_"):
                if os.path.exists(folder):
                    reasons.append("a refused capture left a folder")
            else:
                try:
                    values = check_capture(folder)
                except Refused as error:
                    reasons.append(f"capture refused: {error}")
            if not run_ok:
                reasons.append(f"run {run_name} failed (exit {code}, {'; '.join(rest[:2]) or 'see log'})")
            rows.append((capture, run_name, values, reasons))

    passed = [row for row in rows if not row[3]]
    sized = [row for row in rows if row[2].get("entries", "").isdigit()]
    largest = max(sized, key=lambda row: int(row[2]["entries"]), default=None)
    summary = os.path.join(args.out, "summary.txt")
    with open(summary, "w") as file:
        file.write("capture\trun\tpattern\tk\tm\tdestination\tnetlist\tentries\tresult\tverdict\n")
        for capture, run_name, values, reasons in sorted(rows):
            fields = [values.get(key, "-") for key in ("pattern", "k", "m", "destination", "netlist", "entries",
                                                        "result")]
            verdict = "FAIL " + " | ".join(reasons) if reasons else \
                "PASS, refused as planted" if capture.startswith("refused_") else "PASS"
            file.write("\t".join([capture, run_name] + fields + [verdict]) + "\n")
        file.write("\n")
        for run_name, code, seconds, total, rest in sorted(run_rows):
            checks = f"{total[0]} passed, {total[1]} failed" if total else "no count"
            file.write(f"run {run_name}: exit {code}, {seconds:.0f} s, {checks}\n")
        file.write(f"\ncaptures {len(rows)}, passed {len(passed)}, failed {len(rows) - len(passed)}\n")
        if largest:
            file.write(f"largest trace {largest[2]['entries']} of {TRACE_DEPTH} entries "
                       f"({100 * int(largest[2]['entries']) / TRACE_DEPTH:.1f} %), capture {largest[0]}\n")
        file.write(f"wall time {elapsed:.0f} s on {args.jobs} jobs, {sum(run[3] for run in runs):.0f} s of runs\n")

    for capture, run_name, values, reasons in sorted(rows):
        if reasons:
            print(f"FAIL {capture} ({run_name}): {' | '.join(reasons[:3])}")
    with open(summary) as file:
        print("".join(file.read().split("\n\n", 1)[1:]), end="")
    return 0 if len(passed) == len(rows) and rows else 1


if __name__ == "__main__":
    sys.exit(main())
