#!/usr/bin/env python3
# SLVT share of cells

import argparse
import os
import re
import sys

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL_NAME = re.compile(r"^\w+_ASAP7_75t_(SL|SRAM|L|R)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = ("fakeram7_256x32", "fakeram_256x64")


def log(message):
    print(f"check-slvt: {message}", flush=True)


def fail(message):
    log(message)
    log("FAIL")
    sys.exit(1)


def masters_from_database(path):
    try:
        import odb
    except ImportError:
        fail("the odb module is missing, run this under openroad -python")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no design")
    return [instance.getMaster().getName() for instance in chip.getBlock().getInsts()]


def masters_from_netlist(path, module):
    masters = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = re.match(rf"{re.escape(module)}\b", words[1]) is not None if len(words) > 1 else False
                continue
            if not inside:
                continue
            if words[0] == "endmodule":
                inside = False
                continue
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input", help="an OpenROAD database (.odb) or a flat Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--module", default="dpd", help="top module of a netlist")
    args = parser.parse_args()

    # Read the cell masters
    if not os.path.isfile(args.input):
        fail(f"{args.input} not found")
    log(f"reading {args.input}")
    if args.input.endswith(".odb"):
        masters = masters_from_database(args.input)
    elif args.input.endswith(".v"):
        masters = masters_from_netlist(args.input, args.module)
    else:
        fail(f"{args.input} is neither a .odb nor a .v file")

    # Sort the cells by threshold voltage
    counts = {name: 0 for name in VT_NAMES.values()}
    physical = 0
    macros = 0
    unknown = {}
    for master in masters:
        if master in MACROS:
            macros += 1
            continue
        if PHYSICAL_ONLY.match(master):
            physical += 1
            continue
        match = CELL_NAME.match(master)
        if match:
            counts[VT_NAMES[match.group(1)]] += 1
        else:
            unknown[master] = unknown.get(master, 0) + 1
    if unknown:
        for master, count in sorted(unknown.items()):
            log(f"cell {master} ({count} instances) has no Vt suffix that this check knows")
        fail("unrecognised cells in the input")
    cells = sum(counts.values())
    if cells == 0:
        fail(f"no standard cells found in {args.input}")

    # Report the counts and judge the share
    log(f"{cells} logic cells counted; {physical} taps, fillers and decaps and {macros} SRAMs left out")
    log(f"{'Vt':<6} {'cells':>8} {'share':>8}")
    for name, count in counts.items():
        log(f"{name:<6} {count:>8} {100.0 * count / cells:>7.2f}%")
    share = 100.0 * counts["SLVT"] / cells
    log(f"SLVT share {share:.2f}% of cells, limit {args.limit:.0f}%")
    if share > args.limit:
        fail(f"SLVT share is {share - args.limit:.2f} points over the limit")
    log("PASS")


if __name__ == "__main__":
    main()
