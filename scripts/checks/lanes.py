#!/usr/bin/env python3
# Data-to-clock offsets of the DAC lanes

import argparse
import hashlib
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from session import find_spef, log_to, run_corner  # noqa: E402

NAME = "check-lanes"
TAGS = {"slow": "SS", "fast": "FF"}
log = log_to(NAME)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def fail(message):
    log(message)
    log("FAIL")
    sys.exit(1)


def value(text):
    if text == "---":
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed arrival {text}")


def read_arrivals(lines):
    arrivals = {}
    for line in lines:
        words = line.split()
        if words[0] != "arrival":
            continue
        lane, port, clock, edge = int(words[1]), words[2], words[3], words[4]
        rise = (value(words[5]), value(words[6]))
        fall = (value(words[7]), value(words[8]))
        entry = arrivals.setdefault((port, clock, edge), {"rise": (None, None), "fall": (None, None)})
        for transition, (early, late) in (("rise", rise), ("fall", fall)):
            if early is None:
                continue
            old_early, old_late = entry[transition]
            entry[transition] = (early if old_early is None else min(early, old_early),
                                 late if old_late is None else max(late, old_late))
        arrivals.setdefault("lanes", set()).add(lane)
    return arrivals


def lane_offsets(arrivals, lane, edge, problems):
    # Take the lane clock's own transition at its pin
    clock_entry = arrivals.get((f"dac{lane}_clk", f"clk_lane{lane}", edge))
    clock_early, clock_late = clock_entry[edge] if clock_entry else (None, None)
    if clock_early is None:
        problems.append(f"no {edge} arrival of clk_lane{lane} at dac{lane}_clk")
        return None

    # Compare each data transition in the same analysis
    offsets = []
    for bit in range(8):
        port = f"dac{lane}_data[{bit}]"
        entry = arrivals.get((port, "clk_tx", edge))
        found = False
        for transition in ("rise", "fall"):
            early, late = entry[transition] if entry else (None, None)
            if early is None:
                continue
            found = True
            offsets.append((late - clock_late, port, transition, "late"))
            offsets.append((early - clock_early, port, transition, "early"))
        if not found:
            problems.append(f"no arrival from the {edge} clk_tx edge at {port}")
    return offsets if offsets else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the routed database, or a placed one for an estimate")
    parser.add_argument("--sdc", default="constraints/dpd_func.sdc")
    parser.add_argument("--spef-dir", default="build/signoff/dpd/parasitics",
                        help="folder with the sign-off SPEF files SS.spef and FF.spef")
    parser.add_argument("--work", default="build/checks/lanes")
    parser.add_argument("--table", default="build/checks/lane_offsets.rst")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--limit", type=float, default=120.0, help="largest offset either way in ps")
    parser.add_argument("--handoff", help="the hand-off folder, which gets a copy of a routed block's table")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        fail(f"{args.database} not found")
    os.makedirs(args.work, exist_ok=True)
    problems = []
    rows = []
    parasitics = {}

    for corner in args.corners:
        # Run one corner in its own session
        spef = find_spef(args.spef_dir, corner, args.database, log)
        lines = run_corner(NAME, "lanes.tcl", corner, args.database, args.sdc, spef, args.work, log)
        if lines is None or "lanes: done" not in lines:
            fail(f"the {corner} corner did not finish, see {args.work}/{corner}.log")
        parasitics[corner] = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("parasitics:")),
                                  "unknown")
        arrivals = read_arrivals(lines)
        if arrivals.get("lanes") != {0, 1, 2, 3}:
            fail(f"{corner}: arrivals found for lanes {sorted(arrivals.get('lanes', []))}, expected 0 to 3")
        for port, clock, edge in [key for key in arrivals if key != "lanes"]:
            if port.startswith("dac") and "_data" in port and clock != "clk_tx":
                log(f"note: {corner}: {port} also has an arrival from {clock} ({edge} edge)")

        # Find the worst offset of each lane and edge
        for lane in range(4):
            for edge in ("rise", "fall"):
                offsets = lane_offsets(arrivals, lane, edge, problems)
                if offsets is None:
                    continue
                worst = max(offsets, key=lambda entry: abs(entry[0]))
                earliest = min(entry[0] for entry in offsets)
                latest = max(entry[0] for entry in offsets)
                within = abs(worst[0]) <= args.limit
                rows.append((lane, corner, "rising" if edge == "rise" else "falling", earliest, latest,
                             args.limit - abs(worst[0]), f"{worst[1]} {worst[2]} {worst[3]}", within))
                if not within:
                    problems.append(f"lane {lane} {corner} {edge}: {worst[1]} is {worst[0]:+.1f} ps from the clock, "
                                    f"limit +-{args.limit:.0f} ps")

    # Write the table, by lane, corner and edge
    # The margin is what is left of the limit at the offset farthest from zero.
    estimate = any("ESTIMATE" in text for text in parasitics.values())
    order = {corner: index for index, corner in enumerate(args.corners)}
    rows.sort(key=lambda row: (row[0], order[row[1]], row[2] != "rising"))
    header = ("Lane", "Corner", "Edge", "Earliest (ps)", "Latest (ps)", "Margin (ps)", "Worst bit", "Within")
    cells = [header] + [(str(row[0]), TAGS.get(row[1], row[1]), row[2], f"{row[3]:+.1f}", f"{row[4]:+.1f}",
                         f"{row[5]:.1f}", row[6], "yes" if row[7] else "NO") for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    table = [rule, "| " + " | ".join(text.ljust(width) for text, width in zip(header, widths)) + " |",
             rule.replace("-", "=")]
    for line in cells[1:]:
        table.append("| " + " | ".join(text.ljust(width) for text, width in zip(line, widths)) + " |")
        table.append(rule)
    title = "DAC lane offsets at the pins" + (" (estimate)" if estimate else "")
    text = [title, "=" * len(title), "",
            f"Generated by scripts/checks/lanes.py from ``{args.database}`` (sha256 {digest(args.database)}).", ""]
    for corner, source in parasitics.items():
        text.append(f"* {TAGS.get(corner, corner)} corner: parasitics {source}")
    text += ["",
             "Each offset is a data bit's arrival at its pin minus the lane clock's arrival at its pin for the same "
             "clk_tx edge, late against late and early against early, over both transitions of the bit. "
             "Earliest and latest are the extremes over the lane's eight bits. "
             f"The limit is +-{args.limit:.0f} ps, and the margin is the limit less the offset farthest from zero.",
             ""]
    text += table
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write("\n".join(text) + "\n")
    for line in text:
        log(line)
    log(f"table written to {args.table}")

    # Put the routed block's table into the hand-off
    if args.handoff:
        if estimate:
            log(f"note: the table is an estimate, so it is not copied to {args.handoff}")
        elif not os.path.isdir(args.handoff):
            log(f"note: no hand-off folder {args.handoff}, so the table is not copied")
        else:
            shutil.copyfile(args.table, os.path.join(args.handoff, "lane_offsets.rst"))
            log(f"table copied to {os.path.join(args.handoff, 'lane_offsets.rst')}")

    # Give the verdict
    if estimate:
        log("note: these offsets are estimates, because the database is not routed")
    if problems:
        for problem in problems:
            log(problem)
        log("FAIL")
        sys.exit(1)
    log("PASS")


if __name__ == "__main__":
    main()
