#!/usr/bin/env python3
# Outline and starting utilization

import argparse
import os
import sys


def log(message):
    print(f"check-utilization: {message}", flush=True)


def fail(message):
    log(message)
    log("FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", help="the floorplan database, 2_floorplan.odb")
    parser.add_argument("--utilization", type=float, default=53.0, help="target in percent")
    parser.add_argument("--tolerance", type=float, default=1.5, help="allowed distance from the target in points")
    parser.add_argument("--aspect", type=float, default=2.0, help="die width over die height")
    parser.add_argument("--aspect-tolerance", type=float, default=2.0, help="allowed aspect error in percent")
    args = parser.parse_args()

    # Read the floorplan
    try:
        import odb
    except ImportError:
        fail("the odb module is missing, run this under openroad -python")
    if not os.path.isfile(args.database):
        fail(f"{args.database} not found")
    log(f"reading {args.database}")
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{args.database} holds no design")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # Measure the outline
    die = block.getDieArea()
    core = block.getCoreArea()
    die_width = die.dx() / dbu
    die_height = die.dy() / dbu
    core_width = core.dx() / dbu
    core_height = core.dy() / dbu
    core_area = core_width * core_height
    if die_width <= 0 or die_height <= 0 or core_area <= 0:
        fail("the database has no die or core area")
    if not block.getRows():
        fail("the database has no rows, so it is not a floorplan")
    log(f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.1f} um2")
    log(f"core {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2")

    # Sum the instance areas
    # Every instance counts, taps and tie cells included, as in the flow's own
    # design area report. Placement status does not matter at this stage.
    cell_area = 0.0
    tap_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        area = master.getWidth() * master.getHeight() / (dbu * dbu)
        if master.isBlock():
            macro_area += area
            macros += 1
        elif master.getType() == "CORE_WELLTAP":
            tap_area += area
            cells += 1
        else:
            cell_area += area
            cells += 1
    if cells == 0 or macros == 0:
        fail(f"{cells} standard cells and {macros} macros found, the floorplan is incomplete")
    log(f"{cells} standard cells of {cell_area + tap_area:.1f} um2 ({tap_area:.1f} um2 of taps), "
        f"{macros} macros of {macro_area:.1f} um2")

    # Judge the utilization and the outline
    utilization = 100.0 * (cell_area + tap_area + macro_area) / core_area
    without_taps = 100.0 * (cell_area + macro_area) / core_area
    aspect = die_width / die_height
    aspect_error = 100.0 * (aspect - args.aspect) / args.aspect
    log(f"utilization {utilization:.2f}% ({without_taps:.2f}% without taps), "
        f"target {args.utilization:.1f}% +-{args.tolerance:.1f} points")
    log(f"aspect {aspect:.4f}:1 (long edge {'south' if die_width > die_height else 'west'}), "
        f"target {args.aspect:.1f}:1 within {args.aspect_tolerance:.0f}%, error {aspect_error:+.2f}%")
    failures = []
    if abs(utilization - args.utilization) > args.tolerance:
        failures.append(f"utilization is {utilization - args.utilization:+.2f} points from the target")
    if abs(aspect_error) > args.aspect_tolerance:
        failures.append(f"aspect is {aspect_error:+.2f}% from {args.aspect:.1f}:1")
    if die_width <= die_height:
        failures.append("the long edge is not the south edge")
    if failures:
        for failure in failures:
            log(failure)
        log("FAIL")
        sys.exit(1)
    log("PASS")


if __name__ == "__main__":
    main()
