#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys

import numpy as np

# Platform values that the flow used before, in kohm/um and pF/um.
PLATFORM = {
    "Metal1": (8.54576e-03, 1e-10),
    "Metal2": (2.53519e-03, 1.69121e-04),
    "Metal3": (1.54329e-03, 1.82832e-04),
    "Metal4": (6.31424e-04, 1.66454e-04),
    "Metal5": (6.84051e-04, 8.57431e-05),
}
PLATFORM_VIAS = {"Via1": 2e-3, "Via2": 2e-3, "Via3": 2e-3, "Via4": 2e-3, "TopVia1": 0.4e-3, "TopVia2": 0.22e-3}
LONG_NET = 200.0  # um, for the relative error figures


def fail(message):
    sys.exit(f"fit.py: {message}")


# SPEF
def read_spef(path):
    nets = {}
    names = {}
    units = {}
    section = None
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*C_UNIT", "*R_UNIT"):
                units[key] = " ".join(words[1:])
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                if len(words) != 3:
                    fail(f"{path}:{number}: unparsed net header: {line.strip()}")
                net = names.get(words[1], words[1]).replace("\\", "")
                if net in nets:
                    fail(f"{path}:{number}: {net} appears twice")
                nets[net] = [float(words[2]), 0.0, 0]
                section = None
            elif key == "*END":
                net = None
                section = None
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif section == "map":
                if len(words) != 2 or not key.startswith("*"):
                    section = None
                    continue
                names[key] = words[1]
            elif section == "res":
                if len(words) != 4:
                    fail(f"{path}:{number}: unparsed resistor: {line.strip()}")
                nets[net][1] += float(words[3])
                nets[net][2] += 1
    if units.get("*C_UNIT") != "1 PF" or units.get("*R_UNIT") != "1 OHM":
        fail(f"{path}: units {units}, expected 1 PF and 1 OHM")
    if not nets:
        fail(f"{path}: no nets")
    return nets


# DATA OF ONE LEVEL
def read_level(wires_path, spefs):
    with open(wires_path) as stream:
        rows = list(csv.reader(stream))
    if len(rows) < 2 or rows[0][:3] != ["net", "type", "pins"]:
        fail(f"{wires_path}: no header or no nets")
    header = rows[0]
    routing = [name for name in header[3:] if not re.match(r"(Cont|Via\d|TopVia\d)$", name)]
    cuts = header[3 + len(routing):]
    extracted = {(path, scale): read_spef(path) for path, scale in spefs}

    nets = []
    for row in rows[1:]:
        if len(row) != len(header):
            fail(f"{wires_path}: unparsed row: {row}")
        name, kind = row[0], row[1]
        length = np.array([float(value) for value in row[3:3 + len(routing)]])
        vias = np.array([int(value) for value in row[3 + len(routing):]])
        if length.sum() <= 0:
            continue
        nominal = []
        for (path, scale), spef in extracted.items():
            if name not in spef:
                fail(f"{wires_path}: {name} has no parasitics in {path}")
            nominal.append((spef[name][0] / scale, spef[name][1], spef[name][2]))
        capacitance = nominal[0][0]
        resistance = nominal[0][1]
        # Every SPEF scales one extraction, so their nominal values must agree.
        for other in nominal[1:]:
            if abs(other[0] - capacitance) > 1e-3 * capacitance + 2e-6 or abs(other[1] - resistance) > 1e-3 * resistance + 1e-3:
                fail(f"{name}: the SPEFs disagree on nominal values ({nominal})")
        nets.append((name, kind, int(row[2]), length, vias, capacitance, resistance, nominal[0][2]))
    routed = {net[0] for net in nets}
    for (path, scale), spef in extracted.items():
        missing = [name for name in spef if name not in routed and spef[name][0] > 0]
        if len(missing) > 0.01 * len(spef):
            fail(f"{path}: {len(missing)} nets without routed wires, e.g. {missing[:3]}")
    if not nets:
        fail(f"{wires_path}: no routed nets with parasitics")
    return routing, cuts, nets


# FIT
def least_squares(matrix, target):
    coefficients, _, rank, _ = np.linalg.lstsq(matrix, target, rcond=None)
    if rank < matrix.shape[1]:
        fail(f"fit is rank deficient ({rank} of {matrix.shape[1]} columns)")
    predicted = matrix @ coefficients
    residual = target - predicted
    degrees = max(len(target) - matrix.shape[1], 1)
    sigma = math.sqrt(float(residual @ residual) / degrees)
    covariance = sigma ** 2 * np.linalg.inv(matrix.T @ matrix)
    errors = np.sqrt(np.diag(covariance))
    total = float(((target - target.mean()) ** 2).sum())
    r_squared = 1 - float(residual @ residual) / total
    return coefficients, errors, predicted, residual, sigma, r_squared


def relative_figures(predicted, target, lengths):
    long_nets = lengths >= LONG_NET
    if not long_nets.any():
        return "no nets over %d um" % LONG_NET
    ratio = predicted[long_nets] / target[long_nets]
    return (f"nets >= {LONG_NET:.0f} um: {long_nets.sum()}, predicted/extracted median {np.median(ratio):.3f}, "
            f"5% {np.percentile(ratio, 5):.3f}, 95% {np.percentile(ratio, 95):.3f}")


def fit_level(level, routing, cuts, nets, report):
    lengths = np.array([net[3] for net in nets])
    vias = np.array([net[4] for net in nets])
    capacitance = np.array([net[5] for net in nets])
    resistance = np.array([net[6] for net in nets])
    total_length = lengths.sum(axis=1)
    used = [index for index, name in enumerate(routing) if lengths[:, index].sum() > 1000.0]
    used_cuts = [index for index, name in enumerate(cuts) if vias[:, index].sum() > 100]
    layer_names = [routing[index] for index in used]
    report.append(f"## {level}: {len(nets)} routed nets, {total_length.sum() / 1e3:.0f} mm")
    report.append("layer lengths (mm): " + ", ".join(f"{routing[i]} {lengths[:, i].sum() / 1e3:.1f}" for i in used))

    # Capacitance by layer, without intercept, because the estimate has none.
    matrix = lengths[:, used]
    coefficients, errors, predicted, residual, sigma, r_squared = least_squares(matrix, capacitance)
    report.append(f"capacitance: R^2 {r_squared:.4f}, residual rms {sigma * 1e3:.2f} fF")
    for name, value, error in zip(layer_names, coefficients, errors):
        before = PLATFORM.get(name, (None, None))[1]
        report.append(f"  {name:9s} {value:.4e} pF/um +- {error:.1e}" + (f"  (platform {before:.4e})" if before else ""))
    report.append("  fitted:   " + relative_figures(predicted, capacitance, total_length))
    platform = np.array([PLATFORM.get(name, (0, 0))[1] for name in layer_names])
    if platform.all():
        report.append("  platform: " + relative_figures(matrix @ platform, capacitance, total_length))
    order = np.argsort(-np.abs(residual))
    report.append("  largest residuals (net, length um, extracted fF, fitted fF):")
    for index in order[:8]:
        report.append(f"    {nets[index][0]} {total_length[index]:.0f} {capacitance[index] * 1e3:.1f} {predicted[index] * 1e3:.1f}")
    outliers = np.abs(residual) > 5 * sigma
    report.append(f"  beyond 5 sigma: {outliers.sum()} nets")

    # Resistance by layer and by via, in ohm, then kohm for the tool.
    matrix_r = np.hstack([lengths[:, used], vias[:, used_cuts]])
    values_r, errors_r, predicted_r, residual_r, sigma_r, r_squared_r = least_squares(matrix_r, resistance)
    report.append(f"resistance: R^2 {r_squared_r:.5f}, residual rms {sigma_r:.1f} ohm")
    via_names = [cuts[index] for index in used_cuts]
    values_r = values_r / 1e3
    errors_r = errors_r / 1e3
    for name, value, error in zip(layer_names + via_names, values_r, errors_r):
        unit = "kohm/um" if name in layer_names else "kohm"
        before = PLATFORM.get(name, (None, None))[0]
        report.append(f"  {name:9s} {value:.4e} {unit} +- {error:.1e}" + (f"  (platform {before:.4e})" if before else ""))
    report.append("  fitted:   " + relative_figures(predicted_r, resistance, total_length).replace("predicted", "fitted"))
    platform_r = np.array([PLATFORM.get(name, (0, 0))[0] for name in layer_names])
    if platform_r.all():
        via_platform = np.array([PLATFORM_VIAS[name] for name in via_names])
        figure = np.hstack([platform_r, via_platform]) * 1e3
        report.append("  platform: " + relative_figures(matrix_r @ figure, resistance, total_length))

    # Clock nets under the layer values.
    clock = np.array([net[1] == "CLOCK" for net in nets])
    report.append("  clock nets, capacitance by layer values: "
                  + relative_figures(predicted[clock], capacitance[clock], total_length[clock]))

    # Lumped values for placement, one per net type, against routed length.
    wire = {}
    for kind in ("SIGNAL", "CLOCK"):
        chosen = np.array([net[1] == kind for net in nets])
        if chosen.sum() < 10:
            fail(f"{level}: only {chosen.sum()} {kind} nets")
        column = total_length[chosen][:, None]
        value_c = least_squares(column, capacitance[chosen])
        value_r = least_squares(column, resistance[chosen])
        wire[kind] = (value_r[0][0] / 1e3, value_c[0][0])
        report.append(f"{kind.lower()} wire: {chosen.sum()} nets, {value_c[0][0]:.4e} pF/um (R^2 {value_c[5]:.3f}), "
                      f"{value_r[0][0] / 1e3:.4e} kohm/um (R^2 {value_r[5]:.3f})")

    layers = {name: (values_r[i], coefficients[i]) for i, name in enumerate(layer_names)}
    via_values = {name: values_r[len(layer_names) + i] for i, name in enumerate(via_names)}
    for name, (ohms, farads) in layers.items():
        if ohms <= 0 or farads <= 0:
            fail(f"{level}: {name} fitted to a value that is not positive (R {ohms}, C {farads})")
    for name, ohms in via_values.items():
        if ohms <= 0:
            fail(f"{level}: {name} fitted to a resistance that is not positive ({ohms})")
    quality = f"{len(nets)} nets, capacitance R^2 {r_squared:.4f}, resistance R^2 {r_squared_r:.5f}"
    return layers, via_values, wire, quality


def write_values(path, sources, layers, vias, wire, quality):
    with open(path, "w") as stream:
        stream.write("# Generated by scripts/rc_correlation/fit.py from the routed extraction\n")
        for source, factor in sources:
            stream.write(f"# {source} ({factor:g} x nominal)\n")
        stream.write(f"# Least squares over {quality}.\n")
        stream.write("# Nominal values, in kohm/um and pF/um (vias in kohm).\n")
        for name, (resistance, capacitance) in layers.items():
            stream.write(f"set_layer_rc -layer {name} -resistance {resistance:.5e} -capacitance {capacitance:.5e}\n")
        stream.write(f"set_wire_rc -signal -resistance {wire['SIGNAL'][0]:.5e} -capacitance {wire['SIGNAL'][1]:.5e}\n")
        stream.write(f"set_wire_rc -clock -resistance {wire['CLOCK'][0]:.5e} -capacitance {wire['CLOCK'][1]:.5e}\n")
        for name, resistance in vias.items():
            stream.write(f"set_layer_rc -via {name} -resistance {resistance:.5e}\n")


def main():
    parser = argparse.ArgumentParser(description="Per-layer wire RC from a routed extraction")
    # A SPEF is given with the factor that its capacitance carries over the
    # nominal extraction, as FILE@FACTOR.
    parser.add_argument("--level", nargs="+", action="append", required=True,
                        metavar="NAME WIRES SPEF@FACTOR")
    parser.add_argument("--out", action="append", default=[], metavar="NAME=FILE")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    report = []
    results = {}
    for level in arguments.level:
        if len(level) < 3:
            fail(f"--level {' '.join(level)}: needs a name, a wire table and a SPEF")
        name, wires = level[:2]
        spefs = []
        for item in level[2:]:
            path, _, factor = item.rpartition("@")
            try:
                spefs.append((path, float(factor)))
            except ValueError:
                fail(f"{item}: no factor, expected FILE@FACTOR")
            if not path:
                fail(f"{item}: no file, expected FILE@FACTOR")
        routing, cuts, nets = read_level(wires, spefs)
        results[name] = fit_level(name, routing, cuts, nets, report) + (spefs,)
        report.append("")
    text = "\n".join(report)
    with open(arguments.report, "w") as stream:
        stream.write(text + "\n")
    print(text)
    for item in arguments.out:
        name, _, path = item.partition("=")
        if name not in results:
            fail(f"--out names {name}, which no --level gives")
        layers, vias, wire, quality, sources = results[name]
        write_values(path, sources, layers, vias, wire, quality)


if __name__ == "__main__":
    main()
