#!/usr/bin/env python3
"""Placement of each engine's array, loop codecs and partial-parity RAMs, and its accumulate loop timing."""
import argparse
import json
import re
import sys

from routed_design import CheckError, RoutedDesign, load_sdf

CLOCK = "core_clk"
RAMS_PER_ENGINE = 16

# A RAM further than this from every cell of its array is reported as far. It is
# half the 24-row pitch of the block RAM rows at Y 22, 46 and 70, so an array lying
# between two rows always has a row within reach.
DEFAULT_LIMIT = 12


def engine_prefix(engine):
    return f"subsystem.engine[{engine}].core.core."


# Yosys names a mapped cell after a net and the chain of cells between (for example
# products_TRELLIS_FF_Q_DI_LUT4_Z), and a long chain can wander into another unit
# while keeping the first net's hierarchy. Cells more than three steps from their
# named net are therefore left out of every part.
STEP = re.compile(r"_(TRELLIS_FF|TRELLIS_COMB|LUT4|CCU2C|TRELLIS_DPR16X4|DP16KD)_")
MAX_STEPS = 3


def classify(name, engines):
    """Engine and part (array, codec, ram, loop) of a cell, or None."""
    if not name.startswith("subsystem.engine[") or len(STEP.findall(name)) > MAX_STEPS:
        return None
    for engine in range(engines):
        prefix = engine_prefix(engine)
        if not name.startswith(prefix):
            continue
        rest = name[len(prefix):]
        if rest.startswith("mac_array."):
            return engine, "array"
        if re.match(r"pp_buffer\.outputs\[\d\]\.ram\.", rest):
            return engine, "ram"
        if re.match(r"pp_buffer\.(outputs\[\d\]\.halves\[\d\]\.|sum|codeword)", rest):
            return engine, "codec"
        if rest.startswith("pp_buffer."):
            return engine, "loop"
    return None


def bel_location(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", (cell.get("attributes") or {}).get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def top_module(path):
    try:
        design = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")
    modules = [m for m in (design.get("modules") or {}).values() if (m.get("attributes") or {}).get("top")]
    if len(modules) != 1 or "cells" not in modules[0]:
        raise CheckError(f"{path} is not a placed netlist with one top module")
    return modules[0]


def collect(module, engines):
    """Placed cells of every engine part, and the problems that keep a part from being measured."""
    parts = {engine: {"array": [], "codec": [], "ram": [], "loop": []} for engine in range(engines)}
    problems = []
    for name, cell in module["cells"].items():
        found = classify(name, engines)
        if found is None:
            continue
        engine, part = found
        if part == "ram" and cell["type"] != "DP16KD":
            continue
        location = bel_location(cell)
        if location is None:
            problems.append(f"engine {engine}: {name} has no placement")
            continue
        parts[engine][part].append((name, location))
    for engine, found in parts.items():
        if len(found["ram"]) != RAMS_PER_ENGINE:
            problems.append(f"engine {engine}: {len(found['ram'])} partial-parity RAMs found, "
                            f"not {RAMS_PER_ENGINE}")
        if not found["array"]:
            problems.append(f"engine {engine}: no multiply-accumulate array cell found")
        if not found["codec"]:
            problems.append(f"engine {engine}: no loop codec cell found")
    return parts, problems


def box(cells):
    xs = [x for _, (x, _) in cells]
    ys = [y for _, (_, y) in cells]
    return dict(x=(min(xs), max(xs)), y=(min(ys), max(ys)),
                centroid=(sum(xs) / len(xs), sum(ys) / len(ys)), cells=len(cells))


def distances(rams, array):
    """Manhattan distance in tiles from each RAM to the nearest array cell and to the array's centroid."""
    sites = set(location for _, location in array)
    centre = box(array)["centroid"]
    result = []
    for name, (x, y) in sorted(rams):
        nearest = min(abs(x - ax) + abs(y - ay) for ax, ay in sites)
        centroid = abs(x - centre[0]) + abs(y - centre[1])
        result.append(dict(name=name, site=(x, y), nearest=nearest, centroid=round(centroid, 1)))
    return result


def ram_rows(module):
    """Block RAMs used per row, and how many of them hold partial parity."""
    rows = {}
    for name, cell in module["cells"].items():
        if cell["type"] != "DP16KD":
            continue
        location = bel_location(cell)
        if location is None:
            raise CheckError(f"block RAM {name} has no placement")
        row = rows.setdefault(str(location[1]), dict(used=0, parity=0))
        row["used"] += 1
        row["parity"] += 1 if re.match(r"subsystem\.engine\[\d\]\.core\.core\.pp_buffer\.outputs", name) else 0
    return rows


def unit_spans(module):
    """Middle 90 % of the X and Y of every unit of the placement picture, and its centroid."""
    from placement_picture import unit_of

    places = {}
    for name, cell in module["cells"].items():
        location = bel_location(cell)
        if location is not None and cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "TRELLIS_RAMW"):
            places.setdefault(unit_of(name)[0], []).append(location)
    spans = {}
    for unit, locations in sorted(places.items()):
        xs = sorted(x for x, _ in locations)
        ys = sorted(y for _, y in locations)
        low, high = len(xs) // 20, len(xs) - 1 - len(xs) // 20
        spans[unit] = dict(cells=len(locations), x=(xs[low], xs[high]), y=(ys[low], ys[high]),
                           centroid=(round(sum(xs) / len(xs), 1), round(sum(ys) / len(ys), 1)))
    return spans


# accumulate loop timing

def loop_timing(routed, sdf, report, engines):
    """Worst core_clk endpoint inside each engine's accumulate and buffer block, and the clock's own worst."""
    from endpoint_report import Arrivals

    period, clock_worst = clock_figures(report)
    design = RoutedDesign(routed)
    arrivals = Arrivals(design, load_sdf(sdf), CLOCK)
    worst = {}
    for cell in design.cells:
        found = classify(cell, engines)
        if found is None or found[1] == "array":
            continue
        engine = found[0]
        for port, capture in design.endpoints(cell):
            if capture != CLOCK:
                continue
            arrival = arrivals.at_input(cell, port)
            if arrival is None:
                continue
            slack = period - arrival[0] - arrivals.setups.get((cell, port), 0.0)
            if engine not in worst or slack < worst[engine]["slack"]:
                worst[engine] = dict(slack=round(slack, 3), start=arrival[1][0][0], end=f"{cell}.{port}",
                                     cells=len(arrival[1]))
    missing = [engine for engine in range(engines) if engine not in worst]
    if missing:
        raise CheckError(f"no timed {CLOCK} endpoint in the accumulate loop of engine {missing[0]}")
    for engine, figures in worst.items():
        if figures["slack"] < clock_worst - 0.01:
            raise CheckError(f"engine {engine}: loop slack {figures['slack']:.3f} ns is below nextpnr's worst "
                             f"{CLOCK} slack {clock_worst:.3f} ns, so the walk disagrees with the report")
        figures["clock_worst"] = figures["slack"] <= clock_worst + 0.01
    return period, clock_worst, worst


def clock_figures(path):
    try:
        report = json.load(open(path))
        fmax = report["fmax"]
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CheckError(f"cannot read the fmax and critical paths of {path}: {error}")
    constraints = [figures["constraint"] for name, figures in fmax.items() if re.search(rf"\b{CLOCK}\b", name)]
    own = [p for p in paths if p.get("from") == p.get("to") and re.search(rf"\b{CLOCK}\b", p.get("from", ""))]
    if len(constraints) != 1 or len(own) != 1:
        raise CheckError(f"{path} has {len(constraints)} {CLOCK} constraints and {len(own)} worst paths, not one each")
    period = 1000.0 / constraints[0]
    return period, period - sum(step.get("delay", 0.0) for step in own[0]["path"])


# output

def sites_text(rams):
    return " ".join(f"X{x}/Y{y}" for x, y in sorted(ram["site"] for ram in rams))


def summary(parts, limit, timing, rows, units):
    engines = []
    for engine, found in sorted(parts.items()):
        rams = distances(found["ram"], found["array"])
        entry = dict(engine=engine, array=box(found["array"]), codec=box(found["codec"]), rams=rams,
                     nearest=max(ram["nearest"] for ram in rams), centroid=max(ram["centroid"] for ram in rams),
                     far=sum(1 for ram in rams if ram["nearest"] > limit),
                     rows=sorted({ram["site"][1] for ram in rams}))
        if timing:
            entry["loop"] = timing[2][engine]
        engines.append(entry)
    result = dict(limit=limit, engines=engines, ram_rows=rows, units=units)
    if timing:
        result["period"] = round(timing[0], 3)
        result["clock_worst"] = round(timing[1], 3)
    return result


def print_report(result):
    for entry in result["engines"]:
        array, codec = entry["array"], entry["codec"]
        print(f"engine {entry['engine']}")
        print(f"  array          {array['cells']:6,d} cells  X {array['x'][0]}..{array['x'][1]}  "
              f"Y {array['y'][0]}..{array['y'][1]}  centroid ({array['centroid'][0]:.1f}, {array['centroid'][1]:.1f})")
        print(f"  loop codecs    {codec['cells']:6,d} cells  X {codec['x'][0]}..{codec['x'][1]}  "
              f"Y {codec['y'][0]}..{codec['y'][1]}  centroid ({codec['centroid'][0]:.1f}, {codec['centroid'][1]:.1f})")
        print(f"  RAM sites      {sites_text(entry['rams'])}")
        far = [ram for ram in entry["rams"] if ram["nearest"] > result["limit"]]
        print(f"  RAM to array   farthest {entry['nearest']} tiles to the nearest array cell, "
              f"{entry['centroid']:.1f} to the centroid, {len(far)} beyond {result['limit']}")
        for ram in far:
            print(f"    far: {ram['name']} at X{ram['site'][0]}/Y{ram['site'][1]}, {ram['nearest']} tiles")
        if "loop" in entry:
            loop = entry["loop"]
            print(f"  loop worst     {loop['slack']:+.3f} ns, path of {loop['cells']} cells from {loop['start']} "
                  f"to {loop['end']}{', the worst ' + CLOCK + ' path' if loop['clock_worst'] else ''}")
        print()
    print("block RAM row   used of 52   partial parity")
    for row, figures in sorted(result["ram_rows"].items(), key=lambda item: int(item[0])):
        print(f"  Y {int(row):3d}        {figures['used']:4d}          {figures['parity']:4d}")
    print()
    print("unit                     cells   X (middle 90 %)   Y (middle 90 %)   centroid")
    for unit, span in result["units"].items():
        print(f"  {unit:22s} {span['cells']:6d}   {span['x'][0]:3d}..{span['x'][1]:<3d}         "
              f"{span['y'][0]:3d}..{span['y'][1]:<3d}          ({span['centroid'][0]}, {span['centroid'][1]})")
    print()
    if "clock_worst" in result:
        print(f"{CLOCK} worst slack {result['clock_worst']:+.3f} ns against a {result['period']:.3f} ns period")


def table(summaries):
    """Markdown table of several runs, each (label, summary)."""
    lines = ["| Seed | Engine | Array X, Y | RAM rows | Farthest RAM, nearest array cell / centroid (tiles) "
             "| Loop slack ns | Worst core path |",
             "|---|---|---|---|---|---|---|"]
    for label, result in summaries:
        for entry in result["engines"]:
            array = entry["array"]
            loop = entry.get("loop")
            far = f" ({entry['far']} beyond {result['limit']})" if entry["far"] else ""
            slack = f"{loop['slack']:+.3f}" if loop else "not timed"
            worst = ("yes" if loop["clock_worst"] else "no") if loop else "not timed"
            lines.append(
                f"| {label} | {entry['engine']} | {array['x'][0]}..{array['x'][1]}, {array['y'][0]}..{array['y'][1]} "
                f"| {', '.join(str(row) for row in entry['rows'])} | {entry['nearest']} / {entry['centroid']:.1f}{far} "
                f"| {slack} | {worst} |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--json", required=True, help="netlist written by nextpnr --write")
    parser.add_argument("--sdf", help="SDF of the same route")
    parser.add_argument("--report", help="nextpnr --report of the same route")
    parser.add_argument("--placed-only", action="store_true", help="a placement without a route, so no timing")
    parser.add_argument("--engines", type=int, default=4)
    parser.add_argument("--limit", type=int, default=DEFAULT_LIMIT, help="farthest RAM allowed, in tiles")
    parser.add_argument("--summary", help="write the figures as JSON for the seed table")
    args = parser.parse_args()

    if not args.placed_only and not (args.sdf and args.report):
        print("FAIL: a routed design needs --sdf and --report for the loop timing (or --placed-only)")
        return 1
    try:
        module = top_module(args.json)
        if not args.placed_only and "route" not in (module.get("settings") or {}):
            raise CheckError(f"{args.json} has not been routed")
        parts, problems = collect(module, args.engines)
        if problems:
            for problem in problems[:20]:
                print(f"FAIL: {problem}")
            return 1
        rows, units = ram_rows(module), unit_spans(module)
        del module
        timing = None if args.placed_only else loop_timing(args.json, args.sdf, args.report, args.engines)
        result = summary(parts, args.limit, timing, rows, units)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(result, handle, indent=1)
    print_report(result)
    print()
    print(table([("this run", result)]))
    far = sum(entry["far"] for entry in result["engines"])
    print()
    if far:
        print(f"FAIL: {far} partial-parity RAM{'s lie' if far > 1 else ' lies'} more than {args.limit} tiles "
              f"from {'their' if far > 1 else 'its'} array")
        return 2
    print(f"{args.engines} engines, {args.engines * RAMS_PER_ENGINE} partial-parity RAMs within {args.limit} tiles "
          f"of their array" + ("" if timing else ", timing not read (placement only)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
