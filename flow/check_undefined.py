#!/usr/bin/env python3
"""Fails when an undefined (x) bit of a Yosys JSON netlist can reach a flip-flop, a memory or a top-level output.

Two netlists of one design are read. The elaborated one (read_slang, hierarchy and
flatten, before any optimization) still holds every x that elaboration left, and the
mapped one holds what synthesis made of them. An x bit is followed through every
cell whose output can depend on it and is reported where it reaches an input of a
flip-flop, a memory, a black-box cell (I/O, DDR and PLL cells) or an output port.
"""
import argparse
import json
import os
import subprocess
import sys
import tempfile

# Generic cells: output bit i follows input bits i
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf"}
CONTROLLING = {"$and": "0", "$or": "1"}

# Generic cells with a one-bit result
ONE_BIT = {"$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge", "$logic_not", "$logic_and", "$logic_or",
           "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool"}

# Carry runs upward, so operand bit i reaches result bits i and above
CARRY = {"$add", "$sub", "$neg"}

# Every output bit taken to depend on every input bit
WHOLE = {"$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl", "$sshr", "$shift",
         "$shiftx", "$lut", "$sop", "$lcu", "$alu", "$macc", "$fa", "$tribuf", "$bweqx", "CCU2C", "PFUMX", "L6MUX21"}

IGNORED = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$meminit", "$meminit_v2",
           "$initstate", "$anyconst", "$anyseq", "$anyinit", "$allconst", "$allseq", "$equiv"}

SELECTS = {"$mux": "S", "$pmux": "S", "$bwmux": "S", "$_MUX_": "S"}

# A mux input reached under more path conditions than this is followed without them
CONDITION_SETS = 8


def parameter(cell, name):
    value = cell["parameters"].get(name, 0)
    return int(value, 2) if isinstance(value, str) else int(value)


def operand(cell, port, width):
    bits = list(cell["connections"].get(port, []))
    if len(bits) >= width:
        return bits[:width]
    fill = bits[-1] if parameter(cell, port + "_SIGNED") and bits else "0"
    return bits + [fill] * (width - len(bits))


def lut_depends(init, inputs, position):
    """Whether a LUT4 output can change with input `position` while its constant inputs hold."""
    for index in range(16):
        if index >> position & 1:
            continue
        if any(bit in ("0", "1") and (index >> pin & 1) != int(bit) for pin, bit in enumerate(inputs)
               if pin != position):
            continue
        if (init >> index & 1) != (init >> (index | 1 << position) & 1):
            return True
    return False


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        modules = design["modules"]
        tops = [name for name, module in modules.items()
                if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            tops = [name for name, module in modules.items() if module.get("cells") or module.get("netnames")]
        if len(tops) != 1:
            raise SystemExit(f"{path}: expected one flattened top module, found {len(tops)}")
        self.module = modules[tops[0]]
        self.cells = self.module["cells"]
        self.drivers = {}
        self.readers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port, index)
                    else:
                        self.readers.setdefault(bit, []).append((name, port, index))
        self.observed = set()
        for port in self.module["ports"].values():
            if port["direction"] != "input":
                self.observed.update(bit for bit in port["bits"] if isinstance(bit, int))
        self.keys = {}
        self.names = {}
        for name, net in self.module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int) and (bit not in self.names or not net.get("hide_name")):
                    self.names[bit] = name

    def read(self, bit):
        return bit in self.observed or bit in self.readers

    def literal(self, bit):
        """A select bit as (key, polarity), with inverters and equal compare cells merged."""
        if not isinstance(bit, int):
            return (bit, True)
        if bit in self.keys:
            return self.keys[bit]
        self.keys[bit] = ((bit,), True)
        driver = self.drivers.get(bit)
        if driver:
            cell = self.cells[driver[0]]
            kind = cell["type"]
            connections = cell["connections"]
            if kind in ("$not", "$logic_not", "$_NOT_") and len(connections["A"]) == 1 and driver[2] == 0:
                key, polarity = self.literal(connections["A"][0])
                self.keys[bit] = (key, not polarity)
            elif kind in ONE_BIT | {"$and", "$or", "$xor"} and driver[2] == 0 and len(connections["Y"]) == 1:
                inputs = tuple(self.literal(b) for port in ("A", "B") for b in connections.get(port, []))
                self.keys[bit] = ((kind,) + inputs, True)
        return self.keys[bit]

    def where(self, name):
        """Source of a cell, or the net it drives where it has none (read_slang's buffers)."""
        cell = self.cells[name]
        if "src" in cell.get("attributes", {}):
            return cell["attributes"]["src"]
        driven = [self.names[bit] for port, bits in cell["connections"].items()
                  if cell.get("port_directions", {}).get(port) == "output"
                  for bit in bits if isinstance(bit, int) and bit in self.names]
        return f"driving {driven[0]}" if driven else "?"


def mux_condition(netlist, cell, port, index):
    """Literals that must hold for a mux data input to reach the output, or None for a select input."""
    connections = cell["connections"]
    kind = cell["type"]
    select = connections["S"]
    if port == "S":
        return None
    if kind == "$bwmux":
        return [(select[index], port == "B")]
    if kind == "$pmux":
        width = len(connections["Y"])
        if port == "A":
            return [(bit, False) for bit in select]
        return [(select[index // width], True)]
    return [(select[0], port == "B")]


def dependents(netlist, cell, port, index):
    """Output bits that input bit `index` of `port` can change; None for a cell without a rule."""
    kind = cell["type"]
    connections = cell["connections"]
    if kind in BITWISE:
        y = connections["Y"]
        other = {"A": "B", "B": "A"}.get(port)
        last = len(connections[port]) - 1
        positions = range(index, len(y)) if index == last and parameter(cell, port + "_SIGNED") else [index]
        mask = operand(cell, other, len(y)) if kind in CONTROLLING and other in connections else None
        return [y[p] for p in positions if p < len(y) and not (mask and mask[p] == CONTROLLING[kind])]
    if kind in ONE_BIT:
        return connections["Y"][:1]
    if kind in CARRY:
        return connections["Y"][index:]
    if kind in SELECTS:
        y = connections["Y"]
        if port == "S":
            return list(y) if kind != "$bwmux" else [y[index]]
        return [y[index % len(y)]]
    if kind == "$bmux":
        y = connections["Y"]
        return list(y) if port == "S" else [y[index % len(y)]]
    if kind == "$demux":
        y = connections["Y"]
        return list(y) if port == "S" else y[index % len(connections["A"])::len(connections["A"])]
    if kind == "LUT4":
        inputs = [connections.get(pin, ["0"])[0] for pin in "ABCD"]
        return list(connections["Z"]) if lut_depends(parameter(cell, "INIT"), inputs, "ABCD".index(port)) else []
    if kind in WHOLE:
        outputs = [name for name, direction in cell.get("port_directions", {}).items() if direction == "output"]
        return [bit for name in (outputs or ["Y"]) for bit in connections.get(name, [])]
    return None


def ram_column(cell, port, index):
    """Data column of a memory cell input or output, or None for an address or control input."""
    kind = cell["type"]
    if kind == "TRELLIS_DPR16X4":
        return index if port in ("DI", "DO") else None
    if kind == "DP16KD":
        for prefix in ("DIA", "DIB", "DOA", "DOB"):
            if port.startswith(prefix) and port[3:].isdigit():
                bit = int(port[3:])
                wide = parameter(cell, "DATA_WIDTH_A") == 36 and parameter(cell, "DATA_WIDTH_B") == 36
                return bit + (18 if wide and prefix[2] == "B" else 0)
    return None


def unused_column(netlist, cell, port, index):
    """A memory data input whose column no read port passes on (padding of a narrow word)."""
    column = ram_column(cell, port, index)
    if column is None or port.startswith("DO"):
        return False
    for name, bits in cell["connections"].items():
        if not name.startswith("DO"):
            continue
        for position, bit in enumerate(bits):
            if ram_column(cell, name, position) == column and isinstance(bit, int) and netlist.read(bit):
                return False
    return True


def decision_default(cell, port):
    """An x that elaboration puts on a mux data input, or on the out-of-range words of a bmux.

    read_slang builds every if and case as a tree of muxes whose branches that leave a
    variable unassigned carry x, and a later mux of the same tree masks them. It reads
    an array with a variable index through a mux or bmux whose words past the last
    element are x, which four-state simulation of the RTL shows as well. Neither is
    taken as a source. A variable that elaboration leaves undefined (one assigned only
    under reset) is driven through a buffer of x instead, so it is still followed.
    """
    return cell["type"] in ("$mux", "$pmux", "$bwmux", "$_MUX_") and port in ("A", "B") or \
        cell["type"] in ("$bmux", "$shiftx", "$demux") and port == "A"


def unused_port(cell, port):
    """A block RAM data input on a port whose write enable is tied low (a read-only port)."""
    if cell["type"] != "DP16KD" or not port.startswith(("DIA", "DIB")):
        return False
    wide = parameter(cell, "DATA_WIDTH_A") == 36 and parameter(cell, "DATA_WIDTH_B") == 36
    return not wide and cell["connections"].get("WE" + port[2]) == ["0"]


def analyse(path):
    netlist = Netlist(path)
    findings = []
    unknown = set()
    reached = {}
    queue = []

    def sink(name, port, index, origin):
        cell = netlist.cells[name]
        findings.append((name, cell["type"], port, netlist.where(name), origin))

    def visit(name, port, index, origin, conditions):
        cell = netlist.cells[name]
        kind = cell["type"]
        if kind in IGNORED:
            return
        if kind.startswith("$mem") or kind in ("DP16KD", "TRELLIS_DPR16X4"):
            if kind.startswith("$memrd") and not parameter(cell, "CLK_ENABLE") and port in ("CLK", "EN", "ARST",
                                                                                          "SRST"):
                return
            if not unused_column(netlist, cell, port, index) and not unused_port(cell, port):
                sink(name, port, index, origin)
            return
        outputs = dependents(netlist, cell, port, index)
        if outputs is None:
            if not kind.startswith("$") or kind.startswith(("$dff", "$adff", "$sdff", "$aldff", "$dffsr", "$dlatch",
                                                           "$adlatch", "$sr", "$ff", "$_")):
                sink(name, port, index, origin)
            else:
                unknown.add(kind)
                sink(name, port, index, origin)
            return
        if kind in SELECTS:
            needed = mux_condition(netlist, cell, port, index)
            if needed is not None:
                literals = []
                for bit, value in needed:
                    key, polarity = netlist.literal(bit)
                    literals.append((key, value == polarity))
                if any((key, not value) in conditions for key, value in literals):
                    return
                if any(key in ("0", "1") and (key == "1") != value for key, value in literals):
                    return
                conditions = conditions | frozenset(literals)
        for bit in outputs:
            if not isinstance(bit, int):
                continue
            known = reached.setdefault(bit, [])
            if any(previous <= conditions for previous in known):
                continue
            if len(known) >= CONDITION_SETS:
                conditions = frozenset()
                known.clear()
            known.append(conditions)
            queue.append((bit, origin, conditions))

    for name, cell in netlist.cells.items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "output" or decision_default(cell, port):
                continue
            for index, bit in enumerate(bits):
                if bit == "x":
                    visit(name, port, index, f"x at {cell['type']} {port}[{index}] ({netlist.where(name)})",
                          frozenset())

    while queue:
        bit, origin, conditions = queue.pop()
        for name, port, index in netlist.readers.get(bit, []):
            visit(name, port, index, origin, conditions)

    for name, port in netlist.module["ports"].items():
        if port["direction"] == "input":
            continue
        for index, bit in enumerate(port["bits"]):
            if bit == "x":
                findings.append((name, "output port", f"[{index}]", "top level", "x driven directly"))
            elif isinstance(bit, int) and bit in reached:
                findings.append((name, "output port", f"[{index}]", "top level", "x reaches the port"))

    undefined_nets = [name for name, net in netlist.module["netnames"].items()
                      if not net.get("hide_name") and "x" in net["bits"]]
    return findings, unknown, undefined_nets


def check(paths, limit=40, quiet=False):
    failed = False
    for path in paths:
        if not os.path.isfile(path):
            print(f"{path}: missing")
            failed = True
            continue
        findings, unknown, undefined_nets = analyse(path)
        sinks = {}
        for name, kind, port, src, origin in findings:
            sinks.setdefault((src, kind, name), []).append((port, origin))
        if findings or unknown or not quiet:
            print(f"{path}: {len(undefined_nets)} named nets with x bits, "
                  f"{len(sinks)} flip-flops, memories, cells or outputs reached by an x bit")
            for (src, kind, name), hits in sorted(sinks.items())[:limit]:
                ports = ", ".join(sorted({port for port, _ in hits}))
                print(f"  FAIL {kind} {name} ({src}) input {ports}: {hits[0][1]}")
            if len(sinks) > limit:
                print(f"  ... and {len(sinks) - limit} more")
            if unknown:
                print(f"  FAIL cell types with no dependence rule: {', '.join(sorted(unknown))}")
        failed |= bool(findings or unknown)
    return failed


def synthesize(source, folder):
    """Elaborated and mapped netlists of one self-test module."""
    elaborated = os.path.join(folder, "elaborated.json")
    mapped = os.path.join(folder, "mapped.json")
    script = (f"read_slang {source} --top undefined_case; hierarchy -top undefined_case; flatten; "
              f"write_json {elaborated}; synth_ecp5 -top undefined_case -json {mapped}")
    subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)
    return elaborated, mapped


# Self-test modules and the verdict the check must give
SELFTEST = {
    "reset_only_output.sv": "fails",
    "reset_only_fixed.sv": "passes",
    "reset_only_unused.sv": "passes",
    "branch_defaults.sv": "passes",
    "reset_only_mux.sv": "fails",
}


def selftest(cases):
    """Each self-test module must get its listed verdict."""
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, expected in SELFTEST.items():
            source = os.path.join(cases, name)
            if not os.path.isfile(source):
                print(f"FAIL self-test case {source} is missing")
                return 1
            case_folder = os.path.join(folder, os.path.splitext(name)[0])
            os.makedirs(case_folder)
            verdict = "fails" if check(synthesize(source, case_folder), quiet=True) else "passes"
            if verdict == expected:
                print(f"self-test {name}: the check {verdict} as it must")
            else:
                wrong += 1
                print(f"FAIL self-test {name}: the check {verdict}, it must {expected[:-1]}")
    print(f"{len(SELFTEST) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", nargs="*", help="Yosys JSON netlists of one flattened design")
    parser.add_argument("--selftest", metavar="CASES", help="folder of the self-test modules")
    parser.add_argument("--limit", type=int, default=40)
    args = parser.parse_args()
    if args.selftest:
        return selftest(args.selftest)
    if not args.json:
        parser.error("no netlist given")
    return 1 if check(args.json, args.limit) else 0


if __name__ == "__main__":
    sys.exit(main())
