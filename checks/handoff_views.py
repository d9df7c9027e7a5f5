#!/usr/bin/env python3
# Hand-off abstract and timing views checked as a chip uses them

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

NAME = "check-handoff-views"
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
TAGS = {"slow": "SS", "fast": "FF"}
CLOCKS = ("clk_core", "clk_cfg", "clk_tx", "clk_obs")
INTERFACES = (("cfr_", "CFR stream"), ("axi_", "AXI4-Lite"), ("irq", "AXI4-Lite"), ("dac", "DAC lanes"),
              ("obs_", "observation lane"), ("rst_", "resets"), ("scan_", "scan ports"))


def log(message):
    print(f"{NAME}: {message}", flush=True)


def fail(message):
    log(message)
    log("FAIL")
    sys.exit(1)


def read_ports(netlist):
    # Take the block's ports from the hand-off netlist, not from the views under test
    ports = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if match:
                ports.append((match.group(1), match.group(2) or "", match.group(3)))
            elif ports and line.strip().startswith("wire"):
                break
    return ports


def write_top(ports, path):
    names = [name for _, _, name in ports]
    lines = [f"module dpd_top ({', '.join(names)});"]
    lines += ["  " + " ".join(part for part in declaration if part) + ";" for declaration in ports]
    lines.append(f"  dpd u_dpd ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run(command, environment, log_file, timeout):
    try:
        result = subprocess.run(command, env=dict(os.environ, **environment), stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        output = output.decode(errors="replace") if isinstance(output, bytes) else output
        code = f"a time-out after {timeout} s"
    with open(log_file, "w") as handle:
        handle.write(output)
    return output.splitlines(), code


def clock_tree_paths(view):
    # Read the insertion delays that the view gives each clock pin
    with open(view) as handle:
        text = handle.read()
    found = {}
    for clock in CLOCKS:
        start = text.find(f'pin("{clock}")')
        if start < 0:
            continue
        depth = 0
        end = text.index("{", start)
        for index in range(end, len(text)):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            if depth == 0:
                end = index
                break
        body = text[start:end]
        for kind in ("min", "max"):
            pattern = rf"timing_type : {kind}_clock_tree_path;\s*cell_rise\(scalar\)\s*\{{\s*values\(\"([-\d.]+)\"\)"
            match = re.search(pattern, body)
            if match:
                found.setdefault(clock, {})[kind] = float(match.group(1))
    return found


def parse_ports(lines, label):
    ports = {}
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[:2] == ["boundary:", label]:
            ports[words[2]] = tuple(None if value == "none" else float(value) for value in words[3:5])
    return ports


def check_lef(args, top, problems):
    log_file = os.path.join(args.work, "lef.log")
    log(f"abstract {args.lef or os.path.join(args.handoff, 'dpd.lef')}, log in {log_file}")
    lef = args.lef or os.path.join(args.handoff, "dpd.lef")
    if not os.path.isfile(lef):
        problems.append(f"{lef} not found")
        return
    environment = {"LEFCHECK_LEF": os.path.abspath(lef), "LEFCHECK_TOP": top,
                   "LEFCHECK_FLOORPLAN": os.path.abspath(args.floorplan), "LEFCHECK_PINS": os.path.abspath(args.pins)}
    lines, code = run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "handoff_lef.tcl")],
                      environment, log_file, args.timeout)
    for line in lines:
        if line.startswith("lef: FAIL"):
            problems.append(f"abstract: {line[len('lef: FAIL '):]}")
        elif line.startswith("lef: "):
            log(f"abstract: {line[len('lef: '):]}")
    if code != 0 or "lef: done" not in lines:
        problems.append(f"abstract: the openroad session ended with {code} before its end, see {log_file}")


def run_corner(corner, args, top):
    # Time the boundary flat and through the view, one sta session each
    view = os.path.join(args.handoff, f"dpd_{corner}.lib")
    for path in (view, os.path.join(args.handoff, f"dpd_{corner}.spef"),
                 os.path.join(args.handoff, f"dpd_func_{corner}.sdc")):
        if not os.path.isfile(path):
            return None, [f"{corner}: {path} not found"]
    sessions = {}
    problems = []
    for role in ("flat", "view"):
        log_file = os.path.join(args.work, f"{role}_{corner}.log")
        log(f"{corner}: {role} session, log in {log_file}")
        environment = {"BOUNDARY_ROLE": role, "BOUNDARY_CORNER": corner,
                       "BOUNDARY_HANDOFF": os.path.abspath(args.handoff), "BOUNDARY_VIEW": os.path.abspath(view),
                       "BOUNDARY_TOP": top,
                       "BOUNDARY_LIBRARIES": os.path.join(ROOT, "flow", "handoff_libraries.tcl")}
        lines, code = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                           os.path.join(HERE, "handoff_boundary.tcl")], environment, log_file, args.timeout)
        if code != 0 or "boundary: done" not in lines:
            return None, [f"{corner}: the {role} session ended with {code} before its end, see {log_file}"]
        problems += [f"{corner} {role}: {line}" for line in lines if line.startswith(("Warning", "Error"))]
        sessions[role] = lines
    return sessions, problems


def compare_corner(corner, sessions, args, directions, problems):
    view = os.path.join(args.handoff, f"dpd_{corner}.lib")
    flat = parse_ports(sessions["flat"], "port")
    derated = parse_ports(sessions["flat"], "derated")
    viewed = parse_ports(sessions["view"], "port")
    if not flat or set(flat) != set(viewed):
        problems.append(f"{corner}: the flat block times {len(flat)} ports and the view {len(viewed)}")
        return

    # Compare each port's slacks, setup and hold
    # A view holds one clock-to-output delay for each arc, the latest path's, so the hold of an output is
    # reported beside the flat block's and not judged.
    groups = {}
    table = [f"{'port':16} {'setup flat':>11} {'setup view':>11} {'hold flat':>11} {'hold view':>11} "
             f"{'setup derated':>14}"]
    for port, (flat_setup, flat_hold) in sorted(flat.items()):
        view_setup, view_hold = viewed[port]
        derated_setup = derated.get(port, (None, None))[0]
        table.append(f"{port:16} " + " ".join(f"{'none' if value is None else f'{value:+.2f}':>11}"
                                              for value in (flat_setup, view_setup, flat_hold, view_hold))
                     + f" {'none' if derated_setup is None else f'{derated_setup:+.2f}':>14}")
        output = directions.get(re.sub(r"\[\d+\]$", "", port)) == "output"
        group = groups.setdefault(next(name for prefix, name in INTERFACES if port.startswith(prefix)), {})
        group["ports"] = group.get("ports", 0) + 1
        judged = [("setup", flat_setup, view_setup, args.output_tolerance if output else args.input_tolerance)]
        if output:
            judged.append(("output hold", flat_hold, view_hold, None))
        else:
            judged.append(("hold", flat_hold, view_hold, args.input_tolerance))
        if derated_setup is not None and view_setup is not None:
            judged.append(("setup against the derated block", derated_setup, view_setup, None))
        for kind, flat_value, view_value, tolerance in judged:
            if (flat_value is None) != (view_value is None):
                problems.append(f"{corner}: {port} {kind} slack is {flat_value} flat and {view_value} in the view "
                                "(an arc is missing)")
                continue
            if flat_value is None:
                continue
            difference = view_value - flat_value
            if kind not in group or abs(difference) > abs(group[kind][0]):
                group[kind] = (difference, port)
            if tolerance is not None and abs(difference) > tolerance:
                problems.append(f"{corner}: {port} {kind} slack {view_value:+.2f} ps in the view, "
                                f"{flat_value:+.2f} ps flat, limit {tolerance} ps")
    with open(os.path.join(args.work, f"ports_{corner}.txt"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    log(f"{corner}: {len(flat)} ports compared, each in {os.path.join(args.work, f'ports_{corner}.txt')}")
    for name, group in groups.items():
        found = [f"{kind} {group[kind][0]:+.2f} ps ({group[kind][1]})"
                 for kind in ("setup", "hold", "output hold", "setup against the derated block") if kind in group]
        log(f"{corner}: {name}, {group['ports']} ports, largest view minus flat: {', '.join(found) or 'no timed path'}")

    # Compare the clock insertion delays
    insertion = clock_tree_paths(view)
    for line in sessions["flat"]:
        words = line.split()
        if len(words) != 5 or words[:2] != ["boundary:", "clock"]:
            continue
        clock, early, late = words[2], float(words[3]), float(words[4])
        if clock not in insertion or set(insertion[clock]) != {"min", "max"}:
            problems.append(f"{corner}: the view gives {clock} no clock tree path")
            continue
        low, high = insertion[clock]["min"], insertion[clock]["max"]
        log(f"{corner}: {clock} insertion {early:.2f} to {late:.2f} ps flat, {low:.2f} to {high:.2f} ps in the view")
        if abs(low - early) > args.input_tolerance or abs(high - late) > args.input_tolerance:
            problems.append(f"{corner}: {clock} insertion {low:.2f} to {high:.2f} ps in the view, "
                            f"{early:.2f} to {late:.2f} ps flat")
    missing = [clock for clock in CLOCKS if not any(line.startswith(f"boundary: clock {clock} ")
                                                    for line in sessions["flat"])]
    if missing:
        problems.append(f"{corner}: no flat insertion for {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--lef", help="an abstract in place of the hand-off's")
    parser.add_argument("--floorplan", default="build/flow/floorplan.tcl")
    parser.add_argument("--pins", default="flow/pins.tcl")
    parser.add_argument("--work", default="build/checks/handoff_views")
    parser.add_argument("--corners", nargs="*", default=["slow", "fast"])
    parser.add_argument("--input-tolerance", type=float, default=0.5, help="ps, input arcs and clock insertion")
    parser.add_argument("--output-tolerance", type=float, default=3.0, help="ps, clock-to-output arcs")
    parser.add_argument("--threads", type=int, default=2, help="threads in each session; the corners run side by side")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    # Check the tools and the inputs
    for tool in ("sta", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not os.environ.get("FLOW_HOME"):
        fail("FLOW_HOME is not set, so the kit's files can't be found")
    for path in (os.path.join(args.handoff, "dpd.v"), args.floorplan, args.pins):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(args.work, exist_ok=True)

    # Instantiate the block in a top of its own
    ports = read_ports(os.path.join(args.handoff, "dpd.v"))
    if len(ports) < 40:
        fail(f"only {len(ports)} port declarations found in the hand-off netlist")
    top = os.path.abspath(os.path.join(args.work, "dpd_top.v"))
    write_top(ports, top)
    directions = {name: direction for direction, _, name in ports}
    log(f"dpd_top.v instantiates dpd with its {len(ports)} port declarations")

    problems = []
    check_lef(args, top, problems)
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(args.corners))) as pool:
        results = list(pool.map(lambda corner: run_corner(corner, args, top), args.corners))
    for corner, (sessions, found) in zip(args.corners, results):
        problems += found
        if sessions:
            compare_corner(corner, sessions, args, directions, problems)

    # Give the verdict
    if problems:
        for problem in problems:
            log(problem)
        log("FAIL")
        sys.exit(1)
    log("PASS")


if __name__ == "__main__":
    main()
