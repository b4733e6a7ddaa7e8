#!/usr/bin/env python3
"""Writes the scan chain definitions of both levels from their final netlists and the stitcher's chain lists."""
import argparse
import glob
import hashlib
import os
import re
import sys

TOP_CHAINS = 8
PARTITIONS = 4
PARTITION_CHAINS = 8
PARTITION_MODULE = "hj_partition"

# Cells that only repeat or invert a net on the scan and clock paths
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_")
LOCKUP_LATCH = re.compile(r"^DLL\w*_ASAP7_")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")


class NetlistError(Exception):
    pass


# LEF pin directions
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions


# Verilog netlist as written by the layout flow
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def plain(name):
    return name[1:] if name.startswith("\\") else name


# Net names keep the backslash of an escaped name, so that a scalar called a[3] stays apart from bit 3 of bus a.
# Instance names drop it, as the stitcher's lists do.
def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected '{value}' at token {position}, found '{tokens[position]}'")
        position += 1

    def read_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        msb = int(tokens[position + 1])
        if tokens[position + 2] != ":":
            raise NetlistError(f"{path}: bad range near token {position}")
        lsb = int(tokens[position + 3])
        position += 4
        expect("]")
        return (msb, lsb)

    def read_expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(read_expression(module))
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if "'" in token or token.isdigit():
            position += 1
            return [("constant", token)] * constant_width(token)
        name = token
        position += 1
        if tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                last = int(tokens[position + 3])
                position += 4
                expect("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            position += 2
            expect("]")
            return [f"{name}[{first}]"]
        if name in module.ranges and module.ranges[name] is not None:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"{path}: expected a module at token {position}, found '{tokens[position]}'")
        module = Module(plain(tokens[position + 1]))
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bounds = read_range()
                while True:
                    name = tokens[position]
                    position += 1
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if bounds is not None or name not in module.ranges:
                        module.ranges[name] = bounds
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = read_expression(module)
                expect("=")
                right = read_expression(module)
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                master = keyword
                name = plain(tokens[position + 1])
                position += 2
                expect("(")
                instance = Instance(master, name)
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    if tokens[position] == ")":
                        instance.pins[pin] = []
                    else:
                        instance.pins[pin] = read_expression(module)
                    expect(")")
                position += 1
                expect(";")
                if name in module.instances:
                    raise NetlistError(f"{path}: instance {name} is defined twice")
                module.instances[name] = instance
        position += 1
        modules[module.name] = module
    return modules


def constant_width(token):
    if "'" in token:
        width = token.split("'")[0]
        return int(width) if width else 32
    return 32


def port_bits(module, name):
    bounds = module.ranges.get(name)
    if bounds is None:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# Connectivity of one level
class Level:
    def __init__(self, module, lef, blocks):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        errors = []

        for port, direction in module.directions.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    self.driver[bit] = ("port", bit)

        for left, right in module.assigns:
            self.set_driver(left, ("assign", right), errors)

        for instance in module.instances.values():
            directions = self.pin_directions(instance, lef, blocks)
            for pin, bits in instance.pins.items():
                names = self.pin_bit_names(instance, pin, len(bits), lef, blocks)
                for pin_bit, net in zip(names, bits):
                    self.pin_net[(instance.name, pin_bit)] = net
                    direction = directions.get(pin_bit) or directions.get(pin)
                    if direction is None:
                        errors.append(f"{module.name}: no direction for pin {pin_bit} of {instance.master}")
                    elif direction == "output" and not isinstance(net, tuple):
                        self.set_driver(net, ("pin", instance.name, pin_bit), errors)
        if errors:
            raise NetlistError("\n".join(errors[:20]))

    def set_driver(self, net, driver, errors):
        if isinstance(net, tuple):
            return
        if net in self.driver and self.driver[net] != driver:
            errors.append(f"{self.module.name}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    @staticmethod
    def pin_directions(instance, lef, blocks):
        if instance.master in blocks:
            block = blocks[instance.master]
            directions = {}
            for port, direction in block.directions.items():
                directions[port] = direction
                for bit in port_bits(block, port):
                    directions[bit] = direction
            return directions
        if instance.master in lef:
            return lef[instance.master]
        raise NetlistError(f"no LEF or netlist for cell {instance.master} of {instance.name}")

    @staticmethod
    def pin_bit_names(instance, pin, width, lef, blocks):
        if instance.master in blocks:
            names = port_bits(blocks[instance.master], pin)
        elif width == 1:
            names = [pin]
        else:
            indices = sorted((int(match.group(1)) for match in
                              (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name) for name in lef[instance.master])
                              if match), reverse=True)
            names = [f"{pin}[{index}]" for index in indices]
        if len(names) != width:
            raise NetlistError(f"pin {pin} of {instance.name} has {width} bits connected, {len(names)} expected")
        return names

    def instance(self, name):
        return self.module.instances.get(name)

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def trace_back(self, net, clock=False):
        """Follows a net back through buffers and inverters (and clock gates on a clock path) to its source."""
        inversions = 0
        for _ in range(10000):
            if isinstance(net, tuple) or net is None:
                return ("constant", str(net)), inversions
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = self.module.instances[driver[1]]
            if BUFFER.match(instance.master) and driver[2] == "Y":
                net = self.net_of(instance.name, "A")
            elif INVERTER.match(instance.master) and driver[2] == "Y":
                net = self.net_of(instance.name, "A")
                inversions += 1
            elif clock and CLOCK_GATE.match(instance.master) and driver[2] == "GCLK":
                net = self.net_of(instance.name, "CLK")
            else:
                return driver, inversions
        raise NetlistError(f"{self.module.name}: loop on the path to {net}")


def describe(source):
    if source[0] == "port":
        return f"port {source[1]}"
    if source[0] == "pin":
        return f"{source[1]}/{source[2]}"
    return f"{source[0]} {source[1]}"


# Stitcher's chain list
def read_chain_list(path):
    chains = {}
    with open(path) as chain_file:
        for number, line in enumerate(chain_file, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if len(words) != 6 or words[4] != "flops":
                    raise NetlistError(f"{path}:{number}: unreadable chain line")
                chain = int(words[1])
                if chain in chains:
                    raise NetlistError(f"{path}:{number}: chain {chain} listed twice")
                chains[chain] = {"in": words[2], "out": words[3], "flops": int(words[5]), "cells": []}
                continue
            if len(words) < 4 or not words[0].isdigit() or not words[1].isdigit():
                raise NetlistError(f"{path}:{number}: unreadable line")
            chain = int(words[0])
            if chain not in chains:
                raise NetlistError(f"{path}:{number}: cell of chain {chain} before its chain line")
            cells = chains[chain]["cells"]
            if int(words[1]) != len(cells):
                raise NetlistError(f"{path}:{number}: position {words[1]} of chain {chain}, expected {len(cells)}")
            kind = words[3]
            if kind == "flop" and len(words) == 4:
                cells.append({"name": words[2], "kind": "flop"})
            elif kind == "lockup" and len(words) == 5 and words[4] == "end":
                cells.append({"name": words[2], "kind": "lockup", "from": None, "to": None})
            elif kind == "lockup" and len(words) == 7 and words[5] == "to":
                cells.append({"name": words[2], "kind": "lockup", "from": words[4], "to": words[6]})
            else:
                raise NetlistError(f"{path}:{number}: unknown cell kind")
    return chains


# Tracing a level's own chains
def trace_level(level, chains, expected_count, errors):
    """Checks each chain of the list against the netlist and returns them with clocks and polarities."""
    module = level.module
    traced = {}
    if sorted(chains) != list(range(expected_count)):
        errors.append(f"{module.name}: chains {sorted(chains)}, expected 0 to {expected_count - 1}")
        return traced

    listed_flops = set()
    listed_latches = set()
    for number in range(expected_count):
        chain = chains[number]
        where = f"{module.name} chain {number}"
        for port in (chain["in"], chain["out"]):
            if port.split("[")[0] not in module.directions:
                errors.append(f"{where}: no port {port}")
        flop_count = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        if flop_count != chain["flops"]:
            errors.append(f"{where}: {flop_count} flops listed, the chain line says {chain['flops']}")

        source_expected = ("port", chain["in"])
        inversions = 0
        previous_clock = None
        cells = []
        for position, cell in enumerate(chain["cells"]):
            instance = level.instance(cell["name"])
            if instance is None:
                errors.append(f"{where} position {position}: no instance {cell['name']}")
                source_expected = None
                continue
            if cell["kind"] == "flop":
                if not SCAN_FLOP.match(instance.master):
                    errors.append(f"{where} position {position}: {cell['name']} is a {instance.master}, not a scan flop")
                listed = listed_flops
                input_pin, output_pin, output_inverts = "SI", "QN", 1
            else:
                if not LOCKUP_LATCH.match(instance.master):
                    errors.append(f"{where} position {position}: {cell['name']} is a {instance.master}, not a lockup latch")
                listed = listed_latches
                input_pin, output_pin, output_inverts = "D", "Q", 0
            if cell["name"] in listed:
                errors.append(f"{where} position {position}: {cell['name']} is listed twice")
            listed.add(cell["name"])

            # Scan input from the cell before
            source, path_inversions = level.trace_back(level.net_of(cell["name"], input_pin))
            if source_expected is not None and source != source_expected:
                errors.append(f"{where} position {position}: {cell['name']}/{input_pin} is driven from "
                              f"{describe(source)}, expected {describe(source_expected)}")
            inversions += path_inversions
            polarity = inversions % 2

            # Clock, and scan enable of a flop
            clock_source, clock_inversions = level.trace_back(level.net_of(cell["name"], "CLK"), clock=True)
            if clock_source[0] != "port":
                errors.append(f"{where} position {position}: clock of {cell['name']} comes from {describe(clock_source)}")
                clock = "?"
            else:
                clock = clock_source[1]
            if clock_inversions % 2:
                errors.append(f"{where} position {position}: {cell['name']} is clocked by inverted {clock}")
            if cell["kind"] == "flop":
                enable_source, enable_inversions = level.trace_back(level.net_of(cell["name"], "SE"))
                if enable_source != ("port", "scan_en") or enable_inversions % 2:
                    errors.append(f"{where} position {position}: scan enable of {cell['name']} comes from "
                                  f"{describe(enable_source)}{' inverted' if enable_inversions % 2 else ''}")
                if previous_clock is not None and clock != previous_clock:
                    errors.append(f"{where} position {position}: {cell['name']} on {clock} follows a {previous_clock} "
                                  f"flop without a lockup latch")
                previous_clock = clock
            else:
                # A lockup latch holds the launching flop's clock, and its list entry names both clocks.
                launch = cells[-1]["clock"] if cells else None
                following = next((other for other in chain["cells"][position + 1:] if other["kind"] == "flop"), None)
                if clock != launch:
                    errors.append(f"{where} position {position}: lockup {cell['name']} on {clock}, launching flop on {launch}")
                if cell["from"] is not None and cell["from"] != launch:
                    errors.append(f"{where} position {position}: lockup listed from {cell['from']}, flop before on {launch}")
                if cell["to"] is not None and following is not None:
                    following_instance = level.instance(following["name"])
                    if following_instance is not None:
                        to_source, _ = level.trace_back(level.net_of(following["name"], "CLK"), clock=True)
                        if to_source != ("port", cell["to"]):
                            errors.append(f"{where} position {position}: lockup listed to {cell['to']}, "
                                          f"flop after on {describe(to_source)}")
                if cell["from"] is None and position != len(chain["cells"]) - 1:
                    errors.append(f"{where} position {position}: end lockup {cell['name']} is not last")
                previous_clock = None

            cells.append({"name": cell["name"], "kind": cell["kind"], "clock": clock, "polarity": polarity})
            inversions += output_inverts
            source_expected = ("pin", cell["name"], output_pin)

        # Scan output
        out_net = chain["out"]
        source, path_inversions = level.trace_back(out_net)
        if source_expected is not None and source != source_expected:
            errors.append(f"{where}: {chain['out']} is driven from {describe(source)}, expected {describe(source_expected)}")
        inversions += path_inversions
        traced[number] = {"in": chain["in"], "out": chain["out"], "cells": cells, "inverting": inversions % 2,
                          "length": flop_count}

    # Every scan flop and latch of the netlist sits on exactly one chain.
    for instance in level.module.instances.values():
        if SCAN_FLOP.match(instance.master) and instance.name not in listed_flops:
            errors.append(f"{module.name}: scan flop {instance.name} is on no chain")
        if LOCKUP_LATCH.match(instance.master) and instance.name not in listed_latches:
            errors.append(f"{module.name}: latch {instance.name} is on no chain")
    return traced


# Partition chains seen from the top
def trace_partition_chains(top, partition_chains, errors):
    traced = {}
    for index in range(PARTITIONS):
        name = f"u_part{index}"
        instance = top.instance(name)
        if instance is None or instance.master != PARTITION_MODULE:
            errors.append(f"{top.module.name}: no {PARTITION_MODULE} instance {name}")
            continue
        clock_source, clock_inversions = top.trace_back(top.net_of(name, "clk"), clock=True)
        if clock_source[0] != "port" or clock_inversions % 2:
            errors.append(f"{top.module.name}: clk of {name} comes from {describe(clock_source)}")
        enable_source, enable_inversions = top.trace_back(top.net_of(name, "scan_en"))
        if enable_source != ("port", "scan_en") or enable_inversions % 2:
            errors.append(f"{top.module.name}: scan_en of {name} comes from {describe(enable_source)}")
        top_clock = clock_source[1] if clock_source[0] == "port" else "?"

        for local in range(PARTITION_CHAINS):
            if local not in partition_chains:
                continue
            chain = partition_chains[local]
            number = TOP_CHAINS + PARTITION_CHAINS * index + local
            where = f"{top.module.name} chain {number}"
            in_port = f"scan_in[{number}]"
            out_port = f"scan_out[{number}]"

            source, in_inversions = top.trace_back(top.net_of(name, chain["in"]))
            if source != ("port", in_port):
                errors.append(f"{where}: {name}/{chain['in']} is driven from {describe(source)}, expected port {in_port}")
            source, out_inversions = top.trace_back(out_port)
            if source != ("pin", name, chain["out"]):
                errors.append(f"{where}: {out_port} is driven from {describe(source)}, expected {name}/{chain['out']}")

            cells = []
            for cell in chain["cells"]:
                clock = top_clock if cell["clock"] == "clk" else f"{name}/{cell['clock']}"
                cells.append({"name": f"{name}/{cell['name']}", "kind": cell["kind"], "clock": clock,
                              "polarity": (cell["polarity"] + in_inversions) % 2})
            traced[number] = {"in": in_port, "out": out_port, "cells": cells, "length": chain["length"],
                              "inverting": (chain["inverting"] + in_inversions + out_inversions) % 2,
                              "instance": (name, local)}
    return traced


# Definition file
def segments(cells):
    groups = []
    for position, cell in enumerate(cells):
        if cell["kind"] != "flop":
            continue
        if groups and groups[-1]["clock"] == cell["clock"] and groups[-1]["last"] == position - 1:
            groups[-1]["last"] = position
            groups[-1]["flops"] += 1
        else:
            groups.append({"clock": cell["clock"], "first": position, "last": position, "flops": 1})
    return groups


def digest(path):
    with open(path, "rb") as source:
        return hashlib.sha256(source.read()).hexdigest()[:16]


def write_definitions(path, design, chains, sources):
    lines = [f"# Scan chain definitions of {design}, generated by scripts/chain_definitions.py (make chains)",
             "# from " + ", ".join(f"{source} (sha256 {digest(source)})" for source in sources)]
    flops = sum(chain["length"] for chain in chains.values())
    lockups = sum(1 for chain in chains.values() for cell in chain["cells"] if cell["kind"] == "lockup")
    lines.append(f"design {design} chains {len(chains)} flops {flops} lockups {lockups}")
    for number in sorted(chains):
        chain = chains[number]
        chain_lockups = sum(1 for cell in chain["cells"] if cell["kind"] == "lockup")
        line = (f"chain {number} {chain['in']} {chain['out']} length {chain['length']} lockups {chain_lockups} "
                f"inverting {chain['inverting']}")
        if "instance" in chain:
            line += f" instance {chain['instance'][0]} {chain['instance'][1]}"
        lines.append(line)
        for index, group in enumerate(segments(chain["cells"])):
            lines.append(f"segment {number} {index} {group['clock']} {group['first']} {group['last']} {group['flops']}")
        for position, cell in enumerate(chain["cells"]):
            lines.append(f"cell {number} {position} {cell['kind']} {cell['clock']} {cell['polarity']} {cell['name']}")
    temporary = path + ".new"
    with open(temporary, "w") as definitions:
        definitions.write("\n".join(lines) + "\n")
    os.replace(temporary, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", default="build/hj_engine/final.v")
    parser.add_argument("--top-chains", default="build/hj_engine/scan_chains.txt")
    parser.add_argument("--partition-netlist", default="build/hj_partition/final.v")
    parser.add_argument("--partition-chains", default="build/hj_partition/scan_chains.txt")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    parser.add_argument("--out", default="build/handoff/chains")
    arguments = parser.parse_args()

    outputs = [os.path.join(arguments.out, f"{design}.chains") for design in (PARTITION_MODULE, "hj_engine")]
    for output in outputs:
        if os.path.exists(output):
            os.remove(output)

    errors = []
    try:
        lef_files = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef")))
        if not lef_files:
            raise NetlistError(f"no LEF files in {arguments.lef_dir}")
        lef = read_lef_directions(lef_files)
        partition_module = read_netlist(arguments.partition_netlist).get(PARTITION_MODULE)
        top_modules = read_netlist(arguments.top_netlist)
        top_module = top_modules.get("hj_engine")
        if partition_module is None or top_module is None:
            raise NetlistError("hj_partition or hj_engine is missing from the netlists")
        partition = Level(partition_module, lef, {})
        top = Level(top_module, lef, {PARTITION_MODULE: partition_module})
        partition_list = read_chain_list(arguments.partition_chains)
        top_list = read_chain_list(arguments.top_chains)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        sys.exit(f"chain definitions: FAIL, {error}")

    partition_chains = trace_level(partition, partition_list, PARTITION_CHAINS, errors)
    top_chains = trace_level(top, top_list, TOP_CHAINS, errors)
    top_chains.update(trace_partition_chains(top, partition_chains, errors))
    if not errors and sorted(top_chains) != list(range(TOP_CHAINS + PARTITIONS * PARTITION_CHAINS)):
        errors.append(f"hj_engine: chains {sorted(top_chains)} at the ports")
    if errors:
        for error in errors[:40]:
            print(error, file=sys.stderr)
        sys.exit(f"chain definitions: FAIL, {len(errors)} errors; no definitions written")

    os.makedirs(arguments.out, exist_ok=True)
    write_definitions(outputs[0], PARTITION_MODULE, partition_chains,
                      [arguments.partition_netlist, arguments.partition_chains])
    write_definitions(outputs[1], "hj_engine", top_chains,
                      [arguments.top_netlist, arguments.top_chains, arguments.partition_netlist,
                       arguments.partition_chains])
    lengths = sorted({chain["length"] for chain in top_chains.values()})
    print(f"chain definitions: {len(partition_chains)} chains of {PARTITION_MODULE}, {len(top_chains)} of hj_engine "
          f"at its ports, lengths {lengths[0]} to {lengths[-1]}; written to {arguments.out}")


if __name__ == "__main__":
    main()
