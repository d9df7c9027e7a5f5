#!/usr/bin/env python3
# Faulty netlist copies for the scan check

import argparse
import re
import sys
from pathlib import Path

PIN = r"\.{pin}\((\\\S+\s|[^()\s]+)\s*\)"


def owner(text, position):
    # Return the cell and instance names of the statement around a position
    words = text[text.rfind(";", 0, position) + 1: position].split()
    return words[0], words[1]


def connections(text, pin):
    # Find the pin on every scan flop
    found = re.finditer(PIN.format(pin=pin), text)
    return [match for match in found if owner(text, match.start())[0].startswith("SDF")]


def replace(text, match, net):
    return text[: match.start(1)] + net + text[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--move-si", type=int, metavar="N",
                       help="connect the SI pin of the Nth scan flop to the SI net of the flop 100 places later")
    fault.add_argument("--cut-scan-out", type=int, metavar="K", help="leave scan_out[K] undriven")
    fault.add_argument("--tie-scan-enable", type=int, metavar="N", help="tie the SE pin of the Nth scan flop to 0")
    arguments = parser.parse_args()
    text = Path(arguments.netlist).read_text()

    # Move one scan input
    if arguments.move_si is not None:
        pins = connections(text, "SI")
        moved = pins[arguments.move_si]
        other = pins[(arguments.move_si + 100) % len(pins)]
        cell, name = owner(text, moved.start())
        text = replace(text, moved, other.group(1))
        print(f"SI of {name} ({cell}) moved from {moved.group(1).strip()} to {other.group(1).strip()}")

    # Disconnect one scan output port
    if arguments.cut_scan_out is not None:
        port = f"scan_out[{arguments.cut_scan_out}]"
        assign = re.compile(rf"^\s*assign {re.escape(port)} = [^;]*;\n", re.M)
        text, count = assign.subn("", text)
        if count == 0:
            text, count = re.subn(rf"\({re.escape(port)}\)", "(scan_out_cut)", text)
            text = text.replace("\n wire ", "\n wire scan_out_cut;\n wire ", 1)
        if count == 0:
            print(f"{port} is not driven in {arguments.netlist}")
            return 1
        print(f"{port} disconnected")

    # Tie one scan enable low
    if arguments.tie_scan_enable is not None:
        pins = connections(text, "SE")
        tied = pins[arguments.tie_scan_enable]
        cell, name = owner(text, tied.start())
        text = replace(text, tied, "1'b0")
        print(f"SE of {name} ({cell}) tied to 0 instead of {tied.group(1).strip()}")

    Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
