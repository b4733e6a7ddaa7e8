#!/usr/bin/env python3
"""Fan-in cones of the registers that a resynthesized netlist adds, as a patch list for the layout ECO.
--only narrows them to the registers whose names match.

The patch list (written to --out) has one item a line:
  register NAME MASTER        a new register, named as in the new netlist
  cell NAME MASTER            a new gate of a cone
  connect INSTANCE PIN NET    a pin of a new register or gate on a patch net
  source NET inst NAME PIN    a patch net that is an existing net: the one on that pin of the start layout
  source NET port NAME        the same for a top port
  source NET const 0|1        a constant
A cone ends at registers, clock gates, macros, ports and constants. Its gates are copied whole, so the start
layout's logic is left as it is.
"""

import argparse
import glob
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CONSTANT = re.compile(r"^1'b([01])$")


def read_directions(lib_dir):
    directions = {}
    for path in glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib"):
        cell = None
        pin = None
        with open(path) as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
    if not directions:
        sys.exit(f"cones: no Liberty in {lib_dir}")
    return directions


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.strip().lstrip("\\").strip()
        instances[name] = (master, pins)
    if re.search(r"^\s*assign\s", text, flags=re.M):
        sys.exit(f"cones: {path} has assign statements, which this script does not follow")
    return ports, instances


def registers(instances):
    return {name for name, (master, _) in instances.items() if SEQUENTIAL.match(master)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the start design's synthesis")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", default=".", help="regular expression: the new registers whose cones are copied")
    args = parser.parse_args()

    directions = read_directions(args.lib_dir)
    _, old_instances = read_netlist(args.old)
    ports, instances = read_netlist(args.new)
    added = sorted(registers(instances) - registers(old_instances))
    added = [name for name in added if re.search(args.only, name)]
    removed = sorted(registers(old_instances) - registers(instances))
    if removed:
        sys.exit(f"cones: registers gone from the new netlist: {' '.join(removed)}")
    if not added:
        sys.exit("cones: the new netlist adds no register")

    # Driver of each net
    drivers = {}
    for name, (master, pins) in instances.items():
        cell_pins = directions.get(master)
        for pin, net in pins.items():
            if cell_pins is None:
                # A macro or block: its outputs are found by the pins that drive no other instance.
                continue
            if cell_pins.get(pin) == "output":
                drivers[net] = (name, pin)
    macro_outputs = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            for pin, net in pins.items():
                if net not in drivers and net not in ports:
                    macro_outputs[net] = (name, pin)

    def net_name(net):
        return "eco1_net_" + re.sub(r"\W", "_", net).strip("_")

    lines = []
    sources = {}
    copied = set()
    pending = []
    for name in added:
        master, pins = instances[name]
        lines.append(f"register {name} {master}")
        for pin, net in sorted(pins.items()):
            if pin == "CLK":
                continue
            lines.append(f"connect {name} {pin} {net_name(net)}")
            if pin == "D":
                pending.append(net)
        copied.add(name)

    added_outputs = {instances[name][1]["QN"] for name in added if "QN" in instances[name][1]}
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        constant = CONSTANT.match(net)
        if constant:
            sources[net] = f"const {constant.group(1)}"
        elif net in added_outputs:
            continue
        elif net in ports:
            sources[net] = f"port {net}"
        elif net in drivers:
            name, pin = drivers[net]
            master, pins = instances[name]
            if SEQUENTIAL.match(master):
                sources[net] = f"inst {name} {pin}"
                continue
            if name not in copied:
                copied.add(name)
                lines.append(f"cell eco1_{re.sub(chr(92) + 'W', '_', name).strip('_')} {master}")
                for cell_pin, cell_net in sorted(pins.items()):
                    lines.append(f"connect eco1_{re.sub(chr(92) + 'W', '_', name).strip('_')} {cell_pin} "
                                 f"{net_name(cell_net)}")
                    if directions[master].get(cell_pin) == "input":
                        pending.append(cell_net)
        elif net in macro_outputs:
            name, pin = macro_outputs[net]
            sources[net] = f"inst {name} {pin}"
        else:
            sys.exit(f"cones: no driver of net {net}")

    for net, source in sorted(sources.items()):
        lines.append(f"source {net_name(net)} {source}")

    with open(args.out, "w") as out:
        out.write("# Generated by eco/cones.py from the patched RTL's synthesis; do not edit\n")
        out.write("\n".join(lines) + "\n")
    gates = sum(1 for line in lines if line.startswith("cell "))
    print(f"cones: {len(added)} new registers, {gates} gates, {len(sources)} sources")


if __name__ == "__main__":
    main()
