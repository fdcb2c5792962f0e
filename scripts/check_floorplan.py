import argparse
import bisect
import re
import sys

import odb

from scan_chains import ChainTracer

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
MACRO_MASTER = "fakeram_256x128"
TAP_DISTANCE_UM = 30.0
FREEZE_DIE_UM = (276.983, 140.652)   # outline fixed at RTL freeze
FREEZE_UTILIZATION = 52.0
OUTLINE_TOLERANCE_UM = 0.03
START_TOLERANCE = 1.0   # points around the freeze utilization
PLACED_GROWTH = 4.0     # points that scan flops, taps and repair buffers may add

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"PASS {message}")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_pin_order(path):
    order = {}
    with open(path) as pin_file:
        for line in pin_file:
            line = line.split("#")[0].strip()
            if not line:
                continue
            edge, name = line.split()
            bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                names = [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names = [name]
            order.setdefault(edge, []).extend(names)
    return order


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database


parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="placed database")
parser.add_argument("--synth-db", required=True, help="database of the synthesized netlist")
parser.add_argument("--config", required=True, help="flow configuration")
parser.add_argument("--pin-order", default="flow/pin_order.cfg")
args = parser.parse_args()

settings = read_config(args.config)
database = load(args.db)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()


def um(value):
    return value / dbu


def area_um2(master):
    return um(master.getWidth()) * um(master.getHeight())


# ROUTING LAYERS
for key in ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"]:
    value = settings.get(key)
    if value not in SIGNAL_LAYERS:
        fail(f"{key} is {value}, outside M1 to M7")
    else:
        passed(f"{key} is {value}")
if settings.get("MAX_ROUTING_LAYER") != "M7":
    fail(f"MAX_ROUTING_LAYER must be M7, the config gives {settings.get('MAX_ROUTING_LAYER')}")

def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        if operation in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
        operation = decoder.next()
    return layers


routed, above = 0, []
for net in block.getNets():
    wire = net.getWire()
    if net.getSigType() in ("POWER", "GROUND") or wire is None:
        continue
    routed += 1
    if wire_layers(wire) - set(SIGNAL_LAYERS):
        above.append(net.getName())
if above:
    fail(f"{len(above)} signal nets routed above M7, e.g. {above[:3]}")
else:
    passed(f"{routed} routed signal nets, none above M7")

# OUTLINE
die_size = (um(die.dx()), um(die.dy()))
message = f"die {die_size[0]:.3f} x {die_size[1]:.3f} um ({die_size[0] * die_size[1]:.1f} um2), frozen {FREEZE_DIE_UM[0]} x {FREEZE_DIE_UM[1]} um"
if die.xMin() != 0 or die.yMin() != 0 or any(abs(size - frozen) > OUTLINE_TOLERANCE_UM for size, frozen in zip(die_size, FREEZE_DIE_UM)):
    fail(message)
else:
    passed(message)

for key, box in (("DIE_AREA", die), ("CORE_AREA", core)):
    given = [float(value) for value in settings.get(key, "").split()]
    found = [um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())]
    if len(given) != 4 or any(abs(a - b) > 0.0005 for a, b in zip(given, found)):
        fail(f"{key} in the config is {settings.get(key)}, the database has {' '.join(f'{value:.3f}' for value in found)}")
    else:
        passed(f"{key} {' '.join(f'{value:.3f}' for value in found)} as configured")

if core.dx() < core.dy() or abs(core.dy() / core.dx() - 0.5) > 0.005:
    fail(f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um is not 2:1 with the long side north")
else:
    passed(f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, long side north")

# UTILIZATION
core_area = um(core.dx()) * um(core.dy())
synth_block = load(args.synth_db).getChip().getBlock()
start_area = sum(area_um2(inst.getMaster()) for inst in synth_block.getInsts())
placed_area = sum(area_um2(inst.getMaster()) for inst in block.getInsts())
start = 100.0 * start_area / core_area
placed = 100.0 * placed_area / core_area
message = f"utilization {start:.1f}% at synthesis, {placed:.1f}% placed, {FREEZE_UTILIZATION:.0f}% at freeze"
if abs(start - FREEZE_UTILIZATION) > START_TOLERANCE or placed > FREEZE_UTILIZATION + PLACED_GROWTH:
    fail(message)
else:
    passed(message)

# MACROS
halo = round(float(settings["MACRO_ROWS_HALO_X"]) * dbu)
grid = tech.getManufacturingGrid()
m4 = tech.findLayer("M4")
m4_tracks = block.findTrackGrid(m4)
track_origin, _, track_pitch = m4_tracks.getGridPatternY(0)

tiles = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != MACRO_MASTER:
        continue
    match = re.search(r"bank\[?(\d+)\]?.*sram\[?(\d+)\]?", inst.getName())
    if not match:
        fail(f"macro {inst.getName()} has no bank and SRAM index")
        continue
    tiles.setdefault(int(match.group(1)), {})[int(match.group(2))] = inst

if sorted(tiles) != [0, 1, 2, 3] or any(sorted(tiles[bank]) != [0, 1] for bank in tiles):
    fail(f"expected two macros in each of banks 0 to 3, found {sorted((b, sorted(s)) for b, s in tiles.items())}")
else:
    tile_x = []
    for bank in range(4):
        west, east = tiles[bank][0], tiles[bank][1]
        west_box, east_box = west.getBBox(), east.getBBox()
        problems = []
        if west.getOrient() != "MY" or east.getOrient() != "R0":
            problems.append(f"orientations {west.getOrient()} and {east.getOrient()}, expected MY and R0")
        if west_box.xMax() >= east_box.xMin():
            problems.append("SRAM 0 is not west of SRAM 1")
        for inst in (west, east):
            box = inst.getBBox()
            x, y = inst.getOrigin()
            if box.yMin() != core.yMin():
                problems.append(f"{inst.getName()} is {um(box.yMin() - core.yMin()):.3f} um off the south core edge")
            if x % grid or y % grid:
                problems.append(f"{inst.getName()} is off the manufacturing grid")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
                problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}")
            for mterm in inst.getMaster().getMTerms():
                if mterm.getSigType() != "SIGNAL":
                    continue
                pin_box = mterm.getBBox()
                center = box.yMin() + (pin_box.yMin() + pin_box.yMax()) // 2
                if (center - track_origin) % track_pitch:
                    problems.append(f"{inst.getName()} pins are off the M4 tracks")
                    break
            halo_box = inst.getHalo()
            if halo_box is None or min(halo_box.xMin(), halo_box.yMin(), halo_box.xMax(), halo_box.yMax()) < halo:
                problems.append(f"{inst.getName()} has no halo of {um(halo)} um")
        channel = um(east_box.xMin() - west_box.xMax())
        if not 25.0 <= channel <= 40.0:
            problems.append(f"channel {channel:.2f} um")
        tile_x.append(west_box.xMin())
        if problems:
            fail(f"bank {bank}: " + ", ".join(problems))
        else:
            passed(f"bank {bank}: flush south, MY and R0, pins on track, channel {channel:.2f} um")
    if tile_x != sorted(tile_x):
        fail("banks are not ordered 0 to 3 from west to east")

    # KEEP-OUTS
    soft_blockages = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for bank in range(3):
        gap_x0 = tiles[bank][1].getBBox().xMax()
        gap_x1 = tiles[bank + 1][0].getBBox().xMin()
        covered = any(box.xMin() <= gap_x0 and box.xMax() >= gap_x1 and box.yMin() <= core.yMin()
                      and box.yMax() >= tiles[bank][1].getBBox().yMax() for box in soft_blockages)
        if covered:
            passed(f"soft blockage over the gap between banks {bank} and {bank + 1}")
        else:
            fail(f"no soft blockage over the gap between banks {bank} and {bank + 1}")

    rows_in_halo = 0
    for row in block.getRows():
        row_box = row.getBBox()
        for bank in tiles.values():
            for inst in bank.values():
                box = inst.getBBox()
                if (row_box.xMin() < box.xMax() + halo and row_box.xMax() > box.xMin() - halo
                        and row_box.yMin() < box.yMax() + halo and row_box.yMax() > box.yMin() - halo):
                    rows_in_halo += 1
    if rows_in_halo:
        fail(f"{rows_in_halo} rows reach into macro halos")
    else:
        passed("no rows inside the macro halos")

# TAPS
# A cell's two wells are shared with the rows above and below, so a tap in
# its own row or in that neighbour must lie within reach along each well.
row_height = next(iter(block.getRows())).getSite().getHeight()
taps = {}
cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    row = (box.yMin() + box.yMax()) // 2 - core.yMin()
    row //= row_height
    center = (box.xMin() + box.xMax()) // 2
    if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
        taps.setdefault(row, []).append(center)
    else:
        cells.append((row, center, inst.getName()))
for row in taps:
    taps[row].sort()


def nearest(row, x):
    xs = taps.get(row, [])
    index = bisect.bisect_left(xs, x)
    return min([abs(xs[i] - x) for i in (index - 1, index) if 0 <= i < len(xs)], default=float("inf"))


reach = TAP_DISTANCE_UM * dbu
far = [name for row, x, name in cells
       if min(nearest(row, x), nearest(row - 1, x)) > reach or min(nearest(row, x), nearest(row + 1, x)) > reach]
if far:
    fail(f"{len(far)} cells farther than {TAP_DISTANCE_UM:.0f} um from a tap, e.g. {far[:3]}")
else:
    passed(f"every one of {len(cells)} cells within {TAP_DISTANCE_UM:.0f} um of a tap along both wells")

# PINS
order = read_pin_order(args.pin_order)
listed = {name for names in order.values() for name in names}
ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
missing = sorted(set(ports) - listed)
unknown = sorted(listed - set(ports))
if missing or unknown:
    fail(f"pin-order file and ports differ: not listed {missing[:5]}, not ports {unknown[:5]}")
else:
    passed(f"pin-order file lists all {len(ports)} signal ports")


def pin_box(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


edges = {"north": ("y", die.yMax(), 1), "west": ("x", die.xMin(), -1)}
for edge, names in order.items():
    axis, boundary, direction = edges[edge]
    problems = []
    positions = []
    for name in names:
        bterm = ports.get(name)
        box = pin_box(bterm) if bterm else None
        if box is None:
            problems.append(f"{name} is not placed")
            continue
        layer = box.getTechLayer().getName()
        if layer not in SIGNAL_LAYERS:
            problems.append(f"{name} is on {layer}")
        on_edge = box.yMax() == boundary if axis == "y" else box.xMin() == boundary
        if not on_edge:
            problems.append(f"{name} is not on the {edge} edge")
        positions.append((box.xMin() + box.xMax()) // 2 if axis == "y" else (box.yMin() + box.yMax()) // 2)
    steps = [direction * (after - before) for before, after in zip(positions, positions[1:])]
    if any(step <= 0 for step in steps):
        problems.append("pins are out of the pin-order file's order")
    if problems:
        fail(f"{edge} edge: " + ", ".join(problems[:5]))
    else:
        passed(f"{edge} edge: {len(names)} pins in order")

clock_box = pin_box(ports["clk_ic"]) if "clk_ic" in ports else None
if clock_box is not None:
    offset = um((clock_box.xMin() + clock_box.xMax()) // 2 - (die.xMin() + die.xMax()) // 2)
    if abs(offset) > 0.5:
        fail(f"clk_ic is {offset:.2f} um from the middle of the north edge")
    else:
        passed(f"clk_ic at the middle of the north edge ({offset:+.3f} um)")

# SCAN FLOPS
scan_enable = block.findBTerm("scan_en").getNet()


def driven_by_scan_enable(net):
    # Follow the repair buffers back from an SE pin to the port.
    visited = set()
    while net is not None and net.getId() not in visited:
        if net.getId() == scan_enable.getId():
            return True
        visited.add(net.getId())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


plain, scan, loose = 0, 0, 0
enable_nets = {}
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("DFFHQN"):
        plain += 1
    elif name.startswith("SDFH"):
        scan += 1
        net = inst.findITerm("SE").getNet()
        if net is not None:
            key = net.getName()
            if key not in enable_nets:
                enable_nets[key] = driven_by_scan_enable(net)
            if not enable_nets[key]:
                loose += 1
        else:
            loose += 1
if plain or not scan or loose:
    fail(f"scan flops: {plain} DFFHQN left, {scan} SDFH, {loose} SE pins not driven from scan_en")
else:
    passed(f"scan flops: {scan} SDFH with SE from scan_en, none left unswapped")

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI and QN to scan_out[i], under
# one clock gate or ungated root, on the clock its shift mode expects.
CHAIN_CLOCKS = ["clk_ic"] * 8 + ["hclk", "clk_aon"]

tracer = ChainTracer(block)
for chain, expected_clock in zip(tracer.trace_all(), CHAIN_CLOCKS):
    label = f"scan chain {chain.index}"
    if chain.problem:
        fail(f"{label}: {chain.problem}")
        continue
    problems = tracer.end_problems(chain)
    roots = tracer.chain_roots(chain)
    if len(roots) != 1:
        problems.append(f"{len(chain.flops)} flops under {len(roots)} clock roots ({', '.join(roots[:4])})")
    elif tracer.clock_port(roots[0]) != expected_clock:
        problems.append(f"clocked from {roots[0]}, which is not on {expected_clock}")
    if problems:
        fail(f"{label}: " + ", ".join(problems))
    else:
        passed(f"{label}: {len(chain.flops)} flops under {roots[0]}, last {chain.flops[-1].getName()}")

unchained = tracer.unchained()
if unchained:
    fail(f"scan chains: {len(unchained)} of {len(tracer.scan_flops)} SDFH on no chain, e.g. {unchained[:3]}")
else:
    passed(f"scan chains: every one of {len(tracer.scan_flops)} SDFH on exactly one chain")

if failures:
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1)
print("check_floorplan: all passed")
