#!/usr/bin/env python3
"""Interface budget check: SDRAM path slacks from the pin plan's banks and the budget's figures."""
import argparse
import json
import os
import re
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA381"
CHANNELS = ("sdrama", "sdramb")
COMMAND_PINS = ("cke", "cs_n", "ras_n", "cas_n", "we_n", "ba", "a")

# figures of the budget's table, by the label in its first column
FIGURES = {
    "vco": "PLL B VCO period",
    "period": "Clock period",
    "cas_latency": "CAS latency",
    "read_to_write": "Commands from the last READ to the first WRITE, at least",
    "oreg": "Output register, clock to IOLDO",
    "oddr": "ODDRX1F, clock to IOLDO",
    "tsreg": "Tristate register, clock to IOLTO",
    "outbuf": "LVCMOS33 output buffer, PADDO to pad",
    "oebuf": "LVCMOS33 output enable, PADDT to pad",
    "inbuf": "LVCMOS33 input buffer, pad to PADDI",
    "ireg": "Input register setup / hold at DI",
    "skew": "Skew between `sdram_clk` and `sdram_clk_pin` at the I/O cells",
    "pin_difference": "Output delay difference of two pins in one bank, same corner",
    "bank_skew": "Extra skew between two banks, same corner",
    "flight": "Board flight time, each way",
    "mismatch": "Flight time mismatch, clock against command or data",
    "setup_hold": "SDRAM input setup / hold (tIS, tIH, tDS, tDH)",
    "tac": "SDRAM access time from clock, CL 3 (tAC)",
    "toh": "SDRAM output hold (tOH)",
    "thz": "SDRAM output turn-off (tHZ)",
    "tb_pin_delay": "Testbench delay, ODDRX1F, buffer and board",
}

# buses whose budgets take every pin in the bank of the clock named first
SAME_BANK = {
    "RGMII transmit": ["eth{p}_txc", "eth{p}_tx_ctl", "eth{p}_txd"],
    "RGMII receive": ["eth{p}_rxc", "eth{p}_rx_ctl", "eth{p}_rxd"],
    "MDIO": ["eth{p}_mdc", "eth{p}_mdio"],
    "FT232H": ["usb_clk", "usb_data", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_rxf_n",
               "usb_txe_n", "usb_siwu_n"],
}

PATHS = ("Command setup", "Command hold", "Write data setup", "Write data hold",
         "Read setup", "Read hold", "Turnaround")
RELATIONS = {"clock's bank": False, "other bank": True}
TOLERANCE = 0.0051


class BudgetError(Exception):
    pass


def load_banks(db_root):
    with open(os.path.join(db_root, "ECP5", DEVICE, "iodb.json")) as handle:
        iodb = json.load(handle)
    meta = {(m["row"], m["col"], m["pio"]): m["bank"] for m in iodb["pio_metadata"]}
    return {pin: meta[(s["row"], s["col"], s["pio"])] for pin, s in iodb["packages"][PACKAGE].items()}


def pin_banks(lpf_text, banks):
    located = dict(re.findall(r'^\s*LOCATE COMP "([^"]+)" SITE "([^"]+)";', lpf_text, re.M))
    if not located:
        raise BudgetError("pin plan: no LOCATE lines")
    return {signal: banks[pin] for signal, pin in located.items()}


def base_name(signal):
    return signal.split("[")[0]


def table_rows(text, first_cell):
    """Rows of the markdown table whose header starts with first_cell."""
    lines = text.splitlines()
    for index, line in enumerate(lines):
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
        if line.startswith("|") and cells[0] == first_cell:
            rows = []
            for row in lines[index + 2:]:
                if not row.startswith("|"):
                    break
                rows.append([cell.strip() for cell in row.strip().strip("|").split("|")])
            return cells, rows
    raise BudgetError(f"budget: no table starting with '{first_cell}'")


def numbers(cell):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", cell.replace(",", ""))]


def read_figures(text):
    _, rows = table_rows(text, "Figure")
    found = {row[0]: row[1] for row in rows if len(row) >= 2}
    figures = {}
    for key, label in FIGURES.items():
        if label not in found:
            raise BudgetError(f"budget: figure '{label}' missing")
        values = numbers(found[label])
        if not values:
            raise BudgetError(f"budget: figure '{label}' has no value")
        figures[key] = values
    return figures


def one(figures, key):
    return figures[key][0]


def low(figures, key):
    return min(figures[key])


def high(figures, key):
    return max(figures[key])


def phase_delay(figures, cphase, fphase):
    return one(figures, "vco") * (cphase - 1 + fphase / 8.0)


def slack(figures, path, other_bank, phi):
    """Slack in ns of one path at pin clock phase phi, as written in the budget."""
    period = one(figures, "period")
    latency = one(figures, "cas_latency")
    skew = one(figures, "skew")
    bank = one(figures, "bank_skew") if other_bank else 0.0
    pin_difference = one(figures, "pin_difference") + bank
    mismatch = one(figures, "mismatch")
    setup, hold = figures["setup_hold"][0], figures["setup_hold"][1]
    if path == "Command setup" or path == "Write data setup":
        return phi - (one(figures, "oreg") - low(figures, "oddr")) - skew - pin_difference - mismatch - setup
    if path == "Command hold" or path == "Write data hold":
        return period - phi + (one(figures, "oreg") - high(figures, "oddr")) - skew - pin_difference - mismatch - hold
    capture = (latency + 1) * period
    if path == "Read setup":
        start = (phi + high(figures, "oddr") + high(figures, "outbuf") + skew + bank + high(figures, "flight")
                 + (latency - 1) * period + one(figures, "tac") + high(figures, "flight") + high(figures, "inbuf"))
        return capture - figures["ireg"][0] - start
    if path == "Read hold":
        end = (phi + low(figures, "oddr") + low(figures, "outbuf") - skew - bank + low(figures, "flight")
               + latency * period + one(figures, "toh") + low(figures, "flight") + low(figures, "inbuf"))
        return end - capture - figures["ireg"][1]
    if path == "Turnaround":
        released = (phi + high(figures, "oddr") + high(figures, "outbuf") + skew + high(figures, "flight")
                    + latency * period + one(figures, "thz") + high(figures, "flight"))
        driven = one(figures, "read_to_write") * period + one(figures, "tsreg") + low(figures, "oebuf") - skew - bank
        return driven - released
    raise BudgetError(f"unknown path '{path}'")


def paths_of_pin_plan(banks):
    """(path, other bank) pairs that the pins of both channels need, with the pins behind each."""
    needed = {}
    for channel in CHANNELS:
        clock = f"{channel}_clk"
        if clock not in banks:
            raise BudgetError(f"pin plan: {clock} has no pin")
        for signal, bank in banks.items():
            if not signal.startswith(channel + "_") or signal == clock:
                continue
            kind = base_name(signal)[len(channel) + 1:]
            other = bank != banks[clock]
            if kind in COMMAND_PINS:
                paths = ("Command setup", "Command hold")
            elif kind == "dqm":
                paths = ("Write data setup", "Write data hold")
            elif kind == "dq":
                paths = ("Write data setup", "Write data hold", "Read setup", "Read hold", "Turnaround")
            else:
                raise BudgetError(f"pin plan: {signal} is no SDRAM pin the budget knows")
            for path in paths:
                needed.setdefault((path, other), []).append(signal)
    return needed


def same_bank_errors(banks):
    errors = []
    for bus, members in SAME_BANK.items():
        ports = ["0", "1"] if "{p}" in members[0] else [""]
        for port in ports:
            names = [member.format(p=port) for member in members]
            clock_bank = banks.get(names[0])
            if clock_bank is None:
                errors.append(f"{bus}: {names[0]} has no pin")
                continue
            for signal, bank in banks.items():
                if base_name(signal) in names[1:] and bank != clock_bank:
                    errors.append(f"{bus}: {signal} is in bank {bank} and {names[0]} in bank {clock_bank},"
                                  " where its budget takes one bank")
    return errors


def expand(cell):
    """Signals named in a cell as `name[high:low]` or `name[index]`."""
    signals = set()
    for name, high, low in re.findall(r"`(\w+)\[(\d+)(?::(\d+))?\]`", cell):
        low = high if low == "" else low
        for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            signals.add(f"{name}[{index}]")
    return signals


def pin_table_errors(budget, banks, located):
    errors = []
    _, rows = table_rows(budget, "Channel")
    table = {row[0]: row for row in rows}
    for channel in CHANNELS:
        letter = channel[-1].upper()
        clock = f"{channel}_clk"
        row = table.get(letter)
        if row is None or len(row) < 4:
            errors.append(f"pin table has no row for channel {letter}")
            continue
        if row[1] != f"{located[clock]}, bank {banks[clock]}":
            errors.append(f"pin table: channel {letter} clock '{row[1]}', pin plan {located[clock]}, bank {banks[clock]}")
        data = {signal for signal in banks if base_name(signal) == f"{channel}_dq"}
        outside = {signal for signal in data if banks[signal] != banks[clock]}
        if expand(row[2]) != data - outside:
            errors.append(f"pin table: channel {letter} data bits in the clock's bank differ from the pin plan")
        if expand(row[3]) != outside:
            errors.append(f"pin table: channel {letter} data bits in the other bank differ from the pin plan")
        other_banks = sorted({banks[signal] for signal in outside})
        if outside and not row[3].endswith(", ".join(f"bank {bank}" for bank in other_banks)):
            errors.append(f"pin table: channel {letter} other bank is {other_banks} in the pin plan")
    return errors


def rtl_phase(top_text):
    match = re.search(r"gdg_pll_sdram\s*#\(\s*\.PIN_CPHASE\((\d+)\),\s*\.PIN_FPHASE\((\d+)\)\s*\)", top_text)
    if not match:
        raise BudgetError("top level: no PIN_CPHASE and PIN_FPHASE on gdg_pll_sdram")
    return int(match.group(1)), int(match.group(2))


def localparam(text, name, where):
    match = re.search(rf"localparam\s+real\s+{name}\s*=\s*([\d.]+)\s*;", text)
    if not match:
        raise BudgetError(f"{where}: no localparam {name}")
    return float(match.group(1))


def check(budget, banks, top_text, unit_tb_text, top_tb_text, located):
    errors = pin_table_errors(budget, banks, located)
    figures = read_figures(budget)
    needed = paths_of_pin_plan(banks)

    # chosen phase, in the text and in the RTL
    stated = re.search(r"We choose CPHASE (\d+) and FPHASE (\d+)", budget)
    if not stated:
        raise BudgetError("budget: no 'We choose CPHASE c and FPHASE f' sentence")
    chosen = (int(stated.group(1)), int(stated.group(2)))
    if rtl_phase(top_text) != chosen:
        errors.append(f"top level sets CPHASE {rtl_phase(top_text)[0]}, FPHASE {rtl_phase(top_text)[1]},"
                      f" the budget chooses {chosen[0]}, {chosen[1]}")

    # slack table, every cell against the figures
    header, rows = table_rows(budget, "Path")
    columns = {}
    for position, cell in enumerate(header):
        match = re.fullmatch(r"\**(\d), (\d)\**", cell)
        if match:
            columns[position] = (int(match.group(1)), int(match.group(2)))
    if chosen not in columns.values():
        errors.append(f"slack table has no column for the chosen phase {chosen}")
    listed = set()
    worst_row = None
    for row in rows:
        if row[0].strip("*") == "Worst":
            worst_row = row
            continue
        if row[0] not in PATHS or row[1] not in RELATIONS:
            raise BudgetError(f"slack table: cannot read row '{' | '.join(row)}'")
        key = (row[0], RELATIONS[row[1]])
        listed.add(key)
        for position, phase in columns.items():
            value = numbers(row[position])
            computed = slack(figures, key[0], key[1], phase_delay(figures, *phase))
            if not value or abs(value[0] - computed) > TOLERANCE:
                errors.append(f"{row[0]}, {row[1]}, at {phase[0]}, {phase[1]}: budget {row[position].strip('*')},"
                              f" figures give {computed:.2f} ns")
    for key in sorted(needed):
        if key not in listed:
            pins = needed[key]
            errors.append(f"slack table has no row '{key[0]}, {'other bank' if key[1] else 'clock' + chr(39) + 's bank'}'"
                          f" for {len(pins)} pins of the pin plan (e.g. {sorted(pins)[0]})")
    for key in sorted(listed - set(needed)):
        errors.append(f"slack table row '{key[0]}, {'other bank' if key[1] else 'clock' + chr(39) + 's bank'}'"
                      " has no pin in the pin plan")

    # worst of every phase over the pin plan's paths
    def worst(phase):
        phi = phase_delay(figures, *phase)
        return min((slack(figures, path, other, phi), path, other) for path, other in needed)

    if worst_row is None:
        errors.append("slack table has no Worst row")
    else:
        for position, phase in columns.items():
            value = numbers(worst_row[position])
            computed = worst(phase)[0]
            if not value or abs(value[0] - computed) > TOLERANCE:
                errors.append(f"Worst at {phase[0]}, {phase[1]}: budget {worst_row[position].strip('*')},"
                              f" pin plan and figures give {computed:.2f} ns")
    stated_worst = re.search(r"The worst slack is then (-?[\d.]+) ns", budget)
    best_worst, best_path, best_other = worst(chosen)
    if not stated_worst:
        errors.append("budget: no 'The worst slack is then x ns' sentence")
    elif abs(float(stated_worst.group(1)) - best_worst) > TOLERANCE:
        errors.append(f"budget states a worst slack of {stated_worst.group(1)} ns at the chosen phase, the pin plan"
                      f" and figures give {best_worst:.2f} ns on {best_path.lower()}"
                      f" ({'other bank' if best_other else 'clock' + chr(39) + 's bank'})")

    # the chosen phase against every phase of one period
    steps = [(1 + step // 8, step % 8) for step in range(32)]
    best = max(steps, key=lambda phase: worst(phase)[0])
    if worst(best)[0] > best_worst + 1e-9:
        errors.append(f"CPHASE {best[0]}, FPHASE {best[1]} gives a worst slack of {worst(best)[0]:.2f} ns,"
                      f" more than the {best_worst:.2f} ns of the chosen phase")

    # testbench delays follow the phase
    phi = phase_delay(figures, *chosen)
    board = one(figures, "tb_pin_delay")
    unit_delay = localparam(unit_tb_text, "PIN_CLOCK_DELAY", "unit testbench")
    top_delay = localparam(top_tb_text, "BOARD_CLOCK_DELAY", "top-level testbench")
    if abs(unit_delay - (phi + board)) > TOLERANCE:
        errors.append(f"unit testbench PIN_CLOCK_DELAY {unit_delay} ns, phase and board give {phi + board:.2f} ns")
    if abs(top_delay - board) > TOLERANCE:
        errors.append(f"top-level testbench BOARD_CLOCK_DELAY {top_delay} ns, the budget gives {board} ns")
    if top_delay >= one(figures, "period") - phi - figures["setup_hold"][1]:
        errors.append(f"top-level testbench BOARD_CLOCK_DELAY {top_delay} ns fails command hold at the models")
    capture = (one(figures, "cas_latency") + 1) * one(figures, "period")
    valid_from = phi + board + (one(figures, "cas_latency") - 1) * one(figures, "period") + one(figures, "tac")
    valid_to = phi + board + one(figures, "cas_latency") * one(figures, "period") + one(figures, "toh")
    if not valid_from < capture < valid_to:
        errors.append(f"testbench read data valid {valid_from:.2f} to {valid_to:.2f} ns misses the capture at {capture} ns")

    errors += same_bank_errors(banks)
    return errors, best_worst, best_path, best_other


def run(texts, banks):
    try:
        pins = pin_banks(texts["lpf"], banks)
        located = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', texts["lpf"]))
        return check(texts["budget"], pins, texts["top"], texts["unit_tb"], texts["top_tb"], located)[0]
    except BudgetError as error:
        return [str(error)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget", default="runs/sdram-interface-budget.md")
    parser.add_argument("--lpf", default="constraints/gudgeon_pins.lpf")
    parser.add_argument("--top", default="rtl/top/gudgeon_top.sv")
    parser.add_argument("--unit-tb", default="tb/unit/sdram/tb_sdram.sv")
    parser.add_argument("--top-tb", default="tb/top/tb_top.sv")
    parser.add_argument("--db", default=os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"))
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    paths = {"budget": args.budget, "lpf": args.lpf, "top": args.top, "unit_tb": args.unit_tb,
             "top_tb": args.top_tb}
    banks = load_banks(args.db)
    texts = {name: open(path).read() for name, path in paths.items()}

    errors = run(texts, banks)
    if not errors:
        pins = pin_banks(texts["lpf"], banks)
        located = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', texts["lpf"]))
        _, worst, path, other = check(texts["budget"], pins, texts["top"], texts["unit_tb"], texts["top_tb"], located)
        print(f"ok: budget matches the pin plan, worst slack {worst:.2f} ns on {path.lower()}"
              f" ({'other bank' if other else 'clock' + chr(39) + 's bank'})")
    for error in errors:
        print("error: " + error)
    if not args.selftest:
        sys.exit(1 if errors else 0)

    # broken copies, each of which must fail
    budget = texts["budget"]
    lpf = texts["lpf"]
    located = dict(re.findall(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', lpf))
    other_rows = "\n".join(line for line in budget.splitlines() if "| other bank |" not in line)
    chosen = re.search(r"We choose CPHASE (\d+) and FPHASE (\d+)", budget)
    earlier = f"{chosen.group(1)}), .PIN_FPHASE({int(chosen.group(2)) - 1}))"
    fphase5 = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "budget",
                           "sdram-fphase5.md")
    cases = {
        "the budget at FPHASE 5 with every data bit in the clock's bank": dict(
            texts, budget=open(fphase5).read(),
            top=re.sub(r"PIN_FPHASE\(\d+\)", "PIN_FPHASE(5)", texts["top"]),
            unit_tb=re.sub(r"(PIN_CLOCK_DELAY\s*=\s*)[\d.]+", r"\g<1>6.3", texts["unit_tb"])),
        "rows of the pins outside the clock's bank left out": dict(texts, budget=other_rows),
        "a slack cell 0.05 ns off": dict(texts, budget=re.sub(r"(\| Read setup \| clock's bank \| )(\S+)",
                                                              lambda m: m.group(1) + f"{float(m.group(2)) + 0.05:.2f}",
                                                              budget, count=1)),
        "top level one FPHASE step early": dict(texts, top=re.sub(r"(PIN_CPHASE\()(\d+)\), \.PIN_FPHASE\(\d+\)\)",
                                                                  lambda m: m.group(1) + earlier, texts["top"])),
        "a command pin in the data bank": dict(texts, lpf=lpf.replace(
            f'"sdrama_we_n" SITE "{located["sdrama_we_n"]}"', f'"sdrama_we_n" SITE "{located["sdrama_dq[31]"]}"')),
        "a data bit moved into the clock's bank": dict(texts, lpf=lpf.replace(
            f'"sdrama_dq[31]" SITE "{located["sdrama_dq[31]"]}"', f'"sdrama_dq[31]" SITE "{located["sdrama_a[0]"]}"')),
        "an RGMII data pin off its clock's bank": dict(texts, lpf=lpf.replace(
            f'"eth0_txd[0]" SITE "{located["eth0_txd[0]"]}"', f'"eth0_txd[0]" SITE "{located["usb_data[0]"]}"')),
        "unit testbench delay of the old phase": dict(texts, unit_tb=re.sub(
            r"(PIN_CLOCK_DELAY\s*=\s*)[\d.]+", r"\g<1>6.3", texts["unit_tb"])),
    }
    failures = 1 if errors else 0
    for name, broken in cases.items():
        found = run(broken, banks)
        if found and broken != texts:
            print(f"ok: {name} fails with: {found[0]}")
        else:
            print(f"MISSED: {name}")
            failures += 1
    print(f"{len(cases) + 1 - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
