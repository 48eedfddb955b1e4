#!/usr/bin/env python3
"""Replays capture folders in parallel and runs the replay's own failing cases."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

LINE = re.compile(r"^(PASS|MISMATCH|UNDECIDED) (\S+)")


def replay(bench, folder, options=(), name=None, timeout=1800):
    command = [bench, *options]
    if name:
        command += ["--name", name]
    command.append(folder)
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "UNDECIDED", f"UNDECIDED {name or folder}: no result after {timeout} s", time.monotonic() - start
    except OSError as error:
        return "UNDECIDED", f"UNDECIDED {name or folder}: {error}", time.monotonic() - start
    lines = [line for line in result.stdout.splitlines() if LINE.match(line)]
    if len(lines) != 1:
        tail = (result.stdout + result.stderr).strip().splitlines()[-3:]
        return "UNDECIDED", f"UNDECIDED {name or folder}: exit {result.returncode}, no verdict: {' | '.join(tail)}", \
            time.monotonic() - start
    verdict = LINE.match(lines[0]).group(1)
    expected_code = {"PASS": 0, "MISMATCH": 1, "UNDECIDED": 2}[verdict]
    if result.returncode != expected_code:
        return "UNDECIDED", f"UNDECIDED {name or folder}: exit {result.returncode} with {lines[0]}", \
            time.monotonic() - start
    return verdict, lines[0], time.monotonic() - start


def case_value(folder, key):
    try:
        with open(os.path.join(folder, "case.txt")) as file:
            for line in file:
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0] == key:
                    return fields[1].strip()
    except OSError:
        pass
    return "?"


def run_set(args):
    folders = []
    for item in args.captures:
        if os.path.isfile(os.path.join(item, "trace.txt")) or not os.path.isdir(item):
            folders.append(item)
        else:
            folders += sorted(os.path.join(item, name) for name in os.listdir(item)
                              if os.path.isdir(os.path.join(item, name)))
    if not folders:
        print("no capture folders found")
        print("patterns run 0, passed 0, misses 0, undecided 1")
        return 1

    start = time.monotonic()
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(replay, args.bench, folder): folder for folder in folders}
        for future in concurrent.futures.as_completed(futures):
            folder = futures[future]
            verdict, line, seconds = future.result()
            summary = (f"{line} | pattern {case_value(folder, 'pattern')} k {case_value(folder, 'k')} "
                       f"m {case_value(folder, 'm')} destination {case_value(folder, 'destination')}")
            print(summary, flush=True)
            results.append((verdict, line, folder, summary))

    elapsed = time.monotonic() - start
    passed = sum(1 for verdict, *_ in results if verdict == "PASS")
    misses = sum(1 for verdict, *_ in results if verdict == "MISMATCH")
    undecided = len(results) - passed - misses
    largest = max(((int(m.group(1)), folder) for _, line, folder, _ in results
                   for m in [re.search(r"entries (\d+)", line)] if m), default=(0, "-"))
    totals = (f"patterns run {len(results)}, passed {passed}, misses {misses}, undecided {undecided}, "
              f"largest trace {largest[0]} entries ({os.path.basename(largest[1])}), "
              f"run time {elapsed:.0f} s on {args.jobs} jobs")
    print(totals)
    if args.summary:
        with open(args.summary, "w") as file:
            for *_, summary in sorted(results, key=lambda item: item[2]):
                file.write(summary + "\n")
            file.write(totals + "\n")
    return 0 if passed == len(results) else 1


# Edits that turn the committed capture into one the bench must refuse
def edit_overflow(folder):
    path = os.path.join(folder, "trace.txt")
    text = open(path).read()
    match = re.search(r"TRACE_STATUS (0x[0-9A-Fa-f]+)", text)
    if not match:
        raise ValueError("no TRACE_STATUS in " + path)
    status = int(match.group(1), 16) | 0x8
    open(path, "w").write(text.replace(match.group(0), f"TRACE_STATUS 0x{status:08X}", 1))


def edit_bad_line(folder):
    with open(os.path.join(folder, "trace.txt"), "a") as file:
        file.write("run 0001 3\n")


def edit_no_memory(folder):
    os.remove(os.path.join(folder, "memory.txt"))


def edit_short_trace(folder):
    path = os.path.join(folder, "trace.txt")
    lines = open(path).read().splitlines(keepends=True)
    last = max(i for i, line in enumerate(lines) if line.startswith("run "))
    del lines[last]
    open(path, "w").writelines(lines)


def edit_unrequested_tag(folder):
    path = os.path.join(folder, "trace.txt")
    lines = open(path).read().splitlines(keepends=True)
    first = next(i for i, line in enumerate(lines) if line.startswith("resp read "))
    fields = lines[first].split()
    fields[3] = "63"
    lines[first] = " ".join(fields) + "\n"
    open(path, "w").writelines(lines)


def edit_swapped_tags(folder):
    path = os.path.join(folder, "trace.txt")
    lines = open(path).read().splitlines(keepends=True)
    reads = [i for i, line in enumerate(lines) if line.startswith("resp read 0 ")]
    first, second = reads[0], reads[1]
    a, b = lines[first].split(), lines[second].split()
    a[3], b[3] = b[3], a[3]
    lines[first], lines[second] = " ".join(a) + "\n", " ".join(b) + "\n"
    open(path, "w").writelines(lines)


def edit_unsent_confirmation(folder):
    path = os.path.join(folder, "trace.txt")
    lines = open(path).read().splitlines(keepends=True)
    first = next(i for i, line in enumerate(lines) if line.startswith("resp conf "))
    fields = lines[first].split()
    fields[3] = "63"
    lines[first] = " ".join(fields) + "\n"
    open(path, "w").writelines(lines)


def edit_wrong_result(folder):
    path = os.path.join(folder, "case.txt")
    text = open(path).read()
    open(path, "w").write(re.sub(r"^result .*$", "result MEMORY_ERROR", text, flags=re.M))


# The host's first checksum word changed, as a board fault that the replay does not share
def edit_host_checksum(folder):
    path = os.path.join(folder, "case.txt")
    text = open(path).read()
    match = re.search(r"^checksums 0x([0-9A-F]{8})", text, flags=re.M)
    if not match:
        raise ValueError("no checksum word in " + path)
    wrong = f"{int(match.group(1), 16) ^ 0x100:08X}"
    open(path, "w").write(text[:match.start(1)] + wrong + text[match.end(1):])


def edit_no_checksums(folder):
    path = os.path.join(folder, "case.txt")
    text = open(path).read()
    open(path, "w").write(re.sub(r"^checksums .*\n", "", text, flags=re.M))


# The injection entry removed, with the entry counts made to agree, or stamped a cycle early
def edit_no_inject(folder):
    path = os.path.join(folder, "trace.txt")
    lines = open(path).read().splitlines(keepends=True)
    kept = [line for line in lines if not line.startswith("resp inject ")]
    removed = len(lines) - len(kept)
    if removed == 0:
        raise ValueError("no injection entry in " + path)
    text = "".join(kept)
    match = re.search(r"TRACE_STATUS (0x[0-9A-Fa-f]+)", text)
    status = int(match.group(1), 16) - (removed << 16)
    text = text.replace(match.group(0), f"TRACE_STATUS 0x{status:08X}", 1)
    text = re.sub(r"^# entries (\d+)$", lambda m: f"# entries {int(m.group(1)) - removed}", text, flags=re.M)
    open(path, "w").write(text)
    path = os.path.join(folder, "case.txt")
    text = open(path).read()
    open(path, "w").write(re.sub(r"^entries (\d+)$", lambda m: f"entries {int(m.group(1)) - removed}", text,
                                 flags=re.M))


def edit_inject_early(folder):
    path = os.path.join(folder, "trace.txt")
    lines = open(path).read().splitlines(keepends=True)
    first = next(i for i, line in enumerate(lines) if line.startswith("resp inject "))
    fields = lines[first].split()
    fields[5] = str((int(fields[5]) - 1) % (1 << 22))
    lines[first] = " ".join(fields) + "\n"
    open(path, "w").writelines(lines)


EDITS = {
    "-": None,
    "overflow": edit_overflow,
    "bad_line": edit_bad_line,
    "no_memory": edit_no_memory,
    "short_trace": edit_short_trace,
    "unrequested_tag": edit_unrequested_tag,
    "swapped_tags": edit_swapped_tags,
    "wrong_result": edit_wrong_result,
    "host_checksum": edit_host_checksum,
    "no_checksums": edit_no_checksums,
    "unsent_confirmation": edit_unsent_confirmation,
    "no_inject": edit_no_inject,
    "inject_early": edit_inject_early,
}


def run_bad(args):
    cases = []
    with open(args.bad) as file:
        for number, line in enumerate(file, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split(None, 6)
            if (len(fields) != 7 or fields[1] not in ("bench", "late") or fields[3] not in EDITS
                    or not re.fullmatch(r"-|(shift|corrupt|model_word)=\d+", fields[4])
                    or fields[5] not in ("MISMATCH", "UNDECIDED")):
                print(f"{args.bad}:{number}: unreadable case")
                return 1
            cases.append(fields)
    if not cases:
        print(f"{args.bad}: no cases")
        return 1

    roots = dict(item.split("=", 1) for item in args.capture_root)

    def folder_of(capture):
        root, _, name = capture.partition(":")
        if root not in roots:
            raise SystemExit(f"{args.bad}: no --capture-root for {capture}")
        return os.path.join(roots[root], name)

    # Each capture must pass unchanged before its edits can mean anything
    failed = 0
    for capture in sorted({fields[2] for fields in cases}):
        verdict, line, _ = replay(args.bench, folder_of(capture))
        if verdict != "PASS":
            print(f"MISSED {capture}: the unchanged capture does not pass: {line}")
            failed += 1
    if failed:
        print(f"0 caught, {len(cases)} missed")
        return 1

    for name, build, capture, edit, option, expected, text in cases:
        bench = args.bench if build == "bench" else args.late
        options = []
        if option != "-":
            key, value = option.split("=")
            flags = {"shift": "--shift", "corrupt": "--corrupt-read-beat", "model_word": "--wrong-model-word"}
            options = [flags[key], value]
        with tempfile.TemporaryDirectory(prefix="replay_bad_") as scratch:
            folder = os.path.join(scratch, capture.partition(":")[2])
            shutil.copytree(folder_of(capture), folder)
            if EDITS[edit]:
                EDITS[edit](folder)
            verdict, line, _ = replay(bench, folder, options, name)
        if verdict == expected and text in line:
            print(f"CAUGHT {line}")
        else:
            print(f"MISSED {name}: expected {expected} with '{text}', got {line}")
            failed += 1
    print(f"{len(cases) - failed} caught, {failed} missed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--late", help="bench built with the late memory wrapper")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--summary", help="file for the per-pattern lines and the totals")
    parser.add_argument("--bad", help="list of failing cases")
    parser.add_argument("--capture-root", action="append", default=[],
                        help="NAME=FOLDER, where the failing cases find captures named NAME:CAPTURE")
    parser.add_argument("captures", nargs="*", help="capture folders, or folders of capture folders")
    args = parser.parse_args()
    if args.bad:
        if not args.late or not args.capture_root:
            parser.error("--bad needs --late and --capture-root")
        return run_bad(args)
    return run_set(args)


if __name__ == "__main__":
    sys.exit(main())
