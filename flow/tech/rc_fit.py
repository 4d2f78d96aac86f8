#!/usr/bin/env python3
import argparse
import csv
import os
import sys
from pathlib import Path

import numpy

from generate import kit_rc

PIN_DOMINANCE = 2.0  # pin over wire capacitance above which a net is left out
MINIMUM_SHARE = 0.01  # of the fitted nets' global-route length, for a layer to be fitted
MOSTLY_ON = 0.8  # share of a net's length on one layer, for that layer's quality figures


def fail(message):
    sys.exit(f"rc_fit.py: {message}")


def read_nets(path):
    if not path.is_file():
        fail(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2:
        fail(f"{path} has no nets")
    header = rows[0]
    layers = [name[:-3] for name in header if name.endswith("_um")]
    vias = [name[:-6] for name in header if name.endswith("_count")]
    needed = ["net", "type", "pins", "pin_cap_ff", "wire_cap_ff", "resistance_ohm"]
    if header[:6] != needed or len(header) != 6 + len(layers) + len(vias):
        fail(f"{path}: unexpected columns {header}")
    names, types, numbers = [], [], []
    for line, row in enumerate(rows[1:], start=2):
        if len(row) != len(header) or row[1] not in ("signal", "clock"):
            fail(f"{path}:{line}: cannot read {row}")
        try:
            numbers.append([float(value) for value in row[2:]])
        except ValueError:
            fail(f"{path}:{line}: cannot read {row}")
        names.append(row[0])
        types.append(row[1])
    numbers = numpy.array(numbers)
    return {
        "names": names,
        "types": numpy.array(types),
        "pin_cap": numbers[:, 1],
        "wire_cap": numbers[:, 2],
        "resistance": numbers[:, 3],
        "lengths": numbers[:, 4:4 + len(layers)],
        "vias": numbers[:, 4 + len(layers):],
        "layers": layers,
        "via_names": vias,
    }


def solve(lengths, target):
    coefficients = numpy.linalg.lstsq(lengths, target, rcond=None)[0]
    return coefficients


def quality(predicted, extracted):
    residual = numpy.sum((extracted - predicted) ** 2)
    spread = numpy.sum((extracted - extracted.mean()) ** 2)
    relative = numpy.abs(predicted - extracted) / extracted
    return 1.0 - residual / spread, numpy.median(relative), numpy.percentile(relative, 95)


def quality_text(predicted, extracted):
    if len(extracted) < 2:
        return f"{len(extracted):6d} nets, too few to judge"
    r2, median, high = quality(predicted, extracted)
    return f"{len(extracted):6d} nets, R2 {r2:6.3f}, median {median * 100:5.1f} %, 95th percentile {high * 100:6.1f} %"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("nets", type=Path)
    parser.add_argument("table", type=Path)
    parser.add_argument("report", type=Path)
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
    kit_layers, kit_vias, kit_wires = kit_rc(platform)
    nets = read_nets(args.nets)
    layers = nets["layers"]
    missing = [name for name in layers if name not in kit_layers] + \
              [name for name in nets["via_names"] if name not in kit_vias]
    if missing:
        fail(f"no kit RC for {missing}")

    # NETS
    # A net whose Liberty pin capacitance is over twice its extracted wire capacitance is left out. Its delay
    # hardly depends on the wire, and the capacitance of its pin access and stubs is not proportional to length.
    kept = nets["pin_cap"] <= PIN_DOMINANCE * nets["wire_cap"]
    lengths = nets["lengths"][kept]
    wire_cap = nets["wire_cap"][kept]
    resistance = nets["resistance"][kept]
    vias = nets["vias"][kept]
    types = nets["types"][kept]
    if kept.sum() < 100:
        fail(f"only {kept.sum()} nets whose wire capacitance is not dominated by their pins")

    # LAYERS
    # Layers with too little routed length keep the kit's values, and their share is taken off before the fit.
    share = lengths.sum(axis=0) / lengths.sum()
    fitted = share >= MINIMUM_SHARE
    kit_r = numpy.array([kit_layers[name][0] for name in layers]) * 1000.0
    kit_c = numpy.array([kit_layers[name][1] for name in layers]) * 1000.0
    via_r = numpy.array([kit_vias[name] for name in nets["via_names"]]) * 1000.0

    # CAPACITANCE
    # The SPEF holds wire capacitance only (PIN_CAP NONE), coupling included, in fF.
    cap_target = wire_cap - lengths[:, ~fitted] @ kit_c[~fitted]
    fit_c = kit_c.copy()
    fit_c[fitted] = solve(lengths[:, fitted], cap_target)

    # RESISTANCE
    # The sum of the net's SPEF resistors, less its vias at the kit's via resistance, in ohm.
    resistive = resistance > 0
    res_target = resistance - vias @ via_r - lengths[:, ~fitted] @ kit_r[~fitted]
    fit_r = kit_r.copy()
    fit_r[fitted] = solve(lengths[resistive][:, fitted], res_target[resistive])
    negative = [name for name, r, c, chosen in zip(layers, fit_r, fit_c, fitted) if chosen and (r <= 0 or c <= 0)]
    if negative:
        fail(f"fit gives a value at or below zero on {negative}")

    # WIRE RC
    # One value per um for all layers, for wires without layer assignment; resistance includes the vias.
    total = lengths.sum(axis=1)
    wire_fits = {}
    for kind in ("signal", "clock"):
        chosen = (types == kind) & (total > 0)
        if chosen.sum() < 10:
            fail(f"only {chosen.sum()} {kind} nets to fit the wire RC")
        c = solve(total[chosen, None], wire_cap[chosen])[0]
        chosen_r = chosen & resistive
        r = solve(total[chosen_r, None], resistance[chosen_r])[0]
        wire_fits[kind] = (r, c, chosen, chosen_r)

    # TABLE
    # The set-up may only tighten the kit, so each wire keeps the larger of its fitted value and the tech
    # LEF's value at minimum width.
    # The fitted values stand beside them for the record.
    lines = [
        "# Generated by flow/tech/rc_fit.py from OpenRCX extraction of the routed lpd_partition (6_final_slow.spef, kit rules at the slow corner);"
        " regenerate with make rc-fit.",
        "# Each wire keeps the larger of its fitted value and the tech LEF's value at minimum width; the fitted values follow for the record.",
        "# wire\tresistance_kohm_per_um\tcapacitance_pf_per_um\tfitted_resistance_kohm_per_um\t"
        "fitted_capacitance_pf_per_um\tnets\tlength_um",
    ]

    def row(name, r, c, kit, nets_count, length):
        kept_r = max(r, kit[0] * 1000.0)
        kept_c = max(c, kit[1] * 1000.0)
        return (f"{name}\t{kept_r / 1000.0:.5e}\t{kept_c / 1000.0:.5e}\t{r / 1000.0:.5e}\t{c / 1000.0:.5e}\t"
                f"{nets_count}\t{length:.0f}")

    for index, name in enumerate(layers):
        if fitted[index]:
            carrying = int((lengths[:, index] > 0).sum())
            lines.append(row(name, fit_r[index], fit_c[index], kit_layers[name], carrying, lengths[:, index].sum()))
    for kind, (r, c, chosen, chosen_r) in wire_fits.items():
        lines.append(row(kind, r, c, kit_wires[kind], int(chosen.sum()), total[chosen].sum()))
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(lines) + "\n")

    # REPORT
    predicted_c = lengths @ fit_c
    predicted_r = vias @ via_r + lengths @ fit_r
    every_c = nets["lengths"] @ fit_c
    report = [
        f"nets {len(nets['names'])} routed signal and clock nets, {int(kept.sum())} fitted, "
        f"{int((~kept).sum())} left out with Liberty pin capacitance over {PIN_DOMINANCE:g} times the extracted "
        "wire capacitance",
        "capacitance: SPEF wire capacitance (no pin capacitance, coupling included) against global-route length per layer",
        "resistance: sum of SPEF resistors less vias at the kit's via resistance, against global-route length per layer",
        f"layers fitted where they carry at least {MINIMUM_SHARE * 100:.0f} % of the fitted nets' global-route length; "
        "the others keep the kit's values",
        "",
        f"{'layer':10s} {'length':>8s} {'kit R':>10s} {'fit R':>10s} {'kept R':>10s} {'kit C':>10s} {'fit C':>10s} "
        f"{'kept C':>10s}",
        f"{'':10s} {'share':>8s} {'ohm/um':>10s} {'ohm/um':>10s} {'ohm/um':>10s} {'fF/um':>10s} {'fF/um':>10s} "
        f"{'fF/um':>10s}",
    ]
    for index, name in enumerate(layers):
        fit_text_r = f"{fit_r[index]:10.4f}" if fitted[index] else f"{'kit':>10s}"
        fit_text_c = f"{fit_c[index]:10.4f}" if fitted[index] else f"{'kit':>10s}"
        report.append(f"{name:10s} {share[index] * 100:7.1f}% {kit_r[index]:10.4f} {fit_text_r} "
                      f"{max(fit_r[index], kit_r[index]):10.4f} {kit_c[index]:10.4f} {fit_text_c} "
                      f"{max(fit_c[index], kit_c[index]):10.4f}")
    report += [
        "",
        "goodness of fit, relative error |fit - extracted| / extracted",
        f"capacitance, fitted nets            {quality_text(predicted_c, wire_cap)}",
        f"capacitance, every routed net       {quality_text(every_c, nets['wire_cap'])}",
        f"resistance, fitted nets             {quality_text(predicted_r[resistive], resistance[resistive])}",
        f"nets with at least {MOSTLY_ON * 100:.0f} % of their length on one layer:",
    ]
    for index, name in enumerate(layers):
        if not fitted[index]:
            continue
        mostly = (lengths[:, index] >= MOSTLY_ON * total) & (total > 0)
        mostly_r = mostly & resistive
        report.append(f"{name:10s} capacitance {quality_text(predicted_c[mostly], wire_cap[mostly])}")
        report.append(f"{name:10s} resistance  {quality_text(predicted_r[mostly_r], resistance[mostly_r])}")
    report += ["", "wire RC (set_wire_rc), resistance including vias:"]
    for kind, (r, c, chosen, chosen_r) in wire_fits.items():
        kit_text = f"kit {kit_wires[kind][0] * 1000.0:.4f} ohm/um, {kit_wires[kind][1] * 1000.0:.4f} fF/um"
        report.append(f"{kind:6s} fit {r:.4f} ohm/um, {c:.4f} fF/um ({kit_text})")
        report.append(f"{kind:6s} capacitance {quality_text(c * total[chosen], wire_cap[chosen])}")
        report.append(f"{kind:6s} resistance  {quality_text(r * total[chosen_r], resistance[chosen_r])}")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
