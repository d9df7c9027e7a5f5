#!/usr/bin/env python3
# Floorplan parameters for dpd

import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
CORE_MARGIN = 1.08
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012

TABLE_MACRO = "fakeram7_256x32"
CAPTURE_MACRO = "fakeram_256x64"
MIN_MACRO_GAP = 4.0
FENCE_DEPTH = 4.32
FENCE_OVERHANG = 2.16
WEST_PIN_CLEARANCE = 4.0

# Converter edge, west to east. A lane is data[0..3], its clock, data[4..7].
def lane(name, clock):
    return [f"{name}_data[{bit}]" for bit in range(4)] + [clock] + [f"{name}_data[{bit}]" for bit in range(4, 8)]

def byte(first):
    return [f"cfr_data[{bit}]" for bit in range(first, first + 8)]

SOUTH_GROUPS = [
    ("dac0", lane("dac0", "dac0_clk")),
    ("cfr_byte0", byte(0)),
    ("dac1", lane("dac1", "dac1_clk")),
    ("cfr_byte1", byte(8)),
    ("obs", lane("obs", "clk_obs")),
    ("control", ["clk_tx", "cfr_valid", "cfr_ready", "cfr_antenna[0]", "cfr_antenna[1]"]),
    ("cfr_byte2", byte(16)),
    ("dac2", lane("dac2", "dac2_clk")),
    ("cfr_byte3", byte(24)),
    ("dac3", lane("dac3", "dac3_clk")),
]
SOUTH_PIN_PITCH = 1.152
NORTH_PINS = ["clk_core"]
WEST_ORDER = ["axi_aw", "axi_w", "axi_b", "axi_ar", "axi_r", "irq", "clk_cfg", "rst_cfg_n", "rst_core_n",
              "rst_tx_n", "rst_obs_n", "scan_clk", "test_mode", "scan_en", "scan_in", "scan_out"]


def log(message):
    print(f"floorplan: {message}", flush=True)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_netlist(path, module):
    ports = {}
    cells = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {module}("):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("endmodule"):
                break
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;", line)
            if match:
                direction, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                for bit in bits:
                    ports[bit] = direction
                continue
            match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\($", line)
            if match:
                cells.append(match.groups())
    if not inside:
        sys.exit(f"floorplan: module {module} not found in {path}")
    return ports, cells


def bit_order(pin):
    match = re.match(r"(.*)\[(\d+)\]$", pin)
    return (match.group(1), int(match.group(2))) if match else (pin, 0)


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def snap_down(value, pitch, offset=0.0):
    return math.floor((value - offset) / pitch + 1e-9) * pitch + offset


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--make", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--utilization", type=float, default=53.0)
    parser.add_argument("--aspect", type=float, default=2.0)
    parser.add_argument("--channel", type=float, default=10.0)
    # Rows of the outline held since RTL freeze (213.84 x 106.92 um); 0 sizes the outline anew
    parser.add_argument("--rows", type=int, default=388)
    args = parser.parse_args()

    # Measure the synthesized netlist
    sizes = read_lef_sizes(args.lef)
    ports, cells = read_netlist(args.netlist, "dpd")
    log(f"{len(cells)} instances and {len(ports)} port bits in {args.netlist}")
    cell_area = 0.0
    macro_area = 0.0
    scan_growth = 0.0
    macros = {}
    for master, name in cells:
        if master not in sizes:
            sys.exit(f"floorplan: no LEF size for {master} ({name})")
        width, height = sizes[master]
        if master in (TABLE_MACRO, CAPTURE_MACRO):
            macro_area += width * height
            macros.setdefault(master, []).append(name)
            continue
        cell_area += width * height
        flop = re.match(r"DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", master)
        if flop:
            edge, drive, flavour = flop.groups()
            scan_width, _ = sizes[f"SDF{edge}x{drive}_ASAP7_75t_{flavour}"]
            scan_growth += (scan_width - width) * height
    if len(macros.get(TABLE_MACRO, [])) != 8 or len(macros.get(CAPTURE_MACRO, [])) != 2:
        sys.exit(f"floorplan: expected 8 {TABLE_MACRO} and 2 {CAPTURE_MACRO}, found "
                 f"{len(macros.get(TABLE_MACRO, []))} and {len(macros.get(CAPTURE_MACRO, []))}")
    log(f"cells {cell_area:.1f} um2, scan growth {scan_growth:.1f} um2, macros {macro_area:.1f} um2")

    # Size the outline
    # The core holds the scan netlist and the macros at the starting utilization. The die is exactly
    # twice as wide as it is high, and the core is a whole number of row pairs inside a fixed margin.
    # The outline joined the specification's limits at RTL freeze, so a later netlist keeps it, and
    # check-utilization judges the starting utilization that results.
    needed = (cell_area + scan_growth + macro_area) / (args.utilization / 100.0)
    best = None
    row_counts = [args.rows] if args.rows else [2 * pairs for pairs in range(10, 2000)]
    for rows in row_counts:
        die_height = 2 * CORE_MARGIN + rows * ROW_HEIGHT
        die_width = args.aspect * die_height
        core_width = snap_down(die_width - 2 * CORE_MARGIN, SITE_WIDTH)
        core_height = rows * ROW_HEIGHT
        error = abs(core_width * core_height - needed)
        if best is None or error < best[0]:
            best = (error, die_width, die_height, core_width, core_height)
        if core_width * core_height > 2 * needed:
            break
    _, die_width, die_height, core_width, core_height = best
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    utilization = 100.0 * (cell_area + scan_growth + macro_area) / (core_width * core_height)
    log(f"die {die_width:.3f} x {die_height:.3f} um, core {core_width:.3f} x {core_height:.3f} um, "
        f"starting utilization {utilization:.2f}%")

    # Lay out the SRAM row along the north edge
    # West to east: the capture pair, then the table pairs of antennas 0 to 3. In each pair the west
    # SRAM is mirrored so that both pin edges face the shared channel.
    table_width, macro_height = sizes[TABLE_MACRO]
    capture_width, _ = sizes[CAPTURE_MACRO]
    channel = snap(args.channel, SITE_WIDTH)
    pairs = [("capture", capture_width)] + [(f"table{antenna}", table_width) for antenna in range(4)]
    occupied = sum(2 * width + channel for _, width in pairs)
    gap = (core_width - occupied) / (len(pairs) + 1)
    if gap < MIN_MACRO_GAP:
        sys.exit(f"floorplan: the SRAM row needs {occupied:.1f} um and leaves gaps of {gap:.2f} um")
    macro_y = snap_down(core[3] - macro_height, M4_PITCH)
    slots = []
    x = core[0] + gap
    clock_x = None
    for index, (name, width) in enumerate(pairs):
        west_x = snap(x, SITE_WIDTH)
        east_x = snap(x + width + channel, SITE_WIDTH)
        slots.append((f"{name}_west", west_x, macro_y, "MY"))
        slots.append((f"{name}_east", east_x, macro_y, "R0"))
        x += 2 * width + channel + gap
        if name == "table1":
            clock_x = snap(x - gap / 2, M5_PITCH, M5_OFFSET)
    log(f"SRAM row at y {macro_y:.3f} um, channel {channel:.3f} um, gaps {gap:.2f} um")

    # Place the south pins by group
    # Inside a group the pins sit at a fixed pitch, and the groups share the rest of the edge evenly.
    south = [pin for _, group in SOUTH_GROUPS for pin in group]
    for pin in south:
        if pin not in ports:
            sys.exit(f"floorplan: south pin {pin} is not a port of dpd")
    group_widths = [(len(group) - 1) * SOUTH_PIN_PITCH for _, group in SOUTH_GROUPS]
    south_gap = (core_width - sum(group_widths)) / (len(SOUTH_GROUPS) + 1)
    pins = []
    fences = []
    x = core[0] + south_gap
    for (name, group), width in zip(SOUTH_GROUPS, group_widths):
        for position, pin in enumerate(group):
            pins.append((pin, "south", snap(x + position * SOUTH_PIN_PITCH, M5_PITCH, M5_OFFSET), 0.0))
        if name.startswith("dac") or name == "obs":
            fences.append((name, snap(x - FENCE_OVERHANG, SITE_WIDTH), core[1],
                           snap(x + width + FENCE_OVERHANG, SITE_WIDTH), core[1] + FENCE_DEPTH))
        x += width + south_gap

    # Place clk_core at the north edge in the gap between the second and third table pair
    pins.append(("clk_core", "north", clock_x, die_height))

    # Spread the remaining ports along the west edge below the SRAM row
    placed = {pin for pin, _, _, _ in pins}
    west = []
    for prefix in WEST_ORDER:
        group = sorted((pin for pin in ports if pin not in placed and pin.startswith(prefix)), key=bit_order)
        west.extend(group)
        placed.update(group)
    missing = sorted(set(ports) - placed)
    if missing:
        sys.exit(f"floorplan: no side for ports {missing}")
    top = macro_y - WEST_PIN_CLEARANCE
    bottom = core[1] + WEST_PIN_CLEARANCE
    pitch = (top - bottom) / (len(west) - 1)
    if pitch < 4 * M4_PITCH:
        sys.exit(f"floorplan: {len(west)} west pins at a pitch of {pitch:.3f} um")
    for position, pin in enumerate(west):
        pins.append((pin, "west", 0.0, snap(top - position * pitch, M4_PITCH, M4_OFFSET)))
    log(f"{len(south)} pins south, {len(west)} west at {pitch:.3f} um, clk_core north at x {clock_x:.3f} um")

    # Write the parameters
    with open(args.make, "w") as make:
        make.write("# Written by flow/floorplan.py\n")
        make.write(f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n")
        make.write(f"export CORE_AREA = {core[0]:.3f} {core[1]:.3f} {core[2]:.3f} {core[3]:.3f}\n")
    with open(args.tcl, "w") as tcl:
        tcl.write("# Written by flow/floorplan.py\n")
        tcl.write(f"set ::floorplan(utilization) {args.utilization}\n")
        tcl.write(f"set ::floorplan(expected_utilization) {utilization:.3f}\n")
        tcl.write(f"set ::floorplan(die) {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        tcl.write(f"set ::floorplan(core) {{{' '.join(f'{value:.3f}' for value in core)}}}\n")
        tcl.write(f"set ::floorplan(channel) {channel:.3f}\n")
        tcl.write("set ::floorplan(slots) {\n")
        for name, slot_x, slot_y, orientation in slots:
            tcl.write(f"  {name} {slot_x:.3f} {slot_y:.3f} {orientation}\n")
        tcl.write("}\n")
        tcl.write("set ::floorplan(pins) {\n")
        for pin, side, pin_x, pin_y in pins:
            tcl.write(f"  {{{pin}}} {side} {pin_x:.3f} {pin_y:.3f}\n")
        tcl.write("}\n")
        tcl.write("set ::floorplan(fences) {\n")
        for name, x1, y1, x2, y2 in fences:
            tcl.write(f"  {name} {{{x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}}\n")
        tcl.write("}\n")
    log(f"wrote {args.make} and {args.tcl}")


if __name__ == "__main__":
    main()
