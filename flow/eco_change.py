#!/usr/bin/env python3
"""Finds the cells of a functional change from two synthesized netlists.

Registers are matched by name. A register whose input cones differ between
the netlists, or that only the new one has, is changed, and the new
netlist's cones of its inputs are the cells of the change. Cones stop at
register outputs, ports and tie cells. The result is a Tcl file of edits
for the ECO stage, and a summary.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+);$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SIZE = re.compile(r"x\d+(p\d+)?f?_ASAP7_75t_[A-Z]+$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def base_name(instance):
    return instance.split("$", 1)[0]


def read_directions(lef_files):
    outputs = defaultdict(set)
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.cells = {}              # instance -> (master, {pin: net})
        self.driver = {}             # net -> (instance, pin) or ("PORT", name)
        self.inputs = set()
        self.outputs = set()
        alias = {}
        current = None
        for line in open(path):
            if current is not None:
                match = PIN.match(line)
                if match:
                    value = match.group(2).strip()
                    if value.startswith("{"):
                        items = [net_name(item) for item in value.strip("{}").split(",")]
                        for index, item in enumerate(reversed(items)):
                            current[1][f"{match.group(1)}[{index}]"] = item
                    else:
                        current[1][match.group(1)] = net_name(value)
                elif line.strip().startswith(");"):
                    current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                name = net_name(match.group(2))
                current = (match.group(1), {})
                self.cells[name] = current
                continue
            match = PORT.match(line)
            if match:
                names = self.bits(net_name(match.group(4)), match.group(2), match.group(3))
                (self.inputs if match.group(1) == "input" else self.outputs).update(names)
                continue
            match = ASSIGN.match(line)
            if match:
                alias[net_name(match.group(1))] = net_name(match.group(2))
        if alias:
            sys.exit(f"{path}: assign statements are not handled ({len(alias)} found)")
        for name in self.inputs:
            self.driver[name] = ("PORT", name)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs[master]:
                    self.driver[net] = (name, pin)
        self.outputs_of = outputs
        self.registers = {base_name(name): name for name, (master, _) in self.cells.items()
                          if REGISTER.match(master)}
        self.signatures = {}

    @staticmethod
    def bits(name, msb, lsb):
        if msb is None:
            return [name]
        low, high = sorted((int(msb), int(lsb)))
        return [f"{name}[{index}]" for index in range(low, high + 1)]

    def is_register(self, instance):
        return REGISTER.match(self.cells[instance][0]) is not None

    def signature(self, net):
        """A structural key of the cone that drives net, with register and port leaves by name.

        Synthesis buffers, sizes and picks threshold voltages differently from
        run to run, so buffers and inverter pairs are transparent and cells
        are keyed by their function's name alone."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.signatures:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.signatures[top] = ("UNDRIVEN",)
                stack.pop()
                continue
            instance, pin = source
            if instance == "PORT":
                self.signatures[top] = ("PORT", pin)
                stack.pop()
                continue
            master, pins = self.cells[instance]
            if self.is_register(instance):
                self.signatures[top] = ("REG", base_name(instance), pin)
                stack.pop()
                continue
            if TIE.match(master):
                self.signatures[top] = ("TIE", master[:5])
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if p not in self.outputs_of[master])
            missing = [n for _, n in inputs if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            if BUFFER.match(master):
                self.signatures[top] = self.signatures[inputs[0][1]]
                stack.pop()
                continue
            if INVERTER.match(master):
                inner = self.signatures[inputs[0][1]]
                self.signatures[top] = inner[1] if inner[0] == "NOT" else ("NOT", inner)
                stack.pop()
                continue
            key = (SIZE.sub("", master), pin, tuple((p, self.signatures[n]) for p, n in inputs))
            self.signatures[top] = ("GATE", hash(key))
            stack.pop()
        return self.signatures[net]

    def register_inputs(self, instance):
        master, pins = self.cells[instance]
        return {pin: net for pin, net in pins.items() if pin not in self.outputs_of[master]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scope", required=True,
                        help="instance prefix of the changed RTL; other registers are taken as unchanged")
    parser.add_argument("--edits", required=True, help="Tcl file of edits to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        sys.exit("the two netlists have different ports")

    # CHANGED REGISTERS
    # ABC maps the same logic differently from one synthesis to the next, so
    # cones are compared inside the scope of the RTL change only. The
    # equivalence check of sign-off proves the rest.
    removed = sorted(base for base in old.registers if base not in new.registers)
    added = sorted(base for base in new.registers if base not in old.registers)
    outside = [base for base in removed + added if not base.startswith(args.scope)]
    if outside:
        sys.exit(f"registers outside {args.scope} were added or removed: {outside[:5]}")
    changed = []
    for base, instance in sorted(new.registers.items()):
        if base not in old.registers or not base.startswith(args.scope):
            continue
        old_instance = old.registers[base]
        old_pins = old.register_inputs(old_instance)
        new_pins = new.register_inputs(instance)
        if old.cells[old_instance][0] != new.cells[instance][0] or set(old_pins) != set(new_pins):
            sys.exit(f"register {base} changed its cell, which the stage does not handle")
        if any(old.signature(old_pins[pin]) != new.signature(new_pins[pin]) for pin in new_pins):
            changed.append(base)

    # CONES OF THE CHANGE
    # Each cone is copied from the new netlist. Its leaves are register
    # outputs, ports and tie cells, which the stage finds in the database.
    cone_cells = []
    seen = set()
    stack = []
    for base in added + changed:
        stack.extend(new.register_inputs(new.registers[base]).values())
    leaves = set()
    while stack:
        net = stack.pop()
        source = new.driver.get(net)
        if source is None:
            sys.exit(f"net {net} of the change has no driver")
        instance, pin = source
        if instance == "PORT" or new.is_register(instance):
            leaves.add(net)
            continue
        if instance in seen:
            continue
        seen.add(instance)
        cone_cells.append(instance)
        master, pins = new.cells[instance]
        if "_ASAP7_" not in master or not outputs[master]:
            sys.exit(f"cell {instance} of the change is a {master}, which the stage does not copy")
        if TIE.match(master):
            continue
        stack.extend(n for p, n in pins.items() if p not in outputs[master])

    # EDITS
    # Leaf and internal nets are named for the stage: a register output by
    # its register's base name, a port by its name, others are new nets.
    def reference(net):
        source = new.driver[net]
        if source[0] == "PORT":
            return f"port {{{net}}}"
        instance, pin = source
        if new.is_register(instance):
            return f"register {{{base_name(instance)}}} {pin}"
        return f"net {{{net}}}"

    lines = []
    for base in removed:
        lines.append(f"eco_remove_register {{{base}}}")
    for base in added:
        master = new.cells[new.registers[base]][0]
        lines.append(f"eco_add_register {{{base}}} {{{new.registers[base]}}} {master}")
    for instance in sorted(cone_cells):
        master, pins = new.cells[instance]
        lines.append(f"eco_add_cell {{{instance}}} {master}")
    for instance in sorted(cone_cells):
        master, pins = new.cells[instance]
        for pin, net in sorted(pins.items()):
            if pin in outputs[master]:
                lines.append(f"eco_drive {{{instance}}} {pin} {{{net}}}")
    for instance in sorted(cone_cells):
        master, pins = new.cells[instance]
        for pin, net in sorted(pins.items()):
            if pin not in outputs[master]:
                lines.append(f"eco_connect cell {{{instance}}} {pin} {reference(net)}")
    for base in added + changed:
        for pin, net in sorted(new.register_inputs(new.registers[base]).items()):
            lines.append(f"eco_connect register {{{base}}} {pin} {reference(net)}")
    with open(args.edits, "w") as out:
        out.write("# Written by flow/eco_change.py from\n")
        out.write(f"#   {args.old}\n#   {args.new}\n")
        out.write("\n".join(lines) + "\n")

    summary = {
        "registers_removed": removed,
        "registers_added": added,
        "registers_changed": changed,
        "cone_cells": len(cone_cells),
        "leaves": sorted(reference(net) for net in leaves),
    }
    masters = defaultdict(int)
    for instance in cone_cells:
        masters[new.cells[instance][0]] += 1
    summary["cone_masters"] = dict(sorted(masters.items()))
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco_change: {len(removed)} registers removed, {len(added)} added, {len(changed)} changed, "
          f"{len(cone_cells)} cone cells")


if __name__ == "__main__":
    main()
