#!/usr/bin/env python3
"""Check in a packed nextpnr-ecp5 netlist the I/O cells of the SDRAM, FT232H and RGMII receive pins."""
import argparse
import copy
import json
import re
import sys

OUTPUT_PINS = ["cke", "cs_n", "ras_n", "cas_n", "we_n"] + [f"ba[{i}]" for i in range(2)] + \
              [f"a[{i}]" for i in range(13)] + [f"dqm[{i}]" for i in range(4)]
DATA_PINS = [f"dq[{i}]" for i in range(32)]

# The FT232H inputs pass a DELAYG in SCLK_ZEROHOLD mode, whose tap count nextpnr
# writes as DELAY.DEL_VALUE. TXE# is delayed but not registered, because the write
# strobe depends on it in the same cycle.
USB_STROBES = ["usb_rd_n", "usb_wr_n", "usb_oe_n"]
USB_DATA = [f"usb_data[{i}]" for i in range(8)]
USB_REGISTERED_FLAGS = ["usb_rxf_n"]
USB_DELAYED_FLAGS = ["usb_txe_n"]
ZEROHOLD_TAPS = 59

# RGMII receive pins pass a DELAYG in SCLK_CENTERED mode into an IDDRX1F clocked from
# their own port's DCCA, and that buffer must be held to a top-edge site by a BEL attribute.
# nextpnr otherwise takes any free DCC, and a bottom-edge one puts fabric routing in
# front of the receive clock network.
RGMII_PORTS = ["eth0", "eth1"]
RGMII_RECEIVE = ["rx_ctl"] + [f"rxd[{i}]" for i in range(4)]
CENTERED_TAPS = 39
TOP_EDGE_DCC = re.compile(r"^X\d+/Y0/TDCC\d+$")


def load(path):
    data = json.load(open(path))
    top = [module for module in data["modules"].values() if module.get("attributes", {}).get("top")]
    if len(top) != 1:
        sys.exit(f"{path}: no single top module")
    return top[0]


def index(module):
    nets = {}
    for name, net in module["netnames"].items():
        for position, bit in enumerate(net["bits"]):
            nets.setdefault(bit, []).append((name, position))
    drivers, loads = {}, {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                (drivers if direction == "output" else loads).setdefault(bit, []).append((name, port))
    return nets, drivers, loads


def pad_cell(module, nets, loads, drivers, pin):
    """The TRELLIS_IO cell on the top-level port of this name."""
    port = module["ports"].get(pin.split("[")[0])
    if port is None:
        return None
    position = int(pin.split("[")[1].rstrip("]")) if "[" in pin else 0
    bit = port["bits"][position]
    for name, _ in loads.get(bit, []) + drivers.get(bit, []):
        if module["cells"][name]["type"] == "TRELLIS_IO":
            return name
    return None


def driver_of(module, drivers, cell, port):
    bits = module["cells"][cell]["connections"].get(port, [])
    if not bits or isinstance(bits[0], str):
        return None
    found = drivers.get(bits[0], [])
    return found[0] if found else None


def output_register(module, drivers, io):
    """Problem with the output register feeding this I/O cell, or None."""
    source = driver_of(module, drivers, io, "IOLDO")
    cell = source and module["cells"][source[0]]
    if not cell or cell["type"] not in ("IOLOGIC", "SIOLOGIC") or source[1] != "IOLDO" or \
       cell["parameters"].get("OUTREG.OUTREGMODE") != "FF":
        return "output not from the IOLOGIC output register"
    return None


def input_iologic(module, loads, io):
    """The IOLOGIC that takes this I/O cell's input, or None."""
    pad_in = module["cells"][io]["connections"].get("O", [None])[0]
    for name, port in loads.get(pad_in, []):
        if module["cells"][name]["type"] in ("IOLOGIC", "SIOLOGIC") and port in ("PADDI", "DI"):
            return name
    return None


def delay_taps(cell):
    value = cell["parameters"].get("DELAY.DEL_VALUE", "0")
    try:
        return int(value, 2) if isinstance(value, str) else int(value)
    except ValueError:
        return None


def check_usb(module):
    nets, drivers, loads = index(module)
    errors = []
    checked = 0
    for name in USB_STROBES + USB_DATA + USB_REGISTERED_FLAGS + USB_DELAYED_FLAGS:
        io = pad_cell(module, nets, loads, drivers, name)
        if io is None:
            errors.append(f"{name}: no I/O cell")
            continue
        checked += 1
        if name in USB_STROBES + USB_DATA:
            problem = output_register(module, drivers, io)
            if problem:
                errors.append(f"{name}: {problem}")
        if name in USB_DATA:
            source = driver_of(module, drivers, io, "IOLDO")
            enable = driver_of(module, drivers, io, "IOLTO")
            parameters = module["cells"][source[0]]["parameters"] if source else {}
            if not enable or enable[0] != (source and source[0]) or enable[1] != "IOLTO" or \
               parameters.get("TSREG.OUTREGMODE") != "FF":
                errors.append(f"{name}: output enable not from the IOLOGIC tristate register")
        if name in USB_STROBES:
            continue
        capture = input_iologic(module, loads, io)
        if capture is None:
            errors.append(f"{name}: input does not pass its IOLOGIC")
            continue
        cell = module["cells"][capture]
        registered = cell["parameters"].get("FF.INREGMODE") == "FF" and cell["connections"].get("INFF")
        if name in USB_DELAYED_FLAGS:
            if registered:
                errors.append(f"{name}: registered in the IOLOGIC, but the write strobe needs it unregistered")
        elif not registered:
            errors.append(f"{name}: input not captured in the IOLOGIC input register")
        taps = delay_taps(cell)
        if taps != ZEROHOLD_TAPS:
            errors.append(f"{name}: input delay of {taps} taps, expected {ZEROHOLD_TAPS} (SCLK_ZEROHOLD)")
    return checked, errors


def receive_buffer(module, loads, io):
    """The DCCA that takes this clock pin's input, or None."""
    pad_in = module["cells"][io]["connections"].get("O", [None])[0]
    for name, port in loads.get(pad_in, []):
        if module["cells"][name]["type"] == "DCCA" and port == "CLKI":
            return name
    return None


def check_rgmii(module):
    nets, drivers, loads = index(module)
    errors = []
    checked = 0
    for prefix in RGMII_PORTS:
        # receive clock buffer site
        clock_pin = f"{prefix}_rxc"
        io = pad_cell(module, nets, loads, drivers, clock_pin)
        buffer = io and receive_buffer(module, loads, io)
        if buffer is None:
            errors.append(f"{clock_pin}: no DCCA behind the pin")
            clock_net = None
        else:
            clock_net = module["cells"][buffer]["connections"]["CLKO"][0]
            attributes = module["cells"][buffer].get("attributes", {})
            site = attributes.get("BEL")
            placed = attributes.get("NEXTPNR_BEL")
            if site is None:
                where = f", placed at {placed}" if placed else ""
                errors.append(f"{clock_pin}: DCCA {buffer} has no BEL attribute{where}")
            elif not TOP_EDGE_DCC.match(site):
                errors.append(f"{clock_pin}: DCCA {buffer} held to {site}, not a top-edge DCC site")
            elif placed is not None and placed != site:
                errors.append(f"{clock_pin}: DCCA {buffer} held to {site} but placed at {placed}")
        checked += 1

        # data and control inputs: delay, DDR capture and clock
        for pin in RGMII_RECEIVE:
            name = f"{prefix}_{pin}"
            io = pad_cell(module, nets, loads, drivers, name)
            if io is None:
                errors.append(f"{name}: no I/O cell")
                continue
            checked += 1
            capture = input_iologic(module, loads, io)
            cell = capture and module["cells"][capture]
            if not cell or cell["parameters"].get("MODE") != "IDDRX1_ODDRX1":
                errors.append(f"{name}: input not captured by an IDDRX1F in its IOLOGIC")
                continue
            taps = delay_taps(cell)
            if taps != CENTERED_TAPS:
                errors.append(f"{name}: input delay of {taps} taps, expected {CENTERED_TAPS} (SCLK_CENTERED)")
            if clock_net is not None and cell["connections"].get("CLK", [None])[0] != clock_net:
                errors.append(f"{name}: IDDRX1F not clocked from the DCCA of {clock_pin}")
    return checked, errors


def check(module, prefixes):
    nets, drivers, loads = index(module)
    errors = []
    checked = 0
    for prefix in prefixes:
        # clock pin from an ODDRX1F
        io = pad_cell(module, nets, loads, drivers, f"{prefix}_clk")
        source = io and driver_of(module, drivers, io, "IOLDO")
        if not source or module["cells"][source[0]]["type"] != "IOLOGIC" or \
           module["cells"][source[0]]["parameters"].get("MODE") != "IDDRX1_ODDRX1":
            errors.append(f"{prefix}_clk: not driven by an ODDRX1F in its IOLOGIC")
        checked += 1

        # command, address and mask pins from the output register
        for pin in OUTPUT_PINS:
            name = f"{prefix}_{pin}"
            io = pad_cell(module, nets, loads, drivers, name)
            if io is None:
                errors.append(f"{name}: no I/O cell")
                continue
            source = driver_of(module, drivers, io, "IOLDO")
            cell = source and module["cells"][source[0]]
            if not cell or cell["type"] != "IOLOGIC" or source[1] != "IOLDO" or \
               cell["parameters"].get("OUTREG.OUTREGMODE") != "FF":
                errors.append(f"{name}: output not from the IOLOGIC output register")
            checked += 1

        # data pins: output, tristate and input registers
        for pin in DATA_PINS:
            name = f"{prefix}_{pin}"
            io = pad_cell(module, nets, loads, drivers, name)
            if io is None:
                errors.append(f"{name}: no I/O cell")
                continue
            source = driver_of(module, drivers, io, "IOLDO")
            enable = driver_of(module, drivers, io, "IOLTO")
            cell = source and module["cells"][source[0]]
            parameters = cell["parameters"] if cell else {}
            if not cell or cell["type"] != "IOLOGIC" or source[1] != "IOLDO" or \
               parameters.get("OUTREG.OUTREGMODE") != "FF":
                errors.append(f"{name}: output not from the IOLOGIC output register")
            if not enable or enable[0] != (source and source[0]) or enable[1] != "IOLTO" or \
               parameters.get("TSREG.OUTREGMODE") != "FF":
                errors.append(f"{name}: output enable not from the IOLOGIC tristate register")
            pad_in = module["cells"][io]["connections"].get("O", [None])[0]
            capture = [load for load in loads.get(pad_in, [])
                       if module["cells"][load[0]]["type"] == "IOLOGIC" and load[1] in ("PADDI", "DI")]
            if not capture or parameters.get("FF.INREGMODE") != "FF" or \
               not module["cells"][capture[0][0]]["connections"].get("INFF"):
                errors.append(f"{name}: input not captured in the IOLOGIC input register")
            checked += 1
    return checked, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="netlist written by nextpnr --pack-only --write")
    parser.add_argument("--prefix", action="append", default=None, help="pin prefix of one channel")
    parser.add_argument("--selftest", action="store_true", help="also check that a broken copy fails")
    args = parser.parse_args()
    prefixes = args.prefix or ["sdrama", "sdramb"]

    module = load(args.json)
    checked, errors = check(module, prefixes)
    usb_checked, usb_errors = check_usb(module)
    rgmii_checked, rgmii_errors = check_rgmii(module)
    errors += usb_errors + rgmii_errors
    for error in errors:
        print("FAIL:", error)
    print(f"{checked} SDRAM pins checked, {usb_checked} USB pins checked, "
          f"{rgmii_checked} RGMII receive pins checked, {len(errors)} failures")

    if args.selftest:
        # Each case breaks one cell in a copy that shares every other cell with the
        # netlist, and must add a failure on its pin.
        nets, drivers, loads = index(module)

        def output_register(io):
            source = driver_of(module, drivers, io, "IOLDO")
            return source and source[0]

        def no_output_register(cell):
            cell["parameters"]["OUTREG.OUTREGMODE"] = "NONE"

        def no_delay(cell):
            cell["parameters"]["DELAY.DEL_VALUE"] = "0" * 32

        def no_site(cell):
            cell.setdefault("attributes", {}).pop("BEL", None)

        def bottom_site(cell):
            cell.setdefault("attributes", {}).update(BEL="X67/Y95/BDCC0", NEXTPNR_BEL="X67/Y95/BDCC0")

        cases = [
            (f"{prefixes[0]}_a[3]", "without its output register", output_register, no_output_register,
             lambda broken: check(broken, prefixes)[1]),
            ("usb_wr_n", "without its output register", output_register, no_output_register,
             lambda broken: check_usb(broken)[1]),
            ("usb_data[5]", "without its input delay", lambda io: input_iologic(module, loads, io), no_delay,
             lambda broken: check_usb(broken)[1]),
            ("eth1_rxd[2]", "without its input delay", lambda io: input_iologic(module, loads, io), no_delay,
             lambda broken: check_rgmii(broken)[1]),
            ("eth0_rxc", "with a buffer not held to a site", lambda io: receive_buffer(module, loads, io), no_site,
             lambda broken: check_rgmii(broken)[1]),
            ("eth1_rxc", "with a buffer held to the bottom edge", lambda io: receive_buffer(module, loads, io),
             bottom_site, lambda broken: check_rgmii(broken)[1]),
        ]
        for pin, description, locate, change, checker in cases:
            io = pad_cell(module, nets, loads, drivers, pin)
            cell = io and locate(io)
            found = []
            if cell:
                broken = dict(module, cells=dict(module["cells"]))
                broken["cells"][cell] = copy.deepcopy(module["cells"][cell])
                change(broken["cells"][cell])
                found = [error for error in checker(broken) if error.startswith(pin + ":") and error not in errors]
            if found:
                print(f"self-test: {pin} {description} fails with", found[0])
            else:
                print(f"FAIL: self-test, {pin} {description} gives no new failure")
                errors.append("selftest")

    sys.exit(1 if errors or checked == 0 or usb_checked == 0 or rgmii_checked == 0 else 0)


if __name__ == "__main__":
    main()
