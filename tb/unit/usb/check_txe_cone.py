#!/usr/bin/env python3
"""Checks that the TXE# pin does not reach the USB bus enable within one cycle.

The USB interface budget leaves TXE# out of the cone of usb_data_oe_next, the value
loaded into the fabric copy of the bus enable and the eight tristate registers of the
data bus. Yosys elaborates gdg_usb_fifo_if and lists every wire in the fan-in of
usb_data_oe_next up to the first flop; usb_txe_n must not be among them.

  check_txe_cone.py RTL_FILE WORK_DIR [--plant]

--plant releases the bus in the WRITE state's exit with a refused byte, where TXE# decides, and the
check must then fail. Exit 0 is a pass, 1 a fan-in with TXE#, 2 a run that could not
decide (no Yosys, a failed elaboration, or a list without usb_data_oe_next).
"""
import os
import subprocess
import sys

EXIT_MARK = "          state_next    = IDLE;\n        end\n      end\n\n      default:"
PLANTED = ("          state_next       = IDLE;\n          usb_data_oe_next = 1'b0;\n"
           "        end\n      end\n\n      default:")


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    plant = "--plant" in sys.argv[1:]
    if len(args) != 2:
        print(__doc__)
        return 2
    rtl, work = args
    os.makedirs(work, exist_ok=True)
    source = open(rtl).read()
    if plant:
        if source.count(EXIT_MARK) != 1:
            print("the WRITE state's exit was not found once in %s, nothing to plant" % rtl)
            return 2
        source = source.replace(EXIT_MARK, PLANTED)
    src = os.path.join(work, "gdg_usb_fifo_if.sv")
    with open(src, "w") as f:
        f.write(source)
    listing = os.path.join(work, "oe_cone.txt")
    if os.path.exists(listing):
        os.remove(listing)
    script = ("read_verilog -sv %s; hierarchy -top gdg_usb_fifo_if; proc; opt_clean; "
              "tee -q -o %s select -list w:usb_data_oe_next %%ci*:-$adff,$dff,$adffe,$dffe"
              % (src, listing))
    try:
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        print("yosys did not run: %s" % error)
        return 2
    if run.returncode != 0 or not os.path.exists(listing):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        print("yosys failed on %s" % src)
        return 2
    wires = [line.strip().split("/", 1)[-1] for line in open(listing) if line.strip()]
    if "usb_data_oe_next" not in wires:
        print("the fan-in list does not hold usb_data_oe_next itself, so it was not made")
        return 2
    print("usb_data_oe_next: %d wires in its fan-in up to the first flop" % len(wires))
    if "usb_txe_n" in wires:
        print("FAIL: usb_txe_n reaches usb_data_oe_next without a flop between them")
        return 1
    print("pass: usb_txe_n is not in the fan-in of usb_data_oe_next")
    return 0


if __name__ == "__main__":
    sys.exit(main())
