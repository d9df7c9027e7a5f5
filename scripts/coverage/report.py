#!/usr/bin/env python3
# Line and branch coverage of the RTL

import argparse
import json
import os
import re
import sys
from collections import defaultdict

RECORD = re.compile(r"^C '(?P<keys>[^']*)' (?P<count>\d+)$")
KINDS = ("line", "branch")
PLURAL = {"line": "lines", "branch": "branches"}


def fail(message):
    print(f"coverage: FAIL: {message}")
    sys.exit(1)


def read_points(path, rtl_files):
    # Parse every record, so that a line in an unknown format stops the check
    points = {}
    other_files = set()
    with open(path, encoding="utf-8", errors="strict") as handle:
        header = handle.readline().rstrip("\n")
        if header != "# SystemC::Coverage-3":
            fail(f"{path}: unknown header '{header}'")
        for number, text in enumerate(handle, start=2):
            text = text.rstrip("\n")
            if not text:
                continue
            match = RECORD.match(text)
            if not match:
                fail(f"{path}:{number}: unparsed line '{text[:80]}'")
            keys = {}
            for field in match.group("keys").split("\x01"):
                if not field:
                    continue
                if "\x02" not in field:
                    fail(f"{path}:{number}: field without a value '{field}'")
                name, value = field.split("\x02", 1)
                keys[name] = value
            for name in ("f", "l", "n", "t", "page", "o"):
                if name not in keys:
                    fail(f"{path}:{number}: record without the key '{name}'")
            source = os.path.normpath(keys["f"])
            if source not in rtl_files:
                other_files.add(source)
                continue
            page_kind, _, page_module = keys["page"].partition("/")
            if page_kind not in ("v_line", "v_branch") or keys["t"] not in KINDS or not page_module:
                fail(f"{path}:{number}: coverage type '{keys['t']}' on page '{keys['page']}' is neither line nor branch")

            # Merge the instances and parameter sets of a module, which has its own file
            module = os.path.splitext(os.path.basename(source))[0]
            key = (source, int(keys["l"]), int(keys["n"]), keys["t"], keys["o"])
            previous = points.get(key)
            count = int(match.group("count"))
            points[key] = (module, (previous[1] if previous else 0) + count)
    return points, other_files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data", help="merged coverage data of every run")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threshold", type=float, default=90.0, help="percent of lines and of branches")
    parser.add_argument("--uncovered", default="build/coverage/uncovered.txt")
    parser.add_argument("--summary", default="build/coverage/summary.txt")
    args = parser.parse_args()

    # Take the RTL files from the design description
    try:
        with open(args.design, encoding="utf-8") as handle:
            design = json.load(handle)
        rtl_files = {os.path.normpath(name) for name in design["files"]}
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the RTL file list from {args.design}: {error}")
    if not rtl_files:
        fail(f"{args.design} names no RTL file")
    if not os.path.isfile(args.data):
        fail(f"{args.data} not found")

    points, other_files = read_points(args.data, rtl_files)
    if not points:
        fail(f"{args.data} holds no coverage point of the RTL")
    print(f"coverage: {len(points)} points in the RTL, {len(other_files)} other files left out (sim/, tb/, kit cells)")
    counted = {source for source, *_ in points}
    empty = sorted(os.path.basename(name) for name in rtl_files - counted)
    if empty:
        print(f"coverage: {len(empty)} RTL files have no procedure or branch: {' '.join(empty)}")

    # Lines are the line points; branches are if and ?: arms plus case items
    table = defaultdict(lambda: {"line": [0, 0], "branch": [0, 0]})
    uncovered = []
    for key, (module, count) in sorted(points.items()):
        source, line, column, kind, comment = key
        classes = ["line"] if kind == "line" else ["branch"]
        if kind == "line" and comment == "case":
            classes.append("branch")
        for name in classes:
            table[module][name][0] += 1
            table[module][name][1] += count > 0
        if count == 0:
            uncovered.append(f"{source}:{line}:{column} {module} {kind} {comment}")

    def percent(pair):
        return 100.0 * pair[1] / pair[0] if pair[0] else 100.0

    total = {"line": [0, 0], "branch": [0, 0]}
    rows = []
    for module in sorted(table, key=lambda name: (percent(table[name]["line"]) + percent(table[name]["branch"]), name)):
        entry = table[module]
        for name in KINDS:
            total[name][0] += entry[name][0]
            total[name][1] += entry[name][1]
        rows.append(f"{module:24s} {entry['line'][1]:5d}/{entry['line'][0]:<5d} {percent(entry['line']):6.1f}%"
                    f"   {entry['branch'][1]:5d}/{entry['branch'][0]:<5d} {percent(entry['branch']):6.1f}%")
    lines = [f"{'module':24s} {'lines':>18s}   {'branches':>18s}"] + rows
    lines.append(f"{'total':24s} {total['line'][1]:5d}/{total['line'][0]:<5d} {percent(total['line']):6.1f}%"
                 f"   {total['branch'][1]:5d}/{total['branch'][0]:<5d} {percent(total['branch']):6.1f}%")
    for text in lines:
        print(f"coverage: {text}")

    os.makedirs(os.path.dirname(args.uncovered) or ".", exist_ok=True)
    with open(args.uncovered, "w", encoding="utf-8") as handle:
        handle.write("".join(item + "\n" for item in uncovered))
    with open(args.summary, "w", encoding="utf-8") as handle:
        handle.write("".join(text + "\n" for text in lines))
    print(f"coverage: {len(uncovered)} points not reached, listed in {args.uncovered}")

    # Judge both totals
    below = [name for name in KINDS if percent(total[name]) < args.threshold]
    if below:
        fail(", ".join(f"{PLURAL[name]} {percent(total[name]):.1f}%" for name in below) + f" below {args.threshold:g}%")
    print(f"coverage: PASS: lines {percent(total['line']):.1f}%, branches {percent(total['branch']):.1f}%, "
          f"threshold {args.threshold:g}%")


if __name__ == "__main__":
    main()
