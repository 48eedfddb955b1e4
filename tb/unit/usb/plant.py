#!/usr/bin/env python3
"""Write a copy of a decoder, FIFO interface or register block source with one rule undone: plant.py NAME SOURCE OUT"""
import sys

PLANTS = {
    "no-timeout": (
        "assign gap_expired   = awaiting_byte && !rx_fire && hk_tick",
        "assign gap_expired   = 1'b0 && awaiting_byte && !rx_fire && hk_tick"),
    "timer-in-every-state": (
        "assign awaiting_byte = state == ADDRESS || state == COUNT || state == DATA || state == POST_DATA;",
        "assign awaiting_byte = state != COMMAND;"),
    "early-timeout": (
        "gap_ticks == 10'(CMD_TIMEOUT_US - 1)",
        "gap_ticks == 10'(CMD_TIMEOUT_US - 2)"),
    "reset-without-drain": (
        "RESET_DRAIN: if (reply_empty) begin",
        "RESET_DRAIN: if (1'b1) begin"),
    "wrapping-count": (
        "else if (gap_expired && cmd_dropped_count != 16'hFFFF)",
        "else if (gap_expired)"),
    "count-kept-by-usb-reset": (
        "always_ff @(posedge clk or posedge rst) begin\n    if (rst) cmd_dropped_count <= '0;",
        "always_ff @(posedge clk or posedge core_rst) begin\n    if (core_rst) cmd_dropped_count <= '0;"),
    "no-cmd-dropped": (
        "        8'h18: plain_rdata = {16'd0, cmd_dropped_count};\n",
        ""),
    "keep-never": (
        "assign keep_byte = state == WRITE",
        "assign keep_byte = 1'b0 && state == WRITE"),
    "kept-byte-forgotten": (
        "else if (keep_byte)  byte_kept <= 1'b1;",
        "else if (1'b0)       byte_kept <= 1'b1;"),
    "kept-across-usb-reset": (
        "if (rst)             byte_kept <= 1'b0;",
        "if (rst)             byte_kept <= byte_kept;"),
    # the newer byte is taken and loaded over the kept one
    "newer-byte-first": [
        ("assign tx_ready   = state == WRITE && ((usb_wr_n && !byte_kept) || byte_taken);",
         "assign tx_ready   = state == WRITE && (usb_wr_n || byte_taken);"),
        ("        if (byte_kept && usb_wr_n) begin\n          usb_wr_n_next = 1'b0;\n"
         "        end else if (tx_valid && tx_ready) begin\n          usb_data_out_next = tx_data;\n"
         "          usb_wr_n_next     = 1'b0;\n        end else if",
         "        if (tx_valid && tx_ready) begin\n          usb_data_out_next = tx_data;\n"
         "          usb_wr_n_next     = 1'b0;\n        end else if (byte_kept && usb_wr_n) begin\n"
         "          usb_wr_n_next = 1'b0;\n        end else if"),
    ],
}

name, source, out = sys.argv[1:4]
edits = PLANTS[name]
if isinstance(edits, tuple):
    edits = [edits]
text = open(source).read()
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"{name}: the line to change is not in {source} exactly once")
    text = text.replace(old, new)
open(out, "w").write(text)
