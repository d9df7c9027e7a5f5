#!/usr/bin/env python3
"""Worst setup slack of every datapath register stage from an OpenSTA endpoint report."""

import re
import sys

# Register stages by the name of the net that the register drives, first match wins
STAGES = [
    ("edge 0 input, instant check, credit", r"^(u_input\.|beat_|cfr_ready|instant_error|datapath_empty)"),
    ("edge 1 crossbar", r"^(u_crossbar\.|own_)"),
    ("edge 2 canceller products", r"^u_canceller\.product"),
    ("edge 3 canceller carry-save", r"^(u_canceller\.middle|middle_)"),
    ("edge 4 canceller output", r"^(u_canceller\.out|cancelled_|mark_taken|ref_)"),
    ("edge 5 CORDIC pre-rotation", r"^u_cordic\.(u_prerotate|rotation\[0\]\.u_stage\.[xy]_in)"),
    ("edge 6 CORDIC rotations 0, 1", r"^u_cordic\.(rotation\[0\]|negative\[1\])"),
    ("edge 7 CORDIC rotations 2, 3", r"^u_cordic\.(rotation\[1\]|negative\[2\])"),
    ("edge 8 CORDIC rotations 4, 5", r"^u_cordic\.(rotation\[2\]|negative\[3\])"),
    ("edge 9 CORDIC rotations 6, 7", r"^u_cordic\.(rotation\[3\]|negative\[4\])"),
    ("edge 10 CORDIC rotations 8, 9", r"^u_cordic\.(rotation\[4\]|negative\[5\])"),
    ("edge 11 CORDIC rounding", r"^u_cordic\.(u_round|scaled_)"),
    ("edge 12 CORDIC gain and saturation", r"^(u_cordic\.(u_gain|index)|index\b)"),
    ("edges 5-12 CORDIC side band", r"^(u_cordic\.|rounded_|lookahead_)"),
    ("edge 13 channel registers", r"^(u_table\.pair\[\d\]\.u_pair\.(address|enable|write|previous_index|tap_channel|eng_free)|u_table\.channel_|eng_free)"),
    ("edge 14 SRAM inputs", r"u_macro/"),
    ("edge 14 table side band", r"^u_table\.(memory_|pair\[\d\]\.u_pair\.tap_memory)"),
    ("edge 15 gain registers", r"^(u_table\.|table_out_|eng_rdata)"),
    ("edge 16 gain products", r"^(u_gain\.part|u_gain\.pairs)"),
    ("edge 17 gain carry-save", r"^u_gain\.middle"),
    ("edge 18 gain final add", r"^(u_gain\.|gain_)"),
    ("edge 19 output rounding", r"^u_output\.rounded"),
    ("edge 20 output saturation, lane write", r"^(u_output\.|lane_wr|leave_)"),
]

# Read the net that each flip-flop drives
def register_names(netlist_path):
    names = {}
    cell = re.compile(r"^\s*(DFF\w+)\s+(\S+)\s*\(")
    output = re.compile(r"\.QN?\((\\?\S+)\s*\)")
    current = None
    with open(netlist_path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match:
                current = match.group(2)
                continue
            if current is not None:
                match = output.search(line)
                if match:
                    names[current] = match.group(1).lstrip("\\")
                    current = None
    return names


def main():
    if len(sys.argv) != 3:
        print("usage: stages.py ENDPOINT_REPORT NETLIST")
        return 2
    names = register_names(sys.argv[2])
    worst = {}
    endpoints = 0
    unparsed = 0
    row = re.compile(r"^(\S+)\s+\((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")
    port_row = re.compile(r"^(\S+)\s+\(output\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")
    with open(sys.argv[1]) as report:
        in_table = False
        for line in report:
            if line.startswith("-----"):
                in_table = True
                continue
            if not in_table or not line.strip():
                continue
            match = row.match(line)
            if match:
                pin = match.group(1)
                slack = float(match.group(5))
                instance = pin.rsplit("/", 1)[0]
                name = pin if "u_macro/" in pin else names.get(instance, instance)
            else:
                match = port_row.match(line)
                if not match:
                    if line.startswith(("max_delay", "Endpoint", "  ")) or "Required" in line:
                        continue
                    print(f"unparsed line: {line.rstrip()}")
                    unparsed += 1
                    continue
                name = match.group(1)
                slack = float(match.group(4))
            endpoints += 1
            stage = "other"
            for label, pattern in STAGES:
                if re.search(pattern, name):
                    stage = label
                    break
            if stage not in worst or slack < worst[stage][0]:
                worst[stage] = (slack, name)

    order = [label for label, _ in STAGES] + ["other"]
    print(f"{'stage':40s} {'worst slack ps':>14s}  endpoint")
    for label in order:
        if label in worst:
            slack, name = worst[label]
            print(f"{label:40s} {slack:14.1f}  {name}")
    if endpoints == 0 or unparsed:
        print(f"FAIL: {endpoints} endpoints read, {unparsed} lines not understood")
        return 1
    overall = min(slack for slack, _ in worst.values())
    print(f"{endpoints} endpoints, worst slack {overall:.1f} ps")
    return 0 if overall >= 0 else 1


if __name__ == "__main__":
    sys.exit(main())
