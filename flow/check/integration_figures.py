import argparse
import hashlib
import json
import os
import re
import sys


class Figures:
    def __init__(self, build):
        self.build = os.path.abspath(build)
        self.printed = 0
        self.missing = []

    # Paths under the build folder print as build/..., the way the notes name them
    def show(self, path):
        full = os.path.abspath(path)
        if full.startswith(self.build + os.sep):
            return "build/" + os.path.relpath(full, self.build)
        return path

    def sources(self, text):
        return ", ".join(self.show(part.strip()) for part in text.split(","))

    def put(self, name, value, source):
        print(f"{name:<40} {value}  [{self.sources(source)}]")
        self.printed += 1

    def miss(self, name, reason, source):
        print(f"{name:<40} MISSING: {reason}  [{self.sources(source)}]")
        self.missing.append(name)

    def heading(self, title):
        print(f"\n{title}")

    # Runs a reader that returns (name, value) pairs. A reader that fails turns every name it owes into MISSING,
    # and so does a source written before the database that it must come from.
    def read(self, names, source, reader, after=()):
        try:
            for database in after:
                if os.path.isfile(source) and os.path.getmtime(source) < os.path.getmtime(database):
                    raise ValueError(f"written before {self.show(database)}, so not of this build")
            pairs = reader()
        except Exception as error:
            if isinstance(error, OSError) and error.filename:
                reason = f"cannot read {error.filename}"
            elif isinstance(error, ValueError):
                reason = str(error)
            else:
                reason = f"{type(error).__name__}: {error}"
            for name in names:
                self.miss(name, reason, source)
            return
        found = [name for name, _ in pairs]
        for name, value in pairs:
            self.put(name, value, source)
        for name in names:
            if name not in found:
                self.miss(name, "not in the source", source)


# The report of an own check, or else the sign-off log that holds it
def first_existing(*paths):
    for path in paths:
        if os.path.isfile(path):
            return path
    return " or ".join(paths)


def bit_ranges(bits):
    if bits == [None]:
        return ""
    bits = sorted(set(bits))
    ranges = []
    start = last = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == last + 1:
            last = bit
            continue
        ranges.append(str(start) if start == last else f"{start}-{last}")
        start = last = bit
    return (" bits " if len(bits) > 1 else " bit ") + ", ".join(ranges)


def split_bit(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# SESSIONS
# Each OpenROAD session writes FIGURE, ERROR and DONE records, and the recipe writes its exit status beside them.
class Session:
    def __init__(self, folder, step):
        self.step = step
        self.log = os.path.join(folder, f"{step}.log")
        self.records = {}
        self.error = None
        self.done = False
        path = os.path.join(folder, f"{step}.txt")
        if not os.path.isfile(path):
            self.error = f"session {step} wrote no records, see {self.log}"
            return
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "FIGURE" and len(fields) == 4:
                    self.records[fields[1]] = (fields[2], fields[3])
                elif fields[0] == "ERROR" and len(fields) == 2:
                    self.error = fields[1]
                elif fields == ["DONE"]:
                    self.done = True
                else:
                    self.error = f"unparsed record '{line.strip()}' in {path}"
                    self.done = False
                    return
        status_path = os.path.join(folder, f"{step}.status")
        status = open(status_path).read().strip() if os.path.isfile(status_path) else "unknown"
        if self.done and status != "0":
            self.error = f"session {step} exited with status {status}, see {self.log}"
            self.done = False
        elif not self.done and self.error is None:
            self.error = f"session {step} ended without finishing (status {status}), see {self.log}"

    def put(self, figures, names, source):
        for name in names:
            if name in self.records:
                value, where = self.records[name]
                figures.put(name, value, where)
            else:
                figures.miss(name, self.error or f"session {self.step} gave no {name}", source)

    def matching(self, pattern):
        return [name for name in self.records if re.fullmatch(pattern, name)]


# LEF
def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and pin is None and not in_obs:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words == ["END"]:
                in_obs = False
            elif words[0] == "LAYER" and (pin is not None or in_obs):
                layer = words[1]
            elif words[0] == "RECT" and (pin is not None or in_obs):
                numbers = [float(word) for word in words[1:] if word != ";"]
                if len(numbers) != 4:
                    raise ValueError(f"{path}:{number}: unparsed RECT")
                if pin is not None:
                    pins[pin]["shapes"].append((layer, *numbers))
                else:
                    obstructions.setdefault(layer, []).append(tuple(numbers))
            elif words[0] == "POLYGON" and (pin is not None or in_obs):
                raise ValueError(f"{path}:{number}: polygon shapes are not read")
            elif pin is not None and words[0] in ("USE", "DIRECTION"):
                pins[pin][words[0].lower()] = words[1]
    if size is None or not pins:
        raise ValueError(f"{path} has no SIZE or no PIN")
    return size, pins, obstructions


def edges_of(rect, size):
    x1, y1, x2, y2 = rect
    width, height = size
    found = []
    if y2 >= height - 1e-3:
        found.append("north")
    if y1 <= 1e-3:
        found.append("south")
    if x2 >= width - 1e-3:
        found.append("east")
    if x1 <= 1e-3:
        found.append("west")
    return "+".join(found) or "inside"


def layer_order(layers):
    stack = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return sorted(layers, key=lambda layer: stack.index(layer) if layer in stack else len(stack))


def lef_pin_figures(path, prefix, per_bus):
    size, pins, obstructions = read_lef(path)
    pairs = [(f"{prefix}_outline", f"{size[0]:.2f} x {size[1]:.2f} um")]
    by_edge = {}
    by_bus = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            raise ValueError(f"{path}: pin {name} has no shape")
        places = sorted({(edges_of(shape[1:], size), shape[0]) for shape in pin["shapes"]})
        for edge, layer in places:
            by_edge.setdefault(edge, {}).setdefault(layer, set()).add(name)
        bus, bit = split_bit(name)
        for place in places:
            by_bus.setdefault(bus, {}).setdefault(place, []).append(bit)
    for edge in ("north", "south", "east", "west"):
        layers = by_edge.pop(edge, {})
        text = ", ".join(f"{len(names)} on {layer}" for layer, names in sorted(layers.items())) or "no pins"
        pairs.append((f"{prefix}_pins_{edge}", text))
    for edge, layers in sorted(by_edge.items()):
        pairs.append((f"{prefix}_pins_{edge}", ", ".join(f"{len(names)} on {layer}" for layer, names in sorted(layers.items()))))
    if per_bus:
        for bus, places in sorted(by_bus.items()):
            text = "; ".join(f"{edge} {layer}{bit_ranges(bits)}" for (edge, layer), bits in sorted(places.items()))
            pairs.append((f"{prefix}_pin_{bus}", text))

    # Supply pins: their layers and how many shapes run the whole width of the outline
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = layer_order({shape[0] for shape in pin["shapes"]})
        across = sum(1 for shape in pin["shapes"] if shape[1] <= 1e-3 and shape[3] >= size[0] - 1e-3)
        pairs.append((f"{prefix}_supply_{name}", f"{pin['use'].lower()} on {', '.join(layers)}, {len(pin['shapes'])} shapes,"
                      f" {across} across the whole width"))

    # Obstructions: the extent of each layer's shapes, against the outline
    extents = {}
    for layer, rects in obstructions.items():
        box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
        whole = box == (0.0, 0.0, size[0], size[1])
        text = f"{box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g}" + (" (whole outline)" if whole else "")
        extents.setdefault(text, []).append(layer)
    if not extents:
        raise ValueError(f"{path} has no obstruction")
    pairs.append((f"{prefix}_obstruction", "; ".join(f"{', '.join(layer_order(layers))} over {text}"
                                                    for text, layers in extents.items())))
    return pairs


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"(?:[^"\\]|\\.)*"|[{}():;,]|[^\s{}():;,"]+', text)


def liberty_group(tokens, index):
    items = []
    while tokens[index] != "}":
        name = tokens[index]
        index += 1
        if tokens[index] == ":":
            end = tokens.index(";", index)
            items.append(("attribute", name, " ".join(tokens[index + 1:end]).strip('"'), None))
            index = end + 1
        elif tokens[index] == "(":
            end = tokens.index(")", index)
            arguments = [token.strip('"') for token in tokens[index + 1:end] if token != ","]
            index = end + 1
            if tokens[index] == "{":
                children, index = liberty_group(tokens, index + 1)
                items.append(("group", name, arguments, children))
            else:
                items.append(("complex", name, arguments, None))
                if tokens[index] == ";":
                    index += 1
        else:
            raise ValueError(f"unparsed Liberty statement at '{name} {tokens[index]}'")
    return items, index + 1


def read_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read())
    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path} does not start with a library group")
    end = tokens.index(")")
    children, _ = liberty_group(tokens, end + 2)
    return children


def find_groups(items, kind, argument=None):
    for item in items:
        if item[0] != "group":
            continue
        if item[1] == kind and (argument is None or item[2] == [argument]):
            yield item
        yield from find_groups(item[3], kind, argument)


def attribute(items, name):
    for item in items:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return None


def complex_values(items, name):
    for item in items:
        if item[0] == "complex" and item[1] == name:
            return [float(value) for argument in item[2] for value in argument.replace(",", " ").split()]
    return None


def liberty_table(library, group):
    _, kind, arguments, items = group
    values = complex_values(items, "values")
    if values is None:
        raise ValueError(f"{kind} has no values")
    template = arguments[0] if arguments else "scalar"
    index = complex_values(items, "index_1")
    if index is None and template != "scalar":
        for found in find_groups(library, "lu_table_template", template):
            index = complex_values(found[3], "index_1")
    return template, index, values


def liberty_figures(path):
    library = read_liberty(path)
    units = {item[1]: item[2] for item in library if item[0] in ("attribute", "complex")}
    if units.get("time_unit") != "1ns" or units.get("capacitive_load_unit") != ["1", "pF"]:
        raise ValueError(f"{path}: time unit {units.get('time_unit')}, load unit {units.get('capacitive_load_unit')}, not 1ns and 1 pF")
    pairs = []

    # Clock to output at the smallest load of the table
    pins = list(find_groups(library, "pin", "event_valid[0]"))
    if len(pins) != 1:
        raise ValueError(f"{path}: {len(pins)} pins event_valid[0]")
    arcs = [group for group in find_groups(pins[0][3], "timing")
            if attribute(group[3], "related_pin") == "clk" and attribute(group[3], "timing_type") == "rising_edge"]
    if len(arcs) != 1:
        raise ValueError(f"{path}: {len(arcs)} clk rising_edge arcs to event_valid[0]")
    parts = []
    for edge in ("cell_rise", "cell_fall"):
        tables = [group for group in arcs[0][3] if group[0] == "group" and group[1] == edge]
        if len(tables) != 1:
            raise ValueError(f"{path}: no {edge} table for event_valid[0]")
        template, index, values = liberty_table(library, tables[0])
        if not index or len(index) != len(values):
            raise ValueError(f"{path}: {edge} of event_valid[0] is not a one-dimensional load table")
        smallest = index.index(min(index))
        parts.append(f"{edge.split('_')[1]} {values[smallest]:.3f} ns")
        where = f"load index_1 entry {smallest + 1} of {len(index)}, {index[smallest] * 1000:.1f} fF"
    pairs.append(("lib_slow_clk_to_event_valid0", f"{', '.join(parts)} at {where}"))

    # Hold requirement of a photon input at the clk edge
    pins = list(find_groups(library, "pin", "photon_data[0]"))
    if len(pins) != 1:
        raise ValueError(f"{path}: {len(pins)} pins photon_data[0]")
    for check in ("hold_rising", "setup_rising"):
        arcs = [group for group in find_groups(pins[0][3], "timing")
                if attribute(group[3], "related_pin") == "clk" and attribute(group[3], "timing_type") == check]
        if len(arcs) != 1:
            raise ValueError(f"{path}: {len(arcs)} clk {check} arcs at photon_data[0]")
        parts = []
        for edge in ("rise_constraint", "fall_constraint"):
            tables = [group for group in arcs[0][3] if group[0] == "group" and group[1] == edge]
            if len(tables) != 1:
                raise ValueError(f"{path}: no {edge} table at photon_data[0]")
            template, index, values = liberty_table(library, tables[0])
            if template == "scalar" and len(values) == 1:
                parts.append(f"{edge.split('_')[0]} {values[0]:.3f} ns")
                where = "scalar tables"
            else:
                parts.append(f"{edge.split('_')[0]} {values[0]:.3f} ns")
                where = f"first entry of the {template} table, index_1 {index[0] if index else 'none'}"
        pairs.append((f"lib_slow_photon_data0_{check.split('_')[0]}", f"{', '.join(parts)} after the clk pin's edge ({where})"
                      if check.startswith("hold") else f"{', '.join(parts)} ({where})"))
    return pairs


# REPORTS OF THE OWN CHECKS
def flat_clock_figures(path):
    with open(path) as handle:
        text = handle.read()
    # The sign-off log holds both corners, each from its mode and corner line
    sections = re.split(r"^(?=mode \w+, corner \w+$)", text, flags=re.M)
    section = [part for part in sections if part.startswith("mode func, corner slow")]
    if len(section) != 1:
        raise ValueError(f"{path} has {len(section)} sections of mode func, corner slow")
    section = section[0]
    pairs = []
    for clock in ("clk", "axi_aclk"):
        match = re.search(rf"^{clock}: \d+ registers.*?\n((?:  .*\n)*)", section, flags=re.M)
        if not match:
            raise ValueError(f"{path}: no {clock} line")
        top = re.search(r"^  top\s+(\d+) registers, min ([\d.]+) mean ([\d.]+) max ([\d.]+) ns", match.group(1), flags=re.M)
        if not top:
            raise ValueError(f"{path}: no top line under {clock}")
        pairs.append((f"flat_{clock}_top_mean_slow", f"{top.group(3)} ns over {top.group(1)} top registers"
                      f" (min {top.group(2)}, max {top.group(4)} ns), midway without derate"))
    verdict = re.search(r"^(PASS|FAIL)  flat clock func slow.*$", section, flags=re.M)
    if not verdict:
        raise ValueError(f"{path}: no verdict line for func slow")
    pairs.append(("flat_clock_verdict_slow", verdict.group(0)))
    return pairs


def chain_figures(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or not all(line.isdigit() for line in lines):
        raise ValueError(f"{path}: a line is not a flop count")
    lengths = [int(line) for line in lines]
    pairs = [("scan_chains", str(len(lengths)))]
    pairs += [(f"scan_chain_{index}_flops", str(length)) for index, length in enumerate(lengths)]
    longest = max(lengths)
    pairs.append(("scan_longest_shift", f"{longest} cycles, {longest * 40e-3:.2f} us at 25 MHz"
                  f" (chain {lengths.index(longest)})"))
    return pairs


def partition_chain_figures(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if not lines or not all(line.isdigit() for line in lines):
        raise ValueError(f"{path}: a line is not a flop count")
    return [("scan_partition_chains", f"{len(lines)} chains of {', '.join(lines)} flops")]


# The partition's abstract views, which the timing sessions read, as make handoff-partition accepts them
def abstract_figures(path):
    with open(path) as handle:
        sources = re.findall(r"^parasitics of (\S+) from", handle.read(), flags=re.M)
    if sources != ["6_final"] * 3:
        raise ValueError(f"{path}: views written from {sources or 'nothing'}, not from 6_final at all three corners")
    return [("partition_views", "abstract views written from 6_final at all three corners")]


def plain_file_figures(path, pattern, name):
    with open(path) as handle:
        for line in handle:
            if re.match(pattern, line):
                return [(name, line.strip())]
    raise ValueError(f"no line matching '{pattern}' in {path}")


def signoff_figures(path, level, database):
    with open(path) as handle:
        report = json.load(handle)
    with open(database, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    # The derivative's levels are signed off from build/lpd_partition_depth4 and build/lpd_top_depth4,
    # not from the folders that its view links, so the run is known by the database's digest.
    runs = [name for name, value in report["inputs"].items() if name.endswith("/6_final.odb") and value == digest]
    if not runs:
        raise ValueError(f"{path} was not run on {database}")
    figures = report["figures"]
    pairs = [(f"signoff_{level}", f"{report['verdict']}, release {str(report['release']).lower()},"
              f" not run {report['not_run'] or 'none'}")]
    items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    for rail in ("VDD", "VSS"):
        text = items[f"drop/{rail}"]
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV", text)
        if not match:
            raise ValueError(f"{path}: unparsed drop/{rail} '{text}'")
        pairs.append((f"ir_drop_{level}_{rail}", f"{float(match.group(1)):.3f} % ({match.group(3)} mV), limit {match.group(2)} %"))
    pairs.append((f"signoff_power_{level}", f"{figures['power_mw']:.2f} mW on the workload, of which"
                  f" {figures['macro_power_mw']:.2f} mW in macros"))
    return pairs


def power_figures(path):
    with open(path) as handle:
        text = handle.read()
    values = dict(re.findall(r"^FIGURE (power_\w+) (\S+)$", text, flags=re.M))
    corners = sorted(set(re.findall(r"library (\S+)$", text, flags=re.M)))
    verdict = re.search(r"^(PASS|FAIL)  power_idle_pct.*$", text, flags=re.M)
    if not verdict:
        raise ValueError(f"{path}: no power_idle_pct verdict")
    return [
        ("power_full_load_cells", f"{float(values['power_load_mw']):.2f} mW ({', '.join(corners)})"),
        ("power_full_load_sram", f"{float(values['power_sram_load_mw']):.2f} mW"),
        ("power_idle_cells", f"{float(values['power_idle_mw']):.2f} mW, {values['power_idle_pct']} % of full load"),
        ("power_idle_verdict", verdict.group(0)),
    ]


def layer_rc_figures(path):
    pairs = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            layer = re.fullmatch(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*;#\s*(.*)", line)
            via = re.fullmatch(r"set_layer_rc -via (\S+) -resistance (\S+)", line)
            wire = re.fullmatch(r"set_wire_rc -(\w+) -resistance (\S+) -capacitance (\S+)\s*;#\s*(.*)", line)
            # kOhm and pF per um, as the platform's own file writes them
            if layer:
                pairs.append((f"layer_rc_{layer.group(1)}", f"{float(layer.group(2)) * 1e3:.3f} ohm/um,"
                              f" {float(layer.group(3)) * 1e3:.3f} fF/um ({layer.group(4)})"))
            elif via:
                pairs.append((f"via_r_{via.group(1)}", f"{float(via.group(2)) * 1e3:.1f} ohm"))
            elif wire:
                pairs.append((f"wire_rc_{wire.group(1)}", f"{float(wire.group(2)) * 1e3:.3f} ohm/um,"
                              f" {float(wire.group(3)) * 1e3:.3f} fF/um ({wire.group(4)})"))
            else:
                raise ValueError(f"{path}: unparsed line '{line}'")
    return pairs


def margin_figures(path):
    pairs = []
    reason = ""
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("# Generated") or not line:
                continue
            if line.startswith("#"):
                reason = line.lstrip("# ")
                continue
            match = re.fullmatch(r"set ::setup_margin\((\w+)\) (\S+)", line)
            if not match:
                raise ValueError(f"{path}: unparsed line '{line}'")
            pairs.append((f"stage_margin_{match.group(1)}", f"{float(match.group(2)):.2f} ns ({reason})"))
    return pairs


def cell_list_figures(path, name):
    with open(path) as handle:
        cells = [match.group(1) for match in (re.match(r"(sg13g2_\w+)", line) for line in handle) if match]
    if not cells:
        raise ValueError(f"{path} lists no cell")
    return [(name, f"{len(cells)} cells: {' '.join(cells)}")]


def correlation_figures(path, level):
    with open(path) as handle:
        text = handle.read()
    values = dict(re.findall(r"^FIGURE (correlation_\w+) (\S+)$", text, flags=re.M))
    within = re.search(r"^endpoints within ([\d.]+) ns \(.*\): (\d+) of (\d+)$", text, flags=re.M)
    verdicts = re.findall(r"^(PASS|FAIL)  (correlation_\w+)", text, flags=re.M)
    if not within or len(verdicts) != 2:
        raise ValueError(f"{path}: no endpoint count or not two verdicts")
    return [(f"correlation_{level}", f"{values['correlation_within_pct']} % of endpoints within {within.group(1)} ns"
             f" ({within.group(2)} of {within.group(3)}), {values['correlation_new_failures']} new failures after extraction,"
             f" {', '.join(f'{name} {verdict}' for verdict, name in verdicts)}")]


def shift_sdc_figures(path):
    with open(path) as handle:
        text = handle.read()
    periods = re.findall(r"^create_clock -name (\S+) -period (\S+)", text, flags=re.M)
    delays = sorted(set(re.findall(r"^set_(?:input|output)_delay .*-max (\S+)", text, flags=re.M)))
    if not periods or not delays:
        raise ValueError(f"{path}: no clock or no maximum port delay")
    pairs = [(f"shift_clock_period_{name}", f"{float(period):.3f} ns") for name, period in periods]
    pairs.append(("shift_port_delay_max", ", ".join(f"{float(delay):.3f} ns" for delay in delays)))
    return pairs


# The constraints read against the copy that the build handed off, comments aside
def same_constraints_figures(path, copy):
    def commands(name):
        with open(name) as handle:
            return [line.strip() for line in handle if line.strip() and not line.lstrip().startswith("#")]
    with open(path) as first, open(copy) as second:
        same_text = first.read() == second.read()
    if commands(path) != commands(copy):
        raise ValueError(f"{path} differs from {copy}, so the figures would not be those of the build")
    return [("constraints_as_handed_off", "identical" if same_text else "same commands, comments differ")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--correlation-build", help="build folder whose correlation is read; default --build")
    arguments = parser.parse_args()
    build = arguments.build
    figures = Figures(build)
    sessions = {step: Session(arguments.sessions, step) for step in ("layout", "slow", "typ", "fast")}
    top_odb = os.path.join(build, "lpd_top/6_final.odb")
    partition_odb = os.path.join(build, "lpd_partition/6_final.odb")
    both = (top_odb, partition_odb)
    corners = ("slow", "typ", "fast")
    session_source = {corner: f"{top_odb}, {os.path.join(build, 'lpd_top', '6_final.spef' if corner == 'typ' else f'6_final_{corner}.spef')},"
                      f" {os.path.join(build, 'lpd_partition/abstract', f'lpd_partition_{corner}.lib')}" for corner in corners}

    print(f"build = {os.path.abspath(build)}")
    commit = os.path.join(build, "checks/signoff.commit")
    print(f"commit of the build: {open(commit).read().strip() if os.path.isfile(commit) else 'not recorded (no build/checks/signoff.commit)'}")

    figures.heading("BLOCK")
    sessions["layout"].put(figures, ["die_size", "die_area"], top_odb)

    figures.heading("PINS AND OBSTRUCTIONS, TOP")
    top_lef = os.path.join(build, "handoff/lpd_top/lpd_top.lef")
    figures.read([f"top_lef_pins_{edge}" for edge in ("north", "south", "east", "west")] + ["top_lef_obstruction"],
                 top_lef, lambda: lef_pin_figures(top_lef, "top_lef", True), after=[top_odb])

    figures.heading("PINS AND OBSTRUCTIONS, PARTITION")
    partition_lef = os.path.join(build, "handoff/lpd_partition/lpd_partition.lef")
    figures.read(["partition_lef_obstruction"], partition_lef, lambda: lef_pin_figures(partition_lef, "partition_lef", False),
                 after=[partition_odb])

    figures.heading("PORT TIMING, FUNCTIONAL MODE")
    sdc_source = f"{arguments.sdc}, {top_odb}"
    figures.read(["constraints_as_handed_off"], f"{arguments.sdc}, {os.path.join(build, 'handoff/lpd_top/lpd_top.func.sdc')}",
                 lambda: same_constraints_figures(arguments.sdc, os.path.join(build, "handoff/lpd_top/lpd_top.func.sdc")))
    slow = sessions["slow"]
    sessions["slow"].put(figures, ["clock_period_clk", "clock_period_axi_aclk"], sdc_source)
    delays = slow.matching(r"port_delay_.*") or ["port_delay_*"]
    slow.put(figures, delays + (slow.matching(r"max_delay_.*") or ["max_delay_*"]) + ["output_load", "input_driving_cell"], sdc_source)

    figures.heading("PORT TIMING, SCAN SHIFT")
    figures.read(["shift_clock_period_clk", "shift_clock_period_axi_aclk", "shift_port_delay_max"], arguments.shift_sdc,
                 lambda: shift_sdc_figures(arguments.shift_sdc))

    figures.heading("PATHS BETWEEN THE CLOCK DOMAINS")
    for corner in ("fast", "slow", "typ"):
        sessions[corner].put(figures, [f"{check}_{start}_to_{end}_{corner}" for check in ("hold", "setup")
                                       for start, end in (("axi_aclk", "clk"), ("clk", "axi_aclk"))], session_source[corner])

    figures.heading("CLOCK LATENCY AT THE REFERENCE REGISTER, FUNCTIONAL MODE")
    abstract_log = os.path.join(build, "lpd_partition/logs/6_abstract.log")
    figures.read(["partition_views"], abstract_log, lambda: abstract_figures(abstract_log), after=[partition_odb])
    for corner in corners:
        sessions[corner].put(figures, [f"clock_{kind}_{clock}_{corner}" for clock in ("clk", "axi_aclk")
                                       for kind in ("reference", "latency", "mean")], session_source[corner])
    slow.put(figures, ["event_word_at_pin_slow"], session_source["slow"])

    figures.heading("LIBERTY VIEW OF THE TOP, SLOW")
    top_lib = os.path.join(build, "handoff/lpd_top/lpd_top_slow.lib")
    figures.read(["lib_slow_clk_to_event_valid0", "lib_slow_photon_data0_hold", "lib_slow_photon_data0_setup"], top_lib,
                 lambda: liberty_figures(top_lib), after=[top_odb])

    figures.heading("FLAT CLOCK TIMING")
    flat = first_existing(os.path.join(build, "flat/clock_func_slow.txt"), os.path.join(build, "checks/signoff.flat-clock.log"))
    figures.read(["flat_clk_top_mean_slow", "flat_axi_aclk_top_mean_slow", "flat_clock_verdict_slow"], flat,
                 lambda: flat_clock_figures(flat), after=both)

    figures.heading("SUPPLY")
    sessions["layout"].put(figures, ["tm2_strap_width", "tm2_strap_span", "tm2_strap_count_VSS", "tm2_strap_first_VSS",
                                     "tm2_strap_pitch_VSS", "tm2_strap_count_VDD", "tm2_strap_first_VDD", "tm2_strap_pitch_VDD",
                                     "tm2_strap_vdd_above_vss"], top_odb)
    for level in ("lpd_partition", "lpd_top"):
        report = os.path.join(build, "signoff", level, "report.json")
        figures.read([f"signoff_{level}", f"ir_drop_{level}_VDD", f"ir_drop_{level}_VSS", f"signoff_power_{level}"], report,
                     lambda: signoff_figures(report, level, os.path.join(build, level, "6_final.odb")))
    power = first_existing(os.path.join(build, "power/power_idle.txt"), os.path.join(build, "checks/signoff.power-idle.log"))
    figures.read(["power_full_load_cells", "power_full_load_sram", "power_idle_cells", "power_idle_verdict"], power,
                 lambda: power_figures(power), after=both)

    figures.heading("SCAN")
    chains = os.path.join(build, "sim/scan_top.chains")
    figures.read(["scan_chains", "scan_longest_shift"], chains, lambda: chain_figures(chains), after=both)
    scan_log = os.path.join(build, "sim/scan_top.log")
    figures.read(["scan_shift_top"], scan_log, lambda: plain_file_figures(scan_log, r"scan shift (PASS|FAIL)", "scan_shift_top"),
                 after=both)
    partition_chains = os.path.join(build, "sim/scan_partition.chains")
    figures.read(["scan_partition_chains"], partition_chains, lambda: partition_chain_figures(partition_chains),
                 after=[partition_odb])

    figures.heading("PLATFORM")
    tech = os.path.join(build, "tech")
    figures.read(["layer_rc_Metal1", "layer_rc_TopMetal2", "wire_rc_signal", "wire_rc_clock"], os.path.join(tech, "layer_rc.tcl"),
                 lambda: layer_rc_figures(os.path.join(tech, "layer_rc.tcl")))
    figures.read([f"stage_margin_{stage}" for stage in ("place", "cts", "grt", "route")], os.path.join(tech, "margins.tcl"),
                 lambda: margin_figures(os.path.join(tech, "margins.tcl")))
    figures.read(["dont_use_cells"], os.path.join(tech, "dont_use.txt"),
                 lambda: cell_list_figures(os.path.join(tech, "dont_use.txt"), "dont_use_cells"))
    figures.read(["clock_cells"], os.path.join(tech, "clock_cells.txt"),
                 lambda: cell_list_figures(os.path.join(tech, "clock_cells.txt"), "clock_cells"))

    figures.heading("CORRELATION")
    # An ECO has no estimate stage, so the correlation of the build that it started from stands for it.
    correlation_build = arguments.correlation_build or build
    for level, target in (("lpd_partition", "partition"), ("lpd_top", "top")):
        report = first_existing(os.path.join(correlation_build, "correlation", level, "correlation.txt"),
                                os.path.join(correlation_build, f"checks/signoff.correlation-{target}.log"))
        figures.read([f"correlation_{level}"], report, lambda: correlation_figures(report, level),
                     after=[os.path.join(correlation_build, level, "6_final.odb")])

    # A session that did not finish fails even when its figures came out
    for step, session in sessions.items():
        if not session.done:
            figures.miss(f"session_{step}", session.error, session.log)

    print()
    if figures.missing:
        print(f"FAIL  integration figures: {len(figures.missing)} missing ({', '.join(figures.missing[:8])}"
              f"{' and more' if len(figures.missing) > 8 else ''}), {figures.printed} printed")
        return 1
    print(f"PASS  integration figures: {figures.printed} printed, none missing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
