#!/usr/bin/env python3
"""Table of the rate figures of each case on each seed, from the case logs."""
import argparse
import os
import re
import sys

RESULT = re.compile(r"^(\d+) passed, (\d+) failed$")
SEED = re.compile(r"^case \S+, seed (\d+),")
LANDED = re.compile(r"^rate: port (\d) frames .* wire ([\d.]+) MB/s, landed ([\d.]+) MB/s \(([\d.]+) %\)")
ENGINES = re.compile(r"^rate: engines read and wrote \d+ bytes of host memory in [\d.]+ us \(([\d.]+) MB/s\)")
BUSY = re.compile(r"^rate: channel ([AB]) busy ([\d.]+) % of SDRAM cycles with a data beat while the engines ran")
ACK = re.compile(r"^ack: port (\d), frames (received|sent): \d+ of up to \d+ bytes, "
                 r"largest delay ([\d.]+) us .* window ([\d.]+) us")


def read_log(path):
    figures = {"seed": None, "result": None, "landed": {}, "engines": None, "busy": {}, "ack": {}}
    with open(path) as log:
        for line in log:
            line = line.strip()
            if m := RESULT.match(line):
                figures["result"] = (int(m[1]), int(m[2]))
            elif m := SEED.match(line):
                figures["seed"] = int(m[1])
            elif m := LANDED.match(line):
                figures["landed"][int(m[1])] = float(m[4])
            elif m := ENGINES.match(line):
                figures["engines"] = float(m[1])
            elif m := BUSY.match(line):
                figures["busy"][m[1]] = float(m[2])
            elif m := ACK.match(line):
                figures["ack"][(int(m[1]), m[2])] = (float(m[3]), float(m[4]))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--seeds", required=True, help="'case' for the case's own seed, else a number")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    bad = 0
    header = ("case", "seed", "result", "landed p0", "landed p1", "engines", "busy A/B",
              "largest ACK delay (port, direction)", "window")
    rows = [header]
    for case in args.cases:
        name = os.path.basename(case).removesuffix(".case")
        for seed in args.seeds.split():
            path = os.path.join(args.logs, name + ("" if seed == "case" else f"-seed{seed}") + ".log")
            if not os.path.exists(path):
                rows.append((name, seed, "no log", "", "", "", "", "", ""))
                bad += 1
                continue
            f = read_log(path)
            if f["result"] is None:
                result = "no result"
                bad += 1
            else:
                result = f"{f['result'][0]} passed, {f['result'][1]} failed"
                bad += f["result"][1] != 0
            landed = [f"{f['landed'][p]:.2f} %" if p in f["landed"] else "" for p in (0, 1)]
            engines = f"{f['engines']:.2f} MB/s" if f["engines"] is not None else ""
            busy = "/".join(f"{f['busy'][c]:.1f}" for c in "AB" if c in f["busy"])
            if f["ack"]:
                (port, way), (delay, window) = max(f["ack"].items(), key=lambda item: item[1][0])
                ack = f"{delay:.2f} us ({port}, {way})"
                window_text = f"{window:.2f} us"
            else:
                ack = window_text = ""
            rows.append((name, str(f["seed"]), result, landed[0], landed[1], engines, busy, ack, window_text))

    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(f"{len(rows) - 1 - bad} runs passed, {bad} failed")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
