#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S")
BIT = re.compile(r"^(.*)\[(\d+)\]$")
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTERS = re.compile(r"^sg13g2_inv")
SCAN_FLOPS = re.compile(r"^sg13g2_sdf")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp")


def fail(message):
    sys.exit(f"chains.py: {message}")


def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = {}

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_library(paths):
    # Cell and macro models give only their pin directions.
    modules = {}
    for path in paths:
        module = None
        words = list(tokens(path))
        for index, word in enumerate(words):
            if word == "module":
                module = Module(words[index + 1])
                modules[module.name] = module
            elif word == "endmodule":
                module = None
            elif module is not None and word in ("input", "output", "inout"):
                end = index + 1
                while words[end] != ";":
                    if re.match(r"^[A-Za-z_]", words[end]) and words[end] not in ("wire", "reg", "signed", "logic"):
                        module.directions[words[end]] = word
                    end += 1
    return modules


def parse_netlist(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(path))
        position = 0

        def statement():
            nonlocal position
            start = position
            while position < len(stream) and stream[position] not in (";", "endmodule"):
                position += 1
            words = stream[start:position]
            if position < len(stream) and stream[position] == ";":
                position += 1
            return words

        module = None
        while position < len(stream):
            word = stream[position]
            if word == "module":
                words = statement()
                module = Module(words[1])
                modules[module.name] = module
            elif word == "endmodule":
                module = None
                position += 1
            elif module is None:
                fail(f"{path}: {word} outside a module")
            elif word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                words = statement()
                width = None
                index = 1
                while index < len(words):
                    if words[index] == "[":
                        width = (int(words[index + 1]), int(words[index + 3]))
                        index += 5
                        continue
                    if words[index] != ",":
                        if width is not None:
                            module.widths[words[index]] = width
                        if word in ("input", "output", "inout"):
                            module.directions[words[index]] = word
                    index += 1
            elif word == "assign":
                words = statement()
                equals = words.index("=")
                left = expand(module, words[1:equals])
                right = expand(module, words[equals + 1:])
                if len(left) != len(right):
                    fail(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.assigns[target] = source
            else:
                words = statement()
                if len(words) < 4 or words[2] != "(" or words[-1] != ")":
                    fail(f"{path}: cannot read statement {' '.join(words[:6])}")
                connections = {}
                index = 3
                while index < len(words) - 1:
                    if words[index] == ",":
                        index += 1
                        continue
                    if words[index] != "." or words[index + 2] != "(":
                        fail(f"{path}: {words[1]} has a connection by position")
                    pin = words[index + 1]
                    depth = 0
                    end = index + 2
                    while True:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    connections[pin] = expand(module, words[index + 3:end])
                    index = end + 1
                module.instances.append((words[0], words[1], connections))
    return modules


def expand(module, words):
    words = [word for word in words if word not in ("{", "}")]
    result = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == ",":
            index += 1
            continue
        if index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                high, low = int(words[index + 2]), int(words[index + 4])
                step = -1 if high >= low else 1
                result += [f"{word}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            else:
                result.append(f"{word}[{words[index + 2]}]")
                index += 4
            continue
        if "'" in word:
            size, value = word.split("'")
            base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if not re.search("[xXzZ]", digits) else None
            for bit in range(int(size) - 1, -1, -1):
                result.append("1'bx" if number is None else f"1'b{(number >> bit) & 1}")
            index += 1
            continue
        result += module.bits(word)
        index += 1
    return result


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.drivers = {}
        self.traced = {}

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}
        for cell, name, connections in module.instances:
            if cell not in self.modules:
                fail(f"no model of cell {cell} (instance {name} in {module.name})")
            library = self.modules[cell]
            for pin, nets in connections.items():
                if library.directions.get(pin) != "output":
                    continue
                for position, net in enumerate(nets):
                    if net in drivers:
                        fail(f"{module.name}: net {net} has two drivers")
                    drivers[net] = (cell, name, pin, position, connections)
        self.drivers[module.name] = drivers
        return drivers

    def back(self, module, net):
        # Follows a net back through assigns, buffers and inverters to its first other driver.
        inverted = False
        seen = set()
        while True:
            if net in seen:
                fail(f"{module.name}: loop through {net}")
            seen.add(net)
            if net in module.assigns:
                net = module.assigns[net]
                continue
            bit = BIT.match(net)
            if module.directions.get(bit.group(1) if bit else net) == "input":
                return ("port", net, inverted)
            driver = self.driver_map(module).get(net)
            if driver is None:
                return ("none", net, inverted)
            cell, name, pin, position, connections = driver
            if BUFFERS.match(cell):
                net = connections["A"][0]
                continue
            if INVERTERS.match(cell):
                net = connections["A"][0]
                inverted = not inverted
                continue
            return ("cell", driver, inverted)

    def clock_root(self, module, net):
        while True:
            kind, where, inverted = self.back(module, net)
            if kind == "port":
                return where
            if kind == "cell" and CLOCK_GATES.match(where[0]):
                net = where[4]["CLK"][0]
                continue
            return f"{kind} {where if kind == 'none' else where[1]}"

    def chain(self, module, number):
        key = (module.name, number)
        if key in self.traced:
            return self.traced[key]
        scan_in = module.bits("scan_in")[::-1]
        scan_out = module.bits("scan_out")[::-1]
        if number >= len(scan_out):
            fail(f"{module.name} has no scan_out[{number}]")
        length = 0
        flops = []
        clocks = set()
        inverted = False
        net = scan_out[number]
        while True:
            kind, where, flipped = self.back(module, net)
            inverted ^= flipped
            if kind == "port":
                if where != scan_in[number]:
                    fail(f"{module.name} chain {number} starts at {where}, not scan_in[{number}]")
                break
            if kind == "none":
                fail(f"{module.name} chain {number} is broken: {where} has no driver")
            cell, name, pin, position, connections = where
            if SCAN_FLOPS.match(cell) and pin == "Q":
                if name in flops:
                    fail(f"{module.name} chain {number} loops at {name}")
                length += 1
                flops.append(name)
                enable = self.back(module, connections["SCE"][0])
                if enable[0] != "port" or enable[1] != "scan_enable" or enable[2]:
                    fail(f"{module.name} chain {number}: {name} SCE is not scan_enable")
                clocks.add(self.clock_root(module, connections["CLK"][0]))
                net = connections["SCD"][0]
            elif cell in self.modules and self.modules[cell].instances:
                inner = self.modules[cell]
                inner_number = int(BIT.match(inner.bits(pin)[position]).group(2))
                if pin != "scan_out":
                    fail(f"{module.name} chain {number} enters {name} at pin {pin}")
                enable = self.back(module, connections["scan_enable"][0])
                if enable[0] != "port" or enable[1] != "scan_enable" or enable[2]:
                    fail(f"{module.name} chain {number}: {name} scan_enable is not scan_enable")
                inner_length, inner_flops, inner_clocks, inner_inverted = self.chain(inner, inner_number)
                length += inner_length
                flops += [f"{name}/{flop}" for flop in inner_flops]
                inverted ^= inner_inverted
                for clock in inner_clocks:
                    port_net = connections[clock][0] if clock in connections else None
                    if port_net is None:
                        fail(f"{module.name} chain {number}: {name} clock {clock} is not a port")
                    clocks.add(self.clock_root(module, port_net))
                inner_in = inner.bits("scan_in")
                net = connections["scan_in"][inner_in.index(f"scan_in[{inner_number}]")]
            else:
                fail(f"{module.name} chain {number} passes through {cell} {name} pin {pin}")
        result = (length, flops, clocks, inverted)
        self.traced[key] = result
        return result


def main():
    parser = argparse.ArgumentParser(description="trace scan chains of a gate-level netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--library", action="append", default=[])
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    modules = parse_library(args.library)
    design_modules = parse_netlist(args.netlist)
    modules.update(design_modules)
    if args.top not in design_modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    design = Design(modules)

    chains = len(top.bits("scan_out"))
    lengths = []
    on_chains = set()
    for number in range(chains):
        length, flops, clocks, inverted = design.chain(top, number)
        if length == 0:
            fail(f"{top.name} chain {number} has no flops")
        if inverted:
            fail(f"{top.name} chain {number} inverts its data")
        if len(clocks) != 1:
            fail(f"{top.name} chain {number} mixes clocks {' '.join(sorted(clocks))}")
        duplicates = on_chains.intersection(flops)
        if duplicates or len(set(flops)) != len(flops):
            fail(f"{top.name} chain {number} repeats a flop")
        on_chains.update(flops)
        lengths.append(length)
        print(f"chain {number}: {length} flops on {clocks.pop()}")

    def scan_flops(module, prefix):
        count = 0
        for cell, name, connections in module.instances:
            if SCAN_FLOPS.match(cell):
                count += 1
                if f"{prefix}{name}" not in on_chains:
                    fail(f"scan flop {prefix}{name} is on no chain")
            elif cell in design_modules:
                count += scan_flops(design_modules[cell], f"{prefix}{name}/")
        return count

    total = scan_flops(top, "")
    for module in design_modules.values():
        plain = [name for cell, name, connections in module.instances if re.match(r"^sg13g2_(df|dlh|dll)", cell)]
        if plain:
            fail(f"{len(plain)} flops or latches of {module.name} are not scan flops, first {plain[0]}")
    print(f"{total} scan flops, all on the {chains} chains")

    with open(args.output, "w") as handle:
        handle.write("\n".join(str(length) for length in lengths) + "\n")


if __name__ == "__main__":
    main()
