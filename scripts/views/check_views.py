#!/usr/bin/env python3
import argparse
import bisect
import fnmatch
import re
import sys

SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
EDGE_LAYERS = {"north": "M5", "west": "M4"}
SUPPLY_LAYER = "M9"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}

# The model is compared with sign-off's timing of the same port paths at the
# same corner. Both come from the same layout and parasitics with the same
# boundary (the limits' BUFx2 on the data inputs, 4 fF on the outputs, the
# clock pins undriven), so an input arc agrees to the rounding of the file.
# An output arc is a table over load, read here at the SDC's load by linear
# interpolation between index points 1.4 to 5.8 fF apart, which is off by up
# to about 1 ps where the delay curves. Sign-off's copy of the flop library
# differs only in a condition on the clock gate's falling arc.
TOLERANCE_PS = 2.0
TIMED_GROUPS = ["SNP in", "RSP out", "update", "SNP out", "RSP in", "AHB", "scan", "wake"]

PORT_GROUPS = [
    ("SNP in", ["snp_in_*"]),
    ("RSP out", ["rsp_out_*"]),
    ("update", ["upd_*"]),
    ("SNP out", ["snp_out_*"]),
    ("RSP in", ["rsp_in_*"]),
    ("AHB", ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]),
    ("scan", ["scan_in*", "scan_out*", "scan_en"]),
    ("wake", ["wake_*", "cluster_live"]),
    ("reset", ["rst_ic_n", "hresetn", "rst_aon_n"]),
    ("clock", ["clk_ic", "hclk", "clk_aon"]),
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"PASS {message}")


def group_of(port):
    for name, patterns in PORT_GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name
    return "other"


def bits(name, first, last):
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


# PIN-ORDER FILE

def read_pin_order(path):
    order = {}
    with open(path) as pin_file:
        for line in pin_file:
            line = line.split("#")[0].strip()
            if not line:
                continue
            edge, name = line.split()
            bus = re.match(r"(\w+)\[(\d+):(\d+)\]$", name)
            names = bits(bus.group(1), int(bus.group(2)), int(bus.group(3))) if bus else [name]
            order.setdefault(edge, []).extend(names)
    return order


# LEF

def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin, target, layer = None, None, None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                target = pin["shapes"]
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin, target = None, None
            elif keyword == "OBS":
                target = "obstructions"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if target == "obstructions":
                    macro["obstructions"].setdefault(layer, []).append(rect)
                elif target is not None:
                    target.append((layer, rect))
    return macro


def lef_edge(rect, width, height):
    x0, y0, x1, y1 = rect
    if abs(y1 - height) < 1e-6:
        return "north", (x0 + x1) / 2
    if abs(y0) < 1e-6:
        return "south", (x0 + x1) / 2
    if abs(x0) < 1e-6:
        return "west", -(y0 + y1) / 2
    if abs(x1 - width) < 1e-6:
        return "east", -(y0 + y1) / 2
    return None, None


# LIBERTY

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_groups(text):
    # Groups as (type, arguments, attributes, children); attributes keep
    # their raw values, quotes removed.
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < len(tokens) else ""
        if following == ":":
            end = index + 2
            while tokens[end] != ";" and tokens[end] != "}":
                end += 1
            stack[-1][2][token] = " ".join(value.strip('"') for value in tokens[index + 2:end])
            index = end + 1 if tokens[end] == ";" else end
        elif following == "(":
            end = tokens.index(")", index)
            arguments = [value.strip('"') for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (token, arguments, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index = end + 2
            else:
                stack[-1][2].setdefault(token, []).append(arguments)
                index = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            index += 1
    return root


def numbers(value):
    return [float(number) for number in re.split(r"[,\s]+", value.strip()) if number]


def read_liberty(path):
    opener = open
    if path.endswith(".gz"):
        import gzip
        opener = gzip.open
    with opener(path, "rt") as liberty:
        root = liberty_groups(liberty.read())
    library = root[3][0]
    templates = {}
    for group in library[3]:
        if group[0] == "lu_table_template":
            templates[group[1][0]] = numbers(group[2]["index_1"][0][0]) if "index_1" in group[2] else None
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, expected one")
    cell = cells[0]
    buses = {group[1][0]: group for group in library[3] if group[0] == "type"}
    pins = {}

    def add_pin(group, direction=None):
        attributes = group[2]
        pin = {
            "direction": attributes.get("direction", direction),
            "clock": attributes.get("clock") == "true",
            "arcs": [],
        }
        for timing in group[3]:
            if timing[0] != "timing":
                continue
            arc = {"related": timing[2].get("related_pin", ""), "type": timing[2].get("timing_type", "combinational"), "tables": {}}
            for table in timing[3]:
                index = numbers(table[2]["index_1"][0][0]) if "index_1" in table[2] else templates.get(table[1][0] if table[1] else "")
                values = numbers(table[2]["values"][0][0])
                arc["tables"][table[0]] = (index, values)
            pin["arcs"].append(arc)
        pins[group[1][0]] = pin

    for group in cell[3]:
        if group[0] == "pin":
            add_pin(group)
        elif group[0] == "bus":
            bus_type = buses.get(group[2].get("bus_type"))
            for member in group[3]:
                if member[0] == "pin":
                    add_pin(member, group[2].get("direction"))
            if bus_type:
                expected = bits(group[1][0], int(bus_type[2]["bit_from"]), int(bus_type[2]["bit_to"]))
                missing = [name for name in expected if name not in pins]
                for name in missing:
                    pins[name] = {"direction": group[2].get("direction"), "clock": False, "arcs": []}
    return {"name": library[1][0], "cell": cell[1][0], "pins": pins}


def interpolate(table, load):
    index, values = table
    if index is None or len(values) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# NETLIST

def read_netlist_ports(path, module):
    ports = {}
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise ValueError(f"{path} has no module {module}")
    body = match.group(1)
    for statement in body.split(";"):
        declaration = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, flags=re.S)
        if not declaration:
            continue
        direction = declaration.group(1)
        for name in declaration.group(5).split(","):
            name = name.strip()
            if not name:
                continue
            if declaration.group(2):
                for bit in bits(name, int(declaration.group(3)), int(declaration.group(4))):
                    ports[bit] = direction
            else:
                ports[name] = direction
    return ports


# SDC

def read_load(path):
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"\s*set_load\s+([0-9.]+)\s", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path} has no set_load")


def check_sdc(mode, path, period=None):
    with open(path) as sdc:
        lines = sdc.readlines()
    sourced = [number + 1 for number, line in enumerate(lines) if re.match(r"\s*(source|include)\b", line)]
    paths = [number + 1 for number, line in enumerate(lines)
             if not line.lstrip().startswith("#") and re.search(r'(^|[\s{"\[])/[A-Za-z]', line)]
    budgets = [line for line in lines if re.match(r"\s*set_(input|output)_delay\b", line)]
    symbolic = [line for line in budgets if not re.match(r"\s*set_(input|output)_delay\s+-?[0-9.]+\s", line)]
    clocks = sorted(set(re.findall(r"create_clock\s+-name\s+(\S+)", "".join(lines))))
    units = any(re.match(r"\s*set_units\s+.*-time\s+ps\b", line) for line in lines)
    problems = []
    if not units:
        problems.append("does not state its time unit")
    if sourced:
        problems.append(f"sources a file at line {sourced[0]}")
    if paths:
        problems.append(f"names a file by its path at line {paths[0]}")
    if not budgets:
        problems.append("sets no port delay")
    if symbolic:
        problems.append(f"{len(symbolic)} port delays are not plain numbers, e.g. {symbolic[0].strip()[:80]}")
    if clocks != ["clk_aon", "clk_ic", "hclk"]:
        problems.append(f"creates clocks {clocks}")
    if period is not None:
        periods = re.findall(r"create_clock\s+-name\s+clk_ic\s+-period\s+([0-9.]+)", "".join(lines))
        if len(periods) != 1 or abs(float(periods[0]) - period) > 0.001:
            problems.append(f"clk_ic's period is {', '.join(periods) or 'not given'}, not {period:g}")
    if problems:
        fail(f"SDC {mode}: " + ", ".join(problems))
    else:
        passed(f"SDC {mode}: units stated, {len(budgets)} port delays as numbers, clocks {', '.join(clocks)}, no file sourced or named")


# SIGN-OFF PORT TIMING

def read_port_timing(path):
    figures = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        for line in table:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            figures.setdefault(row["port"], []).append(row)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--sdc-period", action="append", default=[], metavar="MODE=PS",
                        help="clk_ic's period that the SDC view of MODE must give")
    parser.add_argument("--pin-order", default="flow/pin_order.cfg")
    parser.add_argument("--port-timing", action="append", default=[], metavar="CORNER=FILE",
                        help="sign-off's timing of each port path at that corner, from port_timing.tcl")
    parser.add_argument("--constraints", default="constraints/func.sdc", help="the SDC that sets the output load")
    args = parser.parse_args()

    order = read_pin_order(args.pin_order)
    listed = {name: edge for edge, names in order.items() for name in names}

    # LEF PINS
    lef = read_lef(args.lef)
    width, height = lef["size"]
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(listed) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(listed))
    if missing or extra:
        fail(f"LEF and pin-order file differ: not in the LEF {missing[:5]}, not in the pin-order file {extra[:5]}")
    else:
        passed(f"LEF has the {len(listed)} signal pins of the pin-order file")

    positions = {}
    problems = []
    for name, pin in signal_pins.items():
        if len(pin["shapes"]) != 1:
            problems.append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, rect = pin["shapes"][0]
        edge, along = lef_edge(rect, width, height)
        expected = listed.get(name)
        if edge is None:
            problems.append(f"{name} is on no edge")
        elif expected and edge != expected:
            problems.append(f"{name} is on the {edge} edge, the pin-order file puts it {expected}")
        elif expected and layer != EDGE_LAYERS.get(edge):
            problems.append(f"{name} is on {layer}, the {edge} edge uses {EDGE_LAYERS.get(edge)}")
        else:
            positions[name] = along
    for edge, names in order.items():
        placed = sorted((positions[name], name) for name in names if name in positions)
        found = [name for _, name in placed]
        wanted = [name for name in names if name in positions]
        if found != wanted:
            first = next(index for index, (a, b) in enumerate(zip(found, wanted)) if a != b)
            problems.append(f"{edge} edge out of order at position {first}: {found[first]} where the pin-order file has {wanted[first]}")
    if problems:
        fail("LEF pins: " + "; ".join(problems[:5]) + (f"; {len(problems) - 5} more" if len(problems) > 5 else ""))
    else:
        passed(f"LEF pins on their edges and layers, in the pin-order file's order ({', '.join(f'{edge} {len(names)}' for edge, names in order.items())})")

    # LEF SUPPLIES AND OBSTRUCTIONS
    problems = []
    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"no {use} pin {name}")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            problems.append(f"{name} is on {layers}")
    if problems:
        fail("LEF supplies: " + ", ".join(problems))
    else:
        counts = ", ".join(f"{name} {len(lef['pins'][name]['shapes'])}" for name in SUPPLY_PINS)
        passed(f"LEF supply pins on {SUPPLY_LAYER} alone ({counts} straps)")

    # The top may route over the block on M8 between the straps and on M9
    # between the supply pins, so neither layer may be covered.
    def covered(layer):
        rects = lef["obstructions"].get(layer, [])
        return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects) / (width * height)

    problems = [f"{layer} obstructs {100 * covered(layer):.0f}% of the block"
                for layer in SIGNAL_LAYERS if covered(layer) < 0.95]
    if covered("M8") > 0.5:
        problems.append(f"M8 obstructs {100 * covered('M8'):.0f}% of the block")
    if SUPPLY_LAYER in lef["obstructions"]:
        problems.append(f"{SUPPLY_LAYER} has obstructions over the supply pins")
    if problems:
        fail("LEF obstructions: " + ", ".join(problems))
    else:
        passed(f"LEF obstructions cover M1 to M7, {100 * covered('M8'):.0f}% of M8 and nothing on {SUPPLY_LAYER}")

    # NETLIST AND LIBERTY PINS
    directions = {name: pin["direction"] for name, pin in signal_pins.items()}
    views = []
    if args.netlist:
        views.append(("netlist", read_netlist_ports(args.netlist, "merano_snp")))
    liberties = dict(entry.split("=", 1) for entry in args.liberty)
    models = {}
    for corner, path in liberties.items():
        models[corner] = read_liberty(path)
        pins = {name: pin["direction"] for name, pin in models[corner]["pins"].items()}
        views.append((f"Liberty {corner}", pins))
        if models[corner]["cell"] != "merano_snp" or models[corner]["name"] != f"merano_snp_{corner}":
            fail(f"Liberty {corner}: library {models[corner]['name']}, cell {models[corner]['cell']}, expected merano_snp_{corner} and merano_snp")
    for label, ports in views:
        problems = []
        missing = sorted(set(directions) - set(ports))
        extra = sorted(set(ports) - set(directions) - set(SUPPLY_PINS))
        if missing:
            problems.append(f"lacks {len(missing)} LEF pins, e.g. {missing[:3]}")
        if extra:
            problems.append(f"has {len(extra)} pins the LEF lacks, e.g. {extra[:3]}")
        turned = sorted(name for name in set(directions) & set(ports) if ports[name] != directions[name])
        if turned:
            problems.append(f"{len(turned)} directions differ from the LEF, e.g. {turned[0]} {ports[turned[0]]} against {directions[turned[0]]}")
        if problems:
            fail(f"{label} pins: " + ", ".join(problems))
        else:
            passed(f"{label} pins: the LEF's {len(directions)} signal pins with the same directions")

    # SDC
    periods = {mode: float(value) for mode, value in (entry.split("=", 1) for entry in args.sdc_period)}
    views = [entry.split("=", 1) for entry in args.sdc]
    for mode, path in views:
        check_sdc(mode, path, periods.get(mode))
    for mode in sorted(set(periods) - {mode for mode, path in views}):
        fail(f"SDC {mode}: a period is given for it, but no view")

    # TIMING
    load = read_load(args.constraints)
    timings = dict(entry.split("=", 1) for entry in args.port_timing)
    for corner in models:
        if corner not in timings:
            fail(f"timing {corner}: no sign-off timing of the ports was given")
            continue
        compare_timing(corner, models[corner], read_port_timing(timings[corner]), load)

    if failures:
        print(f"check_views: {len(failures)} failed")
        sys.exit(1)
    print("check_views: all passed")


def model_figure(pin, clock, kinds, load):
    values = []
    for arc in pin["arcs"]:
        if arc["related"] != clock or not any(arc["type"].startswith(kind) for kind in kinds):
            continue
        for name, table in arc["tables"].items():
            if name in ("rise_constraint", "fall_constraint"):
                values.append(max(table[1]))
            elif name in ("cell_rise", "cell_fall"):
                values.append(interpolate(table, load))
    return max(values) if values else None


def compare_timing(corner, model, timing, load):
    # Sign-off's rows: setup and hold at the inputs, the latest and earliest
    # arrival at the outputs, each from the clock edge at its clock pin.
    results = {}
    earliest = {}
    untimed = []
    for port, rows in sorted(timing.items()):
        pin = model["pins"].get(port)
        group = group_of(port)
        for row in rows:
            check, clock, figure = row["check"], row["clock"], float(row["figure_ps"])
            if row["direction"] == "input" and check.startswith(("setup", "hold")):
                kind = check.split("/")[0]
                value = model_figure(pin, clock, [kind], load) if pin else None
            elif row["direction"] == "output" and ("setup" in check):
                kind = "clock to output"
                value = model_figure(pin, clock, ["rising_edge"], load) if pin else None
            elif row["direction"] == "output" and "hold" in check:
                value = model_figure(pin, clock, ["rising_edge"], load) if pin else None
                if value is not None:
                    earliest.setdefault(group, []).append((port, figure, value))
                continue
            else:
                untimed.append(f"{port} ({check})")
                continue
            results.setdefault(group, []).append((port, kind, clock, figure, value))

    # Every arc of the model must stand for a path that sign-off timed.
    timed = {(port, row["clock"]) for port, rows in timing.items() for row in rows}
    orphans = sorted(f"{name} {arc['type']} {arc['related']}" for name, pin in model["pins"].items()
                     for arc in pin["arcs"]
                     if arc["type"] in ("setup_rising", "hold_rising", "rising_edge") and (name, arc["related"]) not in timed)
    if orphans:
        fail(f"timing {corner}: {len(orphans)} model arcs with no path at sign-off, e.g. {orphans[:3]}")

    for group, _ in PORT_GROUPS + [("other", None)]:
        entries = results.get(group)
        if not entries:
            continue
        problems = []
        worst = {}
        for port, kind, clock, figure, value in entries:
            if value is None:
                problems.append(f"{port} {kind} has no arc to {clock} in the model, sign-off gives {figure:.1f} ps")
                continue
            difference = value - figure
            if abs(difference) > TOLERANCE_PS:
                problems.append(f"{port} {kind} {value:.1f} ps in the model, {figure:.1f} ps at sign-off ({difference:+.1f} ps)")
            if kind not in worst or abs(difference) > abs(worst[kind]):
                worst[kind] = difference
        summary = ", ".join(f"{kind} {count} worst {worst[kind]:+.1f} ps"
                            for kind, count in sorted(collections_count(entries).items()) if kind in worst)
        if problems:
            fail(f"timing {corner} {group}: " + "; ".join(problems[:4]) + (f"; {len(problems) - 4} more" if len(problems) > 4 else "")
                 + f" (tolerance {TOLERANCE_PS:.0f} ps)")
        else:
            passed(f"timing {corner} {group}: {summary}, within {TOLERANCE_PS:.0f} ps")
    for group in TIMED_GROUPS:
        if group not in results:
            fail(f"timing {corner} {group}: no port of the group was timed at sign-off")
    for group, found in sorted(earliest.items()):
        port, figure, value = min(found, key=lambda entry: entry[1])
        print(f"NOTE timing {corner} {group}: earliest clock-to-output {figure:.1f} ps at {port}, "
              f"where the model's one arc gives {value:.1f} ps")
    if untimed:
        print(f"NOTE timing {corner}: no arc in the model, timed at sign-off only to their synchronizers: {', '.join(untimed)}")


def collections_count(entries):
    counts = {}
    for _, kind, _, _, _ in entries:
        counts[kind] = counts.get(kind, 0) + 1
    return counts


if __name__ == "__main__":
    main()
