#!/usr/bin/env python3
# ============================================================================
# scan_shift_corrupt.py
# Netlist copy with one scan flop miswired
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^[ \t]*(sg13g2_sdfrbpq?_[12])\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
TIE_LOW = re.compile(r"^[ \t]*sg13g2_tielo\s+(?:\\\S+\s|\S+)\s*\(\s*\.L_LO\(\s*([^()]*?)\s*\)\s*\);", re.M)

MODES = {
    "tie-scd": "SCD of one flop tied low, so its chain breaks",
    "skip": "SCD of one flop taken from the flop before its predecessor",
    "tie-reset": "RESET_B of one flop tied low, so it holds 0 while the chain traces whole",
}


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan flop miswired.")
    parser.add_argument("mode", choices=sorted(MODES), help="; ".join(f"{key}: {text}" for key, text in MODES.items()))
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--index", type=int, help="which linked flop, in file order (middle one)")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    flops = []
    for match in SCAN_FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        flops.append((match, pins))
    by_output = {pins["Q"]: (match, pins) for match, pins in flops if "Q" in pins}

    # flops whose SCD comes straight from another flop's Q
    linked = [(match, pins) for match, pins in flops if pins.get("SCD") in by_output]
    if not linked:
        sys.exit(f"{arguments.netlist}: no flop takes SCD from another flop's Q")
    index = len(linked) // 2 if arguments.index is None else arguments.index
    match, pins = linked[index]

    tie = TIE_LOW.search(text)
    if arguments.mode == "tie-scd":
        pin, net = "SCD", tie and tie.group(1)
    elif arguments.mode == "tie-reset":
        pin, net = "RESET_B", tie and tie.group(1)
    else:
        pin, net = "SCD", by_output[pins["SCD"]][1].get("SCD")
    if not net:
        sys.exit(f"{arguments.netlist}: no net to rewire {pin} of {match.group(2).strip()} to")

    # an escaped name ends at white space
    connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    rewired = re.sub(rf"\.{pin}\(\s*[^()]*?\s*\)", lambda _: connection, match.group(0), count=1)
    arguments.output.write_text(text[:match.start()] + rewired + text[match.end():])
    print(f"{arguments.mode}: {match.group(2).strip()} {pin} {pins[pin]} -> {net}")


if __name__ == "__main__":
    main()
