#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from proofs import JOBS

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RTL = ROOT / "rtl"
TIME_LIMIT = 600


def source(name):
    return ROOT / name if "/" in name else RTL / name


# MUTANT COPY
def module_names(job):
    # A wrapper of the proofs' own is copied with the RTL modules that it holds.
    names = set()
    for path in list(RTL.glob("*.sv")) + [source(name) for name in job["files"]]:
        names.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    return names


def write_mutant(job, folder):
    names = module_names(job)
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    edited = False
    copies = []
    for name in job["files"]:
        text = source(name).read_text()
        if name == job.get("edit", ("",))[0]:
            for old, new in job["edit"][1:]:
                if text.count(old) != 1:
                    raise SystemExit(f"{job['name']}: the edit matches {text.count(old)} times in {name}")
                text = text.replace(old, new)
            edited = True
        text = pattern.sub(lambda match: match.group(1) + "_mutant", text)
        copy = folder / ("mutant_" + Path(name).name)
        copy.write_text(text)
        copies.append(copy)
    if "edit" in job and not edited:
        raise SystemExit(f"{job['name']}: {job['edit'][0]} is not among its files")
    return copies


# PORTS
def read_ports(job, folder):
    params = " ".join(f"-G {key}={value}" for key, value in job.get("params", {}).items())
    sources = " ".join(str(source(name)) for name in job["files"])
    out = folder / "ports.json"
    script = (f"read_verilog -sv -lib {HERE / 'sram_boxes.v'}; read_verilog -sv -lib {HERE / 'gate_box.v'}; "
              f"read_slang --ignore-assertions --top {job['top']} {params} {sources}; write_json {out}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"{job['name']}: yosys could not read the ports\n{result.stderr}")
    module = json.loads(out.read_text())["modules"][job["top"]]
    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]

    # named nets that hold register bits
    owners = {}
    for name, net in module["netnames"].items():
        if not net.get("hide_name"):
            for bit in net["bits"]:
                owners.setdefault(bit, set()).add(name)
    macros = [(name, cell["type"]) for name, cell in module["cells"].items() if cell["type"].startswith("RM_IHPSG13")]
    registers = set()
    for cell in module["cells"].values():
        if re.fullmatch(r"\$(a?l?dffe?|adffe?|sdff[ce]?e?|dffsre?)", cell["type"]):
            for bit in cell["connections"]["Q"]:
                registers |= owners.get(bit, set())
    return ports, sorted(registers), macros


# MITER
def macro_check(path, side):
    gold, gate = f"gold.{path}.{side}_", f"gate.{path}.{side}_"
    same = " & ".join(f"({gold}{pin} == {gate}{pin})" for pin in ("MEN", "WEN", "REN", "ADDR"))
    return f"({gold}MEN == {gate}MEN) & (!{gold}MEN | ({same} & (!{gold}WEN | ({gold}DIN == {gate}DIN))))"


def write_miter(job, folder, ports, registers, macros):
    params = ", ".join(f".{key}({value})" for key, value in job.get("params", {}).items())
    params = f" #({params})" if params else ""
    clock = job.get("clock", "clk")
    reset = job.get("reset", "rst_n")
    lines = ["`default_nettype none", "", "module miter ("]
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports if direction == "output"]
    free = inputs + [(name, width) for name, width in job.get("free", [])]
    lines.append(",\n".join(f"  input logic [{width - 1}:0] {name}" for name, width in free))
    lines.append(");")
    lines.append("")
    copies = (("gold", ""), ("gate", "_mutant")) if job["kind"] == "miter" else (("gold", ""),)
    for name, width in outputs:
        for copy, _ in copies:
            lines.append(f"  logic [{width - 1}:0] {copy}_{name};")
    lines.append("")
    for copy, suffix in copies:
        perturb = job.get("perturb", {}) if copy == "gate" else {}
        connections = [f"    .{name} ({perturb.get(name, name)})" for name, _ in inputs]
        connections += [f"    .{name} ({copy}_{name})" for name, _ in outputs]
        lines.append(f"  {job['top']}{suffix}{params} {copy} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    if job.get("multiclock"):
        lines.append("  // CLOCK AND INPUT TIMING")
        lines += ["  " + line for line in job.get("clocking", [f"formal_clock u_clock (.clk({clock}));"])]
        for name, width in free:
            if name != clock and name not in job.get("asynchronous", []):
                assert width <= 256, name
                lines.append(f"  formal_stable u_stable_{name} (.clk({clock}), .value(256'({name})));")
        lines.append("")

    # reset length and the first compared cycle
    lines += [
        "  // RESET",
        "  logic first = 1'b1;",
        "  logic released = 1'b0;",
        "  logic [4:0] low_cycles = 5'd0;",
        "  logic checking;",
        "",
        f"  assign checking = released | {reset};",
        "",
        f"  always_ff @(posedge {clock}) begin",
        "    first <= 1'b0;",
        "    released <= checking;",
        f"    low_cycles <= {reset} ? 5'd0 : (low_cycles == 5'd31 ? 5'd31 : low_cycles + 5'd1);",
        "  end",
        "",
        f"  formal_assume u_reset_first (.ok(!first | !{reset}));",
    ]
    if "asynchronous" not in job:
        lines.append(f"  formal_assume u_reset_length (.ok(low_cycles == 5'd0 | low_cycles >= 5'd{job['reset_cycles']} | !{reset}));")
    lines.append("")

    if job["kind"] == "miter":
        lines.append("  // A0 BOTH COPIES POWER UP IN ONE STATE")
        for number, name in enumerate(registers):
            lines.append(f"  formal_assume u_start_{number} (.ok(!first | (gold.{name} == gate.{name})));")
        lines.append("")

        # Both copies of a macro read the same word and must see the same accesses.
        lines.append("  // MACROS")
        for number, (path, kind) in enumerate(macros):
            for side in ("A", "B") if "_2P_" in kind else ("A",):
                lines.append(f"  formal_assume u_fresh_{number}{side} (.ok(gold.{path}.{side}_fresh == gate.{path}.{side}_fresh));")
                lines.append(f"  formal_assume u_output_{number}{side} (.ok(!first | (gold.{path}.{side}_DOUT == gate.{path}.{side}_DOUT)));")
                if job.get("multiclock"):
                    gold, gate = f"gold.{path}.{side}_", f"gate.{path}.{side}_"
                    pins = lambda copy: f"128'({{{copy}WEN, {copy}REN, {copy}ADDR, {copy}DIN & {{64{{{copy}WEN}}}}}})"
                    lines.append(f"  formal_macro_port u_access_{number}{side} (.enable(1'b1), .gold_clock({gold}CLK), "
                                 f".gate_clock({gate}CLK), .gold_select({gold}MEN), .gate_select({gate}MEN), "
                                 f".gold_pins({pins(gold)}), .gate_pins({pins(gate)}));")
                else:
                    lines.append(f"  formal_assert u_access_{number}{side} (.enable(1'b1), .ok({macro_check(path, side)}));")
        lines.append("")

    if job.get("monitor"):
        lines.append("  // MONITORS")
        lines += ["  " + line for line in job["monitor"].strip("\n").splitlines()]
        lines.append("")

    lines.append("  // ASSUMPTIONS")
    for number, (label, _source, condition) in enumerate(job.get("assume", [])):
        lines.append(f"  // {label}")
        lines.append(f"  formal_assume u_assume_{number} (.ok({condition}));")
    lines.append("")

    lines.append("  // OUTPUTS")
    window = "checking" if job.get("compare", "always") == "always" else f"checking & {reset}"
    for name, _ in outputs if job["kind"] == "miter" else []:
        lines.append(f"  formal_assert u_check_{name} (.enable({window}), .ok(gold_{name} == gate_{name}));")
    for number, condition in enumerate(job.get("assert_", [])):
        lines.append(f"  formal_assert u_property_{number} (.enable({window}), .ok({condition}));")
    lines.append("")
    lines.append("endmodule")
    lines.append("")
    lines.append("`default_nettype wire")
    path = folder / "miter.sv"
    path.write_text("\n".join(lines) + "\n")
    return path


# SBY
def write_sby(job, folder, sources):
    engine = job["engine"]
    gate = {"model": "gate_model.v", "open": "gate_open.v"}.get(job.get("gate"), "gate_box.v")
    lines = ["[options]", "mode prove", f"timeout {job.get('timeout', TIME_LIMIT)}"]
    if engine.startswith("smtbmc"):
        lines.append(f"depth {job.get('depth', 20)}")
    if job.get("multiclock"):
        lines.append("multiclock on")
    lines += ["", "[engines]", engine, "", "[script]"]
    lines.append(f"read_verilog -sv {'-lib ' if gate == 'gate_box.v' else ''}{gate}")
    lines.append("read_verilog -formal formal_clock.v")
    # The RTL's own concurrent assertions are left out, since the Slang frontend does not map them.
    lines.append("read_slang --ignore-assertions --top miter " + " ".join(path.name for path in sources))
    # The macro models' fresh read words are left undriven, and become free values here.
    lines.append("proc")
    lines.append("setundef -undriven -anyseq")
    lines.append("cutpoint -blackbox")
    lines.append("hierarchy -top miter")
    lines.append("flatten")
    lines.append("prep -top miter")
    files = [HERE / gate, HERE / "formal_clock.v"] + sources
    lines += ["", "[files]"] + [str(path) for path in files]
    path = folder / f"{job['name']}.sby"
    path.write_text("\n".join(lines) + "\n")
    return path


# COUNTEREXAMPLE
def read_vcd(path):
    names = {}
    scope = []
    values = {}
    step = -1
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            names.setdefault(words[3], ".".join(scope[1:] + [words[4]]))
        elif words[0].startswith("#"):
            # smtbmc writes a step every 10 time units and the falling clock between
            step = int(words[0][1:]) // 10
        elif words[0][0] == "b" and len(words) == 2 and words[1] in names:
            values.setdefault(names[words[1]], {})[step] = words[0][1:]
    return values, step


def show_trace(job, folder, log):
    traces = sorted(folder.glob(f"{job['name']}/engine_*/trace*.vcd"))
    if not traces:
        return []
    values, last = read_vcd(traces[0])
    failed = re.search(r"failed assertion .* step (\d+)", log)
    last = int(failed.group(1)) if failed else last
    module = json.loads((folder / "ports.json").read_text())["modules"][job["top"]]
    outputs = [name for name, port in module["ports"].items() if port["direction"] == "output"]

    def value(name, step):
        known = [point for point in values[name] if point <= step]
        bits = values[name][max(known)] if known else "x"
        if not set(bits) <= {"0", "1"}:
            return bits
        return str(int(bits, 2)) if len(bits) < 4 else hex(int(bits, 2))

    signals = [name for name in ("rst_n", "checking") + tuple(job.get("show", ())) if name in values]
    for name in outputs:
        if f"gold.{name}" in values and f"gate.{name}" in values:
            if value(f"gold.{name}", last) != value(f"gate.{name}", last):
                signals += [f"gold.{name}", f"gate.{name}"]

    # the last 24 steps, which hold the difference
    steps = range(max(0, last - 23), last + 1)
    width = max(len(name) for name in signals)
    lines = ["step".ljust(width) + " " + " ".join(f"{step:>3}" for step in steps)]
    for name in signals:
        lines.append(name.ljust(width) + " " + " ".join(f"{value(name, step):>3}" for step in steps))
    return lines


# RUN
def run(job, out):
    try:
        return run_sby(job, out)
    except (Exception, SystemExit) as error:
        return "ERROR", 0.0, [str(error)]


def run_sby(job, out):
    folder = out / job["name"]
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("mutant_*.sv"):
        old.unlink()
    copies = write_mutant(job, folder) if job["kind"] == "miter" else []
    miter = write_miter(job, folder, *read_ports(job, folder))
    sources = [HERE / "sram_models.sv"] + [source(name) for name in job["files"]] + copies + [miter]
    sby = write_sby(job, folder, sources)
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", sby.name], cwd=folder, capture_output=True, text=True,
                                timeout=job.get("timeout", TIME_LIMIT) + 120)
        log = result.stdout + result.stderr
        status = re.search(r"DONE \((\w+), rc=", log)
        status = status.group(1) if status else "ERROR"
    except subprocess.TimeoutExpired as timeout:
        log = (timeout.stdout or b"").decode() if isinstance(timeout.stdout, bytes) else (timeout.stdout or "")
        status = "TIMEOUT"
    seconds = time.time() - start
    (folder / "sby.log").write_text(log)
    tail = [line.strip() for line in log.splitlines() if "summary:" in line or "DONE" in line]
    tail = tail[-4:] or log.strip().splitlines()[-4:]
    if status == "FAIL":
        tail += show_trace(job, folder, log)
        (folder / "trace.txt").write_text("\n".join(tail) + "\n")
    return status, seconds, tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "proofs"))
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--rtl", help="the RTL folder whose modules the proofs read, rtl/ unless given")
    parser.add_argument("--depth", type=int, help="the candidate depth of every job that sets one, 6 unless given; "
                        "the derivative's proofs run at 4")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    global RTL
    if args.rtl:
        RTL = Path(args.rtl).resolve()
        if not (RTL / "lpd_top.sv").is_file():
            raise SystemExit(f"--rtl {args.rtl}: no lpd_top.sv there")
    print(f"proofs read the RTL in {RTL}", flush=True)
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    jobs = [job for job in JOBS if not args.names or job["name"] in args.names]
    if args.names and len(jobs) != len(args.names):
        raise SystemExit("unknown proof: " + " ".join(set(args.names) - {job["name"] for job in jobs}))
    if args.depth is not None:
        deepened = 0
        for job in jobs:
            params = job.get("params", {})
            for key in ("DEPTH", "CANDIDATE_DEPTH"):
                if key in params:
                    params[key] = args.depth
                    deepened += 1
        if deepened == 0:
            raise SystemExit(f"--depth {args.depth}: no chosen proof sets a candidate depth")
    print("candidate depth " + ", ".join(sorted({f"{job['name']}={value}" for job in jobs
                                                   for key, value in job.get("params", {}).items()
                                                   if key in ("DEPTH", "CANDIDATE_DEPTH")})) or "not set by any chosen proof",
          flush=True)

    # A proof passes on PASS; a fault case passes only on FAIL with a counterexample.
    misses = 0
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = [pool.submit(run, job, out) for job in jobs]
    for job, result in zip(jobs, results):
        status, seconds, tail = result.result()
        wanted = "FAIL" if job["expect"] == "counterexample" else "PASS"
        verdict = "ok" if status == wanted else "MISS"
        misses += verdict == "MISS"
        rows.append(f"{verdict:4}  {job['name']:16} {status:8} {seconds:6.0f} s  {job['engine']}")
        print(rows[-1], flush=True)
        for line in tail:
            print("      " + line)
    (out / "summary.txt").write_text("\n".join(rows) + "\n")
    print(f"{len(jobs) - misses} as expected, {misses} missed")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
