#!/usr/bin/env python3
import argparse
import json
import random
import re
import subprocess
import sys

# Registers, clock gates, macros and the partition end a cone; every other kit cell is copied.
BOUNDARY = re.compile(r"^(sg13g2_(s?dfrbpq?|sdfbbp|dlh|dll|s?lgcp)\w*|RM_\w+|lpd_partition)$")

# Random patterns for the functional match, in segments. In each segment every register word (the bits
# of one name) sets its bits with a probability drawn from 1/2, 1/4, 3/4, 1/16, 15/16, 1/256 and 255/256,
# so that a condition on a whole word (a timer at zero, every slot over the threshold) meets random data
# on the others. A probability is an AND of fair random words, inverted or not.
SEGMENT_BITS = 1024
SEGMENT_COUNT = 64
LEVELS = [(1, False), (2, False), (2, True), (4, False), (4, True), (8, False), (8, True)]
PATTERN_BITS = SEGMENT_BITS * SEGMENT_COUNT
ALL_ONES = (1 << PATTERN_BITS) - 1


def tcl_word(text):
    return "{" + text + "}"


# The database keeps brackets of hierarchical instance names escaped.
def db_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def load_top(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"eco_cones.py: {path} must hold exactly one top module")
    return tops[0]


def drivers_of(top):
    drivers = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]")
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"eco_cones.py: cell {name} of type {cell['type']} has no port directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        drivers[bit] = ("cell", name, pin if len(bits) == 1 else f"{pin}[{index}]")
    return drivers


# LIBERTY FUNCTIONS
def read_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&|+^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise ValueError(f"unexpected text in function {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected {token} in function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in "(!" or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise ValueError(f"trailing text in function {text}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return ALL_ONES if tree[1] else 0
    if kind == "not":
        return ALL_ONES ^ evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def random_pattern(generator, levels):
    value = 0
    for index, (words, inverted) in enumerate(levels):
        bits = generator.getrandbits(SEGMENT_BITS)
        for _ in range(words - 1):
            bits &= generator.getrandbits(SEGMENT_BITS)
        if inverted:
            bits ^= (1 << SEGMENT_BITS) - 1
        value |= bits << (index * SEGMENT_BITS)
    return value


def word_of(key):
    return re.sub(r"\[\d+\]", "", key[1])


# PROOF
# Each match that the patterns propose is proved by z3 on both cones, written as SMT-LIB functions of the
# cone inputs. A match that z3 refutes or does not decide is dropped, and that net is copied.
def smt_cones(top, drivers, functions, sources, bits, prefix, variables, lines, written):
    cells = top["cells"]
    trees = {}

    def name_of(bit):
        if bit == "0":
            return "false"
        if bit == "1":
            return "true"
        driver = drivers[bit]
        key = ("port", driver[1]) if driver[0] == "port" else ("pin", plain_name(driver[1]), driver[2])
        if key in sources:
            return variables[key]
        return f"{prefix}{bit}"

    for root in bits:
        stack = [(root, False)]
        while stack:
            bit, expanded = stack.pop()
            name = name_of(bit)
            if not name.startswith(prefix) or name in written:
                continue
            _, cell_name, pin = drivers[bit]
            cell = cells[cell_name]
            inputs = {input_pin: input_bits[0] for input_pin, input_bits in cell["connections"].items()
                      if cell["port_directions"][input_pin] == "input" and len(input_bits) == 1}
            if not expanded:
                stack.append((bit, True))
                stack.extend((input_bit, False) for input_bit in inputs.values())
                continue
            tree_key = (cell["type"], pin)
            if tree_key not in trees:
                trees[tree_key] = compile_function(functions[cell["type"]][pin])

            def term(tree):
                kind = tree[0]
                if kind == "pin":
                    return name_of(inputs[tree[1]])
                if kind == "const":
                    return "true" if tree[1] else "false"
                if kind == "not":
                    return f"(not {term(tree[1])})"
                return f"({kind} {term(tree[1])} {term(tree[2])})"

            lines.append(f"(define-fun {name} () Bool {term(trees[tree_key])})")
            written.add(name)
    return name_of


def prove(pairs, top, drivers, start, start_drivers, functions, sources):
    variables = {key: f"v{number}" for number, key in enumerate(sorted(sources))}
    lines = ["(set-option :timeout 20000)"] + [f"(declare-const {name} Bool)" for name in variables.values()]
    written = set()
    new_name = smt_cones(top, drivers, functions, sources, [bit for bit, _ in pairs], "n", variables, lines, written)
    start_name = smt_cones(start, start_drivers, functions, sources, [bit for _, bit in pairs], "s", variables, lines, written)
    for new_bit, start_bit in pairs:
        lines.append(f"(push) (assert (not (= {new_name(new_bit)} {start_name(start_bit)}))) (check-sat) (pop)")
    try:
        result = subprocess.run(["z3", "-in", "-T:1800"], input="\n".join(lines) + "\n", capture_output=True,
                                text=True, timeout=2000)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"eco_cones.py: z3 did not run: {error}")
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat", "unknown") for answer in answers):
        sys.exit(f"eco_cones.py: z3 gave {len(answers)} answers to {len(pairs)} queries: {result.stdout[:400]} {result.stderr[:400]}")
    return answers


def simulate(top, drivers, functions, sources, wanted=None):
    """Patterns of every net bit whose fan-in ends at the given sources (leaf key to pattern) or at constants.
    With wanted, only the fan-in of those bits is computed."""
    cells = top["cells"]
    values = {"0": 0, "1": ALL_ONES}
    trees = {}
    unknown = set()

    def leaf_key(bit):
        driver = drivers.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return ("port", driver[1])
        return ("pin", plain_name(driver[1]), driver[2])

    def value_of(bit):
        if bit in values:
            return values[bit]
        if bit in unknown or bit in ("x", "z"):
            return None
        # Depth first without recursion, since cones run deep
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values or current in unknown:
                stack.pop()
                continue
            key = leaf_key(current)
            if key is None:
                unknown.add(current)
                stack.pop()
                continue
            if key in sources:
                values[current] = sources[key]
                stack.pop()
                continue
            driver = drivers[current]
            if driver[0] == "port":
                unknown.add(current)
                stack.pop()
                continue
            cell = cells[driver[1]]
            if BOUNDARY.match(cell["type"]) or cell["type"] not in functions or driver[2] not in functions[cell["type"]]:
                unknown.add(current)
                stack.pop()
                continue
            inputs = {pin: bits[0] for pin, bits in cell["connections"].items()
                      if cell["port_directions"][pin] == "input" and len(bits) == 1}
            pending = [input_bit for input_bit in inputs.values()
                       if input_bit not in values and input_bit not in unknown and input_bit not in ("x", "z")]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if any(input_bit not in values for input_bit in inputs.values()):
                unknown.add(current)
                continue
            tree_key = (cell["type"], driver[2])
            if tree_key not in trees:
                trees[tree_key] = compile_function(functions[cell["type"]][driver[2]])
            values[current] = evaluate(trees[tree_key], {pin: values[input_bit] for pin, input_bit in inputs.items()})
        return values.get(bit)

    for bit in (wanted if wanted is not None else list(drivers)):
        value_of(bit)
    return values


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of named registers, as Tcl data for eco_function.tcl")
    parser.add_argument("--netlist", required=True, help="flat netlist of the new revision, as Yosys JSON")
    parser.add_argument("--registers", required=True, help="file of register name patterns, one a line")
    parser.add_argument("--prefix", required=True, help="prefix of the new cell and net names")
    parser.add_argument("--start", help="netlist of the start database, as Yosys JSON: cones end at its equal nets")
    parser.add_argument("--liberty", help="Liberty file with the cells' functions, with --start")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.start) != bool(args.liberty):
        sys.exit("eco_cones.py: --start and --liberty go together")

    top = load_top(args.netlist)
    cells = top["cells"]
    drivers = drivers_of(top)

    patterns = []
    with open(args.registers) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                patterns.append(line)
    if not patterns:
        sys.exit(f"eco_cones.py: no register pattern in {args.registers}")

    # ENDPOINTS
    # Only * is a wildcard, since register names hold brackets.
    matchers = {pattern: re.compile(".*".join(re.escape(part) for part in pattern.split("*"))) for pattern in patterns}
    endpoints = []
    matched = set()
    for name, cell in sorted(cells.items()):
        if not BOUNDARY.match(cell["type"]) or not cell["type"].startswith("sg13g2_"):
            continue
        hits = [pattern for pattern in patterns if matchers[pattern].fullmatch(name)]
        if hits:
            matched.update(hits)
            endpoints.append(name)
    unmatched = [pattern for pattern in patterns if pattern not in matched]
    if unmatched:
        sys.exit(f"eco_cones.py: no register matches {' '.join(unmatched)}")

    def full_cone_leaves():
        leaves = set()
        work = [cells[name]["connections"]["D"][0] for name in endpoints]
        seen = set()
        while work:
            bit = work.pop()
            if bit in seen or bit in ("0", "1"):
                continue
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                sys.exit(f"eco_cones.py: bit {bit} has no driver")
            if driver[0] == "port":
                leaves.add(("port", driver[1]))
                continue
            cell = cells[driver[1]]
            if BOUNDARY.match(cell["type"]):
                leaves.add(("pin", driver[1], driver[2]))
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"][pin] == "input":
                    work.extend(bits)
        return leaves, seen

    # FUNCTIONAL MATCH
    # Both netlists are simulated on one set of random patterns at the cone's inputs. A net of the new
    # cone with the patterns of a net in the start netlist, once z3 proves the two equal, is taken from
    # the start netlist, so that only logic that differs is copied.
    start_nets = {}
    unchanged = []
    if args.start:
        functions = read_functions(args.liberty)
        start = load_top(args.start)
        start_drivers = drivers_of(start)
        leaf_keys, cone_bits = full_cone_leaves()
        generator = random.Random(1)
        words = sorted({word_of(key) for key in leaf_keys})
        word_levels = {word: [generator.choice(LEVELS) for _ in range(SEGMENT_COUNT)] for word in words}
        sources = {key: random_pattern(generator, word_levels[word_of(key)]) for key in sorted(leaf_keys)}
        new_values = simulate(top, drivers, functions, sources, wanted=sorted(bit for bit in cone_bits if isinstance(bit, int)))
        start_values = simulate(start, start_drivers, functions, sources)
        loads = {}
        for cell in start["cells"].values():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    for bit in bits:
                        loads[bit] = loads.get(bit, 0) + 1
        index = {}
        for bit, value in start_values.items():
            if not isinstance(bit, int) or value in (0, ALL_ONES):
                continue
            driver = start_drivers[bit]
            if driver[0] == "port":
                candidate = ("port", driver[1])
            else:
                candidate = ("pin", db_name(plain_name(driver[1])), driver[2])
            index.setdefault(value, []).append((loads.get(bit, 0), candidate, bit))
        proposed = {}
        for bit, value in sorted(new_values.items(), key=lambda item: str(item[0])):
            if isinstance(bit, int) and bit in cone_bits and value in index:
                proposed[bit] = min(index[value])
        pairs = sorted((bit, match[2]) for bit, match in proposed.items())
        answers = prove(pairs, top, drivers, start, start_drivers, functions, sources) if pairs else []
        for (bit, _), answer in zip(pairs, answers):
            if answer == "unsat":
                start_nets[bit] = proposed[bit][1]
        kept = []
        for name in endpoints:
            if cells[name]["connections"]["D"][0] in start_nets:
                unchanged.append(name)
            else:
                kept.append(name)
        endpoints = kept
        print(f"eco_cones.py: {len(start_values)} start net bits simulated, {len(pairs)} of {len(cone_bits)} cone nets "
              f"matched by patterns, {answers.count('unsat')} proved equal, {answers.count('sat')} refuted, "
              f"{answers.count('unknown')} undecided; {len(unchanged)} registers unchanged")

    # CONES
    copied = []
    seen = set()
    leaves = {}
    constants = {}
    work = []
    for name in endpoints:
        cell = cells[name]
        bits = cell["connections"]["D"]
        work.extend(bits)
    nets = {}

    # Nets of the new cone that are equal to one start net share one input.
    leaf_names = {}

    def leaf_of(bit, leaf):
        if leaf not in leaf_names:
            leaf_names[leaf] = f"leaf{bit}"
            leaves[leaf_names[leaf]] = leaf
        return leaf_names[leaf]

    def net_of(bit):
        if bit in ("0", "1"):
            constants.setdefault(bit, None)
            return f"const{bit}"
        if bit == "x" or bit == "z":
            sys.exit(f"eco_cones.py: an undriven bit ({bit}) in a copied cone")
        driver = drivers.get(bit)
        if driver is None:
            sys.exit(f"eco_cones.py: bit {bit} has no driver")
        if bit in start_nets:
            return leaf_of(bit, start_nets[bit])
        if driver[0] == "port":
            return leaf_of(bit, ("port", driver[1]))
        cell = cells[driver[1]]
        if BOUNDARY.match(cell["type"]):
            return leaf_of(bit, ("pin", db_name(driver[1]), driver[2]))
        nets.setdefault(bit, f"{args.prefix}n{len(nets)}")
        return f"new{bit}"

    while work:
        bit = work.pop()
        key = net_of(bit)
        if not key.startswith("new"):
            continue
        _, name, _ = drivers[bit]
        if name in seen:
            continue
        seen.add(name)
        copied.append(name)
        cell = cells[name]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                work.extend(bits)

    # TCL DATA
    lines = ["# Written by flow/scripts/eco_cones.py from " + args.netlist + (f" and {args.start}" if args.start else ""), ""]
    lines.append(f"set eco_prefix {tcl_word(args.prefix)}")
    lines.append("set eco_cells {")
    for name in sorted(copied):
        cell = cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                sys.exit(f"eco_cones.py: pin {pin} of {name} is {len(bits)} bits wide")
            bit = bits[0]
            key = net_of(bit) if not (isinstance(bit, int) and bit in nets) else f"new{bit}"
            pins.append(f"{pin} {key}")
        lines.append(f"  {{{tcl_word(name)} {cell['type']} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_leaves {")
    for key, leaf in sorted(leaves.items()):
        lines.append(f"  {key} {{{' '.join(tcl_word(part) for part in leaf)}}}")
    lines.append("}")
    lines.append("set eco_nets {")
    for bit, net in sorted(nets.items()):
        lines.append(f"  new{bit} {tcl_word(net)}")
    lines.append("}")
    lines.append("set eco_constants {" + " ".join(f"const{value}" for value in sorted(constants)) + "}")
    lines.append("set eco_endpoints {")
    for name in endpoints:
        bit = cells[name]["connections"]["D"][0]
        lines.append(f"  {{{tcl_word(db_name(name))} D {net_of(bit)}}}")
    lines.append("}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_cones.py: {len(endpoints)} registers, {len(copied)} cells, {len(nets)} nets, "
          f"{len(leaves)} leaves, {len(constants)} constants")


if __name__ == "__main__":
    main()
