#!/usr/bin/env python3
# Hand-off checks on bad inputs

import argparse
import os
import re
import shutil
import subprocess
import sys

NAME = "handoff-bad-inputs"
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def log(message):
    print(f"{NAME}: {message}", flush=True)


def scratch_handoff(source, folder, changed):
    # Link every view of the hand-off and copy only the one that the case changes
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in os.listdir(source):
        if name != changed:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(folder, name))
    return os.path.join(folder, changed)


def edit(source, target, pattern, replacement, count=1):
    with open(source) as handle:
        text = handle.read()
    changed, made = re.subn(pattern, replacement, text, count=count, flags=re.MULTILINE)
    if made != count:
        raise SystemExit(f"{NAME}: {pattern!r} found {made} times in {source}, expected {count}")
    with open(target, "w") as handle:
        handle.write(changed)


def remove_arc(source, target, pin, related, kind):
    # Drop one timing group from a pin of the view
    with open(source) as handle:
        text = handle.read()
    start = text.index(f'pin("{pin}")')
    group = re.compile(r'timing\(\) \{\s*related_pin : "' + re.escape(related) + r'";\s*timing_type : ' + kind + ";")
    match = group.search(text, start)
    if not match:
        raise SystemExit(f"{NAME}: no {kind} arc from {related} on {pin} in {source}")
    depth = 0
    for index in range(text.index("{", match.start()), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            break
    with open(target, "w") as handle:
        handle.write(text[:match.start()] + text[index + 1:])


def expect_failure(case, command, says):
    log(f"{case}: {' '.join(command)}")
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.splitlines()
    found = [line for line in lines if says in line]
    if result.returncode == 0 or not found or lines[-1].split()[-1] != "FAIL":
        log(f"{case}: NOT seen to fail (exit {result.returncode}, {says!r} {'found' if found else 'missing'})")
        return False
    log(f"{case}: seen to fail: {found[0]}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--work", default="build/tests/handoff")
    args = parser.parse_args()
    handoff = os.path.join(ROOT, args.handoff)
    work = os.path.join(ROOT, args.work)
    python = sys.executable
    results = []

    # Constraints without a clock, with a misspelt port, a wider uncertainty, and a port delay 10 ps short
    # The last leaves the block's worst slacks as they were, so only the comparison at the ports sees it.
    sdc_cases = [
        ("sdc-clock-removed", r"^create_clock -name clk_obs .*\n", "", "clock 'clk_obs' not found"),
        ("sdc-unmatched-port", r"\[get_ports test_mode\]", "[get_ports test_mod]", "reading the SDC: Warning"),
        ("sdc-figure-off", r"set_clock_uncertainty -setup 26.79 ", "set_clock_uncertainty -setup 36.79 ",
         "differs from sign-off's"),
        ("sdc-port-delay-off", r"(set_input_delay -clock clk_core -min )247\.287( \[get_ports \{cfr_valid)",
         r"\g<1>237.287\2", "cfr_valid hold slack"),
    ]
    for case, pattern, replacement, says in sdc_cases:
        folder = os.path.join(work, case)
        target = scratch_handoff(handoff, folder, "dpd_func_slow.sdc")
        edit(os.path.join(handoff, "dpd_func_slow.sdc"), target, pattern, replacement)
        results.append(expect_failure(case, [python, "checks/handoff_sdc.py", "--handoff", folder, "--modes", "func",
                                             "--corners", "slow", "--work", os.path.join(folder, "check")], says))

    # Abstracts with a pin moved, a blockage short of the east edge, and a supply pin on M7
    lef_cases = [
        ("lef-pin-moved", r"(PIN cfr_valid\n(?:.*\n){4}\s*RECT\s+)116\.208 0 116\.232", r"\g<1>117.988 0 118.012",
         "cfr_valid is at 118.000 um"),
        ("lef-blockage-short", r"(LAYER M3 ;\n\s*RECT\s+0 0 )213\.84", r"\g<1>212.76",
         "no obstruction covers the whole outline on M3"),
        ("lef-supply-on-m7", r"(PIN VDD\n(?:.*\n){3}\s*LAYER )M8", r"\g<1>M7", "VDD has shapes on M7"),
    ]
    for case, pattern, replacement, says in lef_cases:
        folder = os.path.join(work, case)
        target = scratch_handoff(handoff, folder, "dpd.lef")
        edit(os.path.join(handoff, "dpd.lef"), target, pattern, replacement)
        results.append(expect_failure(case, [python, "checks/handoff_views.py", "--handoff", folder, "--corners",
                                             "--work", os.path.join(folder, "check")], says))

    # A timing view without the setup arc of one CFR input
    case = "lib-arc-removed"
    folder = os.path.join(work, case)
    target = scratch_handoff(handoff, folder, "dpd_slow.lib")
    remove_arc(os.path.join(handoff, "dpd_slow.lib"), target, "cfr_data[0]", "clk_core", "setup_rising")
    results.append(expect_failure(case, [python, "checks/handoff_views.py", "--handoff", folder, "--corners", "slow",
                                         "--work", os.path.join(folder, "check")], "an arc is missing"))

    # A lane table with a row missing
    # check-lanes puts the table into the hand-off after sign-off.
    case = "lane-table-row-missing"
    if not os.path.isfile(os.path.join(handoff, "lane_offsets.rst")):
        raise SystemExit(f"{NAME}: no lane_offsets.rst in {handoff}: run make check-lanes first")
    folder = os.path.join(work, case)
    target = scratch_handoff(handoff, folder, "lane_offsets.rst")
    edit(os.path.join(handoff, "lane_offsets.rst"), target, r"^\| 3 +\| FF +\| falling .*\n.*\n", "")
    results.append(expect_failure(case, [python, "scripts/handoff_lane_table.py", "--run", "r0", "--handoff", folder,
                                         "--out", os.path.join(folder, "lane_offsets_doc.rst")],
                                  "expected each lane at SS and FF on both edges"))

    # Give the verdict
    failed = results.count(False)
    log(f"{len(results) - failed} of {len(results)} bad inputs seen to fail")
    log("PASS" if not failed else "FAIL")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
