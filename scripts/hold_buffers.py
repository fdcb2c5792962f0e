import argparse
import os
import re
import sys

import odb

# Hold buffers are known by name: repair_timing names its own holdN, at the
# tree stage and at global route alike, the 1.1 ECO stage named its
# eco_hold_N and the ECO stage on the routed database names its
# eco_hold_ROUND_N. All are plain BUF cells, since the platform bars the HB
# delay cells (*xp*), so no master is matched.
HOLD_NAME = re.compile(r"^(hold\d+|eco_hold_\d+|eco_hold_\d+_\d+)$")

# Fill and decap (CORE SPACER) and taps (CORE WELLTAP) are physical only, and
# the kit has no well-tie cell. Macros are counted apart, so that the cell
# count is the one of the Vt mix and of the cell target.
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP")
PHYSICAL_NAMES = re.compile(r"^(FILLER|DECAP|TAPCELL)")

FLOP_NAME = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP_NAME = re.compile(r"^SDFH")
PASS_THROUGH_NAME = re.compile(r"^(BUF|INV|HB)")

CLASSES = [
    ("si_same_leaf", "SI, same leaf"),
    ("si_cross_leaf", "SI, cross leaf"),
    ("si_port", "SI, from port"),
    ("si_other", "SI, from logic"),
    ("d", "D"),
    ("logic", "logic"),
    ("output_port", "output port"),
]


def result(verdict, figure):
    print(f"RESULT hold_buffers {verdict} {figure}")
    sys.exit(0 if verdict == "PASS" else 1)


def is_hold_buffer(inst):
    return HOLD_NAME.match(inst.getName()) is not None


def net_driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def input_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal()]
    return nets[0] if len(nets) == 1 else None


# FORWARD TO THE SINKS
# Returns the pins that a hold buffer finally reaches, through any hold
# buffers behind it, as (kind, object) pairs.
def final_sinks(buffer):
    sinks = []
    pending = [buffer]
    seen = set()
    while pending:
        inst = pending.pop()
        if inst.getId() in seen:
            continue
        seen.add(inst.getId())
        net = output_net(inst)
        if net is None:
            continue
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                sinks.append(("port", bterm))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            if is_hold_buffer(iterm.getInst()):
                pending.append(iterm.getInst())
            else:
                sinks.append(("pin", iterm))
    return sinks


# BACK FROM A SCAN INPUT
# Follows the SI net back through buffers and inverters to the flop or port
# that launches it. Returns ("flop", inst), ("port", bterm) or ("logic", inst).
def launch_of(net):
    for _ in range(1000):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm)
        driver = net_driver(net)
        if driver is None:
            return ("logic", None)
        inst = driver.getInst()
        master_name = inst.getMaster().getName()
        if FLOP_NAME.match(master_name):
            return ("flop", inst)
        if not PASS_THROUGH_NAME.match(master_name):
            return ("logic", inst)
        net = input_net(inst)
        if net is None:
            return ("logic", inst)
    return ("logic", None)


def clock_net(inst):
    iterm = inst.findITerm("CLK")
    return iterm.getNet() if iterm is not None else None


def sink_class(kind, item):
    if kind == "port":
        return "output_port"
    inst = item.getInst()
    master_name = inst.getMaster().getName()
    pin = item.getMTerm().getName()
    if SCAN_FLOP_NAME.match(master_name) and pin == "SI":
        launch_kind, launcher = launch_of(item.getNet())
        if launch_kind == "port":
            return "si_port"
        if launch_kind == "flop":
            same = clock_net(launcher) is not None and clock_net(launcher) == clock_net(inst)
            return "si_same_leaf" if same else "si_cross_leaf"
        return "si_other"
    if FLOP_NAME.match(master_name) and pin == "D":
        return "d"
    return "logic"


def sink_key(kind, item):
    if kind == "port":
        return ("port", item.getName())
    return (item.getInst().getName(), item.getMTerm().getName())


# ARGUMENTS AND DATABASE
parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--tsv", help="table of counts by class")
parser.add_argument("--max", type=int, help="most hold buffers allowed")
args = parser.parse_args()

if not os.path.isfile(args.db):
    result("FAIL", f"cannot read {args.db}")
database = odb.dbDatabase.create()
try:
    odb.read_db(database, args.db)
except Exception as error:
    result("FAIL", f"cannot read {args.db}: {error}")
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    result("FAIL", f"no design in {args.db}")
block = chip.getBlock()

# CELLS AND SCAN FLOPS
cells = 0
macros = 0
physical = 0
scan_flops = 0
unclocked = []
hold_buffers = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master.getName()):
        physical += 1
        continue
    if master.isBlock():
        macros += 1
        continue
    cells += 1
    if SCAN_FLOP_NAME.match(master.getName()):
        scan_flops += 1
        if clock_net(inst) is None:
            unclocked.append(inst.getName())
    if is_hold_buffer(inst):
        hold_buffers.append(inst)

if scan_flops == 0:
    result("FAIL", f"no scan flop in {args.db}")
if unclocked:
    result("FAIL", f"{len(unclocked)} of {scan_flops} scan flops have no clock net, first {unclocked[0]}")

# CLASSIFY
# Each buffer counts once. A chain that also feeds logic beside its scan
# input or flop counts in the first class of the table and is listed, since
# the other sink may keep it after the chains are ordered again. The sink
# pins are counted apart, once each, however many buffers lead to them.
buffer_counts = {key: 0 for key, _ in CLASSES}
sink_classes = {}
mixed = []
for buffer in hold_buffers:
    classes = set()
    for kind, item in final_sinks(buffer):
        sink = sink_class(kind, item)
        sink_classes[sink_key(kind, item)] = sink
        classes.add(sink)
    if not classes:
        classes.add("logic")
    chosen = next(key for key, _ in CLASSES if key in classes)
    buffer_counts[chosen] += 1
    if len(classes) > 1:
        mixed.append(f"{buffer.getName()}: {' '.join(sorted(classes))}")
pin_counts = {key: 0 for key, _ in CLASSES}
for sink in sink_classes.values():
    pin_counts[sink] += 1

# REPORT
total = len(hold_buffers)
print(f"design: {args.db}")
print(f"{'':<24} {'buffers':>8} {'sinks':>8}")
print(f"{'hold buffers':<24} {total:>8} {len(sink_classes):>8}")
si_keys = [key for key, _ in CLASSES if key.startswith("si_")]
print(f"{'SI':<24} {sum(buffer_counts[key] for key in si_keys):>8} {sum(pin_counts[key] for key in si_keys):>8}")
for key, label in CLASSES:
    label = f"  {label}" if key.startswith("si_") else label
    print(f"{label:<24} {buffer_counts[key]:>8} {pin_counts[key]:>8}")
print(f"{'also feed logic':<24} {len(mixed):>8}")
for label, value in [("cells", cells), ("cells not hold buffers", cells - total), ("macros", macros),
                     ("physical only", physical), ("scan flops", scan_flops)]:
    print(f"{label:<24} {value:>8}")
for line in mixed[:5]:
    print(f"also feeds logic: {line}")

if args.tsv:
    with open(args.tsv, "w") as table:
        table.write("class\tbuffers\tsinks\n")
        table.write(f"total\t{total}\t{len(sink_classes)}\n")
        for key, _ in CLASSES:
            table.write(f"{key}\t{buffer_counts[key]}\t{pin_counts[key]}\n")
        table.write(f"also_feed_logic\t{len(mixed)}\t\n")
        table.write(f"cells\t{cells}\t\n")
        table.write(f"cells_not_hold\t{cells - total}\t\n")

figure = f"{total} hold buffers of {cells} cells"
if args.max is not None and total > args.max:
    result("FAIL", f"{figure}, limit {args.max}")
result("PASS", figure)
