# Floorplan and scan check for dpd

import argparse
import fnmatch
import re
import sys

import odb

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 2.0
DIE_AREA_LIMIT = 22864.0
ASPECT_TOLERANCE = 0.01
TOP_LAYER = "M7"
NORTH_CLEARANCE = 1.0
CHANNEL_RANGE = (8.0, 12.0)
CLOCK_PORTS = ("clk_core", "clk_cfg", "clk_tx", "clk_obs")
CHAIN_CLOCKS = ["clk_core"] * 5 + ["clk_cfg", "clk_tx", "clk_obs"]


# Converter edge, west to east, as the interface specifies
def lane(name, clock):
    return [f"{name}_data[{bit}]" for bit in range(4)] + [clock] + [f"{name}_data[{bit}]" for bit in range(4, 8)]


def byte(first):
    return [f"cfr_data[{bit}]" for bit in range(first, first + 8)]


SOUTH_ORDER = (lane("dac0", "dac0_clk") + byte(0) + lane("dac1", "dac1_clk") + byte(8) + lane("obs", "clk_obs")
               + ["clk_tx", "cfr_valid", "cfr_ready", "cfr_antenna[0]", "cfr_antenna[1]"] + byte(16)
               + lane("dac2", "dac2_clk") + byte(24) + lane("dac3", "dac3_clk"))
NORTH_PINS = ["clk_core"]
FENCES = ["fence_dac0", "fence_dac1", "fence_dac2", "fence_dac3", "fence_obs"]

failures = []


def report(message):
    print(f"check_floorplan: {message}", flush=True)


def fail(message):
    failures.append(message)
    report(f"FAIL {message}")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    try:
        db = odb.read_db(db, path)
    except Exception as error:
        sys.exit(f"check_floorplan: FAIL cannot read {path}: {error}")
    if db is None or db.getChip() is None:
        sys.exit(f"check_floorplan: FAIL cannot read {path}")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def check_outline(block):
    die = block.getDieArea()
    core = block.getCoreArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    report(f"die {width:.3f} x {height:.3f} um")
    if width * height > DIE_AREA_LIMIT:
        fail(f"die area {width * height:.1f} um2, over the outline of RTL freeze ({DIE_AREA_LIMIT:.0f} um2)")
    if abs(width / height - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        fail(f"outline aspect {width / height:.3f}, expected {ASPECT} with the long edge south")

    # Count cells and macros over the core, taps and end caps aside
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    taps = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER"):
            taps += area
        else:
            used += area
    utilization = 100.0 * used / core_area
    report(f"starting utilization {utilization:.2f}% ({100.0 * (used + taps) / core_area:.2f}% with taps)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {utilization:.2f}%, expected {UTILIZATION}% within {UTILIZATION_TOLERANCE}")


def macro_slots(block):
    slots = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        table = re.search(r"u_table\.pair\\?\[(\d)\\?\]\.u_pair\.u_tap(\d)\.", name)
        if table:
            slots[f"table{table.group(1)}_tap{table.group(2)}"] = inst
        elif "u_ref_memory." in name:
            slots["capture_ref"] = inst
        elif "u_obs_memory." in name:
            slots["capture_obs"] = inst
        else:
            fail(f"macro {name} has no place in the SRAM row")
    return slots


def check_macros(block, settings):
    core = block.getCoreArea()
    slots = macro_slots(block)
    pairs = [("capture_ref", "capture_obs")] + [(f"table{antenna}_tap0", f"table{antenna}_tap1")
                                                 for antenna in range(4)]
    expected = [name for pair in pairs for name in pair]
    missing = [name for name in expected if name not in slots]
    if missing:
        fail(f"SRAMs not found: {missing}")
        return
    report(f"{len(slots)} SRAMs found")

    # Check the row along the north edge, in order from west to east
    for name in expected:
        box = slots[name].getBBox()
        if microns(block, core.yMax() - box.yMax()) > NORTH_CLEARANCE:
            fail(f"{name} top edge is {microns(block, core.yMax() - box.yMax()):.2f} um below the core")
    west_edges = [slots[name].getBBox().xMin() for name in expected]
    if west_edges != sorted(west_edges):
        fail("SRAM row is not capture pair then antennas 0 to 3 from west to east")

    # Check that each pair faces its shared channel
    for west, east in pairs:
        west_inst, east_inst = slots[west], slots[east]
        if west_inst.getOrient() != "MY" or east_inst.getOrient() != "R0":
            fail(f"pair {west}/{east} is {west_inst.getOrient()}/{east_inst.getOrient()}, expected MY/R0")
        channel = microns(block, east_inst.getBBox().xMin() - west_inst.getBBox().xMax())
        if not CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1]:
            fail(f"channel between {west} and {east} is {channel:.2f} um")
    report("SRAM row, order, orientation and channels checked")

    # Check the keep-out around each SRAM
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    if halo_x <= 0 or halo_y <= 0:
        fail("no row keep-out around the SRAMs in the flow settings")
    dbu = block.getDbUnitsPerMicron()
    for name, inst in slots.items():
        box = inst.getBBox()
        x1, y1 = box.xMin() - int(halo_x * dbu) + 1, box.yMin() - int(halo_y * dbu) + 1
        x2, y2 = box.xMax() + int(halo_x * dbu) - 1, box.yMax() + int(halo_y * dbu) - 1
        for row in block.getRows():
            row_box = row.getBBox()
            if row_box.xMin() < x2 and x1 < row_box.xMax() and row_box.yMin() < y2 and y1 < row_box.yMax():
                fail(f"row {row.getName()} enters the keep-out of {name}")
                break
    report("keep-outs checked")
    return slots


def pin_side(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_pins(block, slots):
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if bterm.getFirstPinPlacementStatus() == "NONE":
            fail(f"pin {bterm.getName()} is not placed")
            continue
        sides[bterm.getName()] = pin_side(block, bterm)
    south = sorted((name for name, side in sides.items() if side == "south"),
                   key=lambda name: block.findBTerm(name).getBBox().xMin())
    if south != SOUTH_ORDER:
        wrong = next((index for index, (have, want) in enumerate(zip(south, SOUTH_ORDER)) if have != want),
                     min(len(south), len(SOUTH_ORDER)))
        fail(f"south pins differ from the converter order at position {wrong}")
    north = sorted(name for name, side in sides.items() if side == "north")
    if north != NORTH_PINS:
        fail(f"north pins are {north}, expected {NORTH_PINS}")
    others = [name for name, side in sides.items() if side not in ("south", "north", "west")]
    if others:
        fail(f"pins off the south, north and west edges: {others[:10]}")
    report(f"{len(south)} south, {len(north)} north and "
           f"{sum(side == 'west' for side in sides.values())} west pins checked")

    # Check that clk_core enters between the second and third table pair
    if slots and "clk_core" in sides:
        clock_x = block.findBTerm("clk_core").getBBox().xMin()
        if not slots["table1_tap1"].getBBox().xMax() < clock_x < slots["table2_tap0"].getBBox().xMin():
            fail("clk_core is not in the gap between the table pairs of antennas 1 and 2")


def check_layers(block, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    if top != TOP_LAYER:
        fail(f"MAX_ROUTING_LAYER is {top}, expected {TOP_LAYER}")
    tech = block.getDb().getTech()
    limit = tech.findLayer(TOP_LAYER).getRoutingLevel()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > limit:
                    fail(f"pin {bterm.getName()} is on {box.getTechLayer().getName()}")
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > limit:
                fail(f"net {net.getName()} is routed on {layer.getName()}")
                break
    report(f"signal pins and {wired} routed nets end at {TOP_LAYER}")


def check_fences(block):
    regions = {region.getName(): region for region in block.getRegions()}
    for name in FENCES:
        region = regions.get(name)
        if region is None:
            fail(f"fence {name} is missing")
            continue
        members = list(region.getRegionInsts()) + [inst for group in region.getGroups() for inst in group.getInsts()]
        flops = [inst for inst in members if inst.getMaster().isSequential()]
        if not flops:
            fail(f"fence {name} holds no flops")
        boxes = list(region.getBoundaries())
        outside = 0
        for inst in members:
            box = inst.getBBox()
            centre_x = (box.xMin() + box.xMax()) // 2
            centre_y = (box.yMin() + box.yMax()) // 2
            if not any(b.xMin() <= centre_x <= b.xMax() and b.yMin() <= centre_y <= b.yMax() for b in boxes):
                outside += 1
        if outside:
            fail(f"fence {name}: {outside} of {len(members)} cells lie outside it")
    report(f"{len(FENCES)} fences checked")


def driver_of(net, drivers):
    # A clock net before the tree reaches thousands of pins, so its driver is looked up once per net
    name = net.getName()
    if name not in drivers:
        drivers[name] = next((iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()), None)
    return drivers[name]


def clock_of(inst, drivers, depth=0):
    # Follow the clock pin up through buffers, gates and the root mux to a clock port
    if depth > 30:
        return None
    for pin in ("CLK", "A", "A1"):
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        for bterm in net.getBTerms():
            if bterm.getName() in CLOCK_PORTS:
                return bterm.getName()
        driver = driver_of(net, drivers)
        if driver is None:
            return None
        return clock_of(driver, drivers, depth + 1)
    return None


def scan_loads(net, seen=None):
    # Return the SI pins that a net reaches, through buffers and inverters
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == "SI":
            loads.append(inst)
        elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) and name == "A":
            output = inst.findITerm("Y")
            if output.getNet() is not None:
                loads.extend(scan_loads(output.getNet()))
    return loads


def reaches_port(net, port):
    for bterm in net.getBTerms():
        if bterm.getName() == port:
            return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isOutputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            output = inst.findITerm("Y").getNet()
            if output is not None and reaches_port(output, port):
                return True
    return False


def check_leaf_order(chain, members):
    # Each clock leaf must hold one run of flops in each edge group of a chain
    links = 0
    for edge in ("L", "H"):
        group = [inst for inst in members if inst.getMaster().getName().startswith("SDF" + edge)]
        leaves = [inst.findITerm("CLK").getNet() for inst in group]
        names = [net.getName() if net is not None else "" for net in leaves]
        runs = [name for index, name in enumerate(names) if index == 0 or name != names[index - 1]]
        links += len(runs) - 1 if runs else 0
        repeated = sorted({name for name in runs if runs.count(name) > 1})
        if repeated:
            fail(f"chain {chain} leaves clock leaf {repeated[0]} and comes back to it "
                 f"({len(repeated)} leaves split)")
    return links


def check_scan(block, settings, leaf_order):
    first_stage = settings.get("SYNC_FIRST_STAGE")
    if not first_stage:
        fail("SYNC_FIRST_STAGE is not set in the flow settings")
        return
    scan_flops = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            scan_flops[inst.getName()] = inst
        elif master.startswith("DFF") and not fnmatch.fnmatchcase(inst.getName(), first_stage):
            fail(f"flop {inst.getName()} ({master}) is neither a scan flop nor a synchronizer first stage")
    report(f"{len(scan_flops)} scan flops")
    if not scan_flops:
        fail("no scan flops")
        return

    # Follow each chain from scan_in to scan_out
    on_chain = set()
    lengths = {}
    drivers = {}
    for chain, clock in enumerate(CHAIN_CLOCKS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        if bterm is None or bterm.getNet() is None:
            fail(f"scan_in[{chain}] is not connected")
            continue
        net = bterm.getNet()
        members = []
        while True:
            loads = scan_loads(net)
            if not loads:
                break
            if len(loads) > 1:
                fail(f"chain {chain} forks after {len(members)} flops")
                break
            inst = loads[0]
            if inst.getName() in on_chain:
                fail(f"chain {chain} loops at {inst.getName()}")
                break
            on_chain.add(inst.getName())
            members.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        if net is None or not reaches_port(net, f"scan_out[{chain}]"):
            fail(f"chain {chain} does not end at scan_out[{chain}] after {len(members)} flops")
        lengths[chain] = len(members)

        # Check the domain and the edge order of the chain
        clocks = {clock_of(inst, drivers) for inst in members}
        if clocks != {clock}:
            fail(f"chain {chain} holds flops of {sorted(str(found) for found in clocks)}, expected {clock}")
        edges = "".join("L" if inst.getMaster().getName().startswith("SDFL") else "H" for inst in members)
        if "HL" in edges:
            fail(f"chain {chain} has a falling-edge flop after a rising-edge flop")
        report(f"chain {chain} on {clock}: {len(members)} flops, {edges.count('L')} falling edge")
        if leaf_order:
            report(f"chain {chain}: {check_leaf_order(chain, members)} links between clock leaves")
    unchained = set(scan_flops) - on_chain
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, for example {sorted(unchained)[0]}")
    core_lengths = [lengths[chain] for chain in range(5) if chain in lengths]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        fail(f"clk_core chains are not balanced: {core_lengths}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--leaf-order", action="store_true",
                        help="hold each chain to the clock leaf order that the tree stage stitches")
    args = parser.parse_args()

    settings = read_config(args.config)
    report(f"settings from {args.config}")

    report(f"floorplan {args.floorplan}")
    floorplan = load(args.floorplan)
    check_outline(floorplan)
    slots = check_macros(floorplan, settings)
    check_pins(floorplan, slots)

    report(f"placement {args.placed}")
    placed = load(args.placed)
    check_layers(placed, settings)
    check_fences(placed)
    check_scan(placed, settings, args.leaf_order)

    if failures:
        report(f"{len(failures)} failures")
        sys.exit(1)
    report("passed")


main()
