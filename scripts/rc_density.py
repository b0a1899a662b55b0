#!/usr/bin/env python3
# Wire capacitance by routing density

import argparse
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CAP_UNITS = {"FF": 1.0, "PF": 1000.0, "NF": 1e6}
MINIMUM_SPAN = 20.0
TOLERANCE = 0.10


def log(message):
    print(f"rc_density: {message}", flush=True)


def read_layer_caps(path):
    caps = {}
    for line in open(path):
        found = re.match(r"\s*set_layer_rc\s+-layer\s+(M\d)\s.*-capacitance\s+(\S+)", line)
        if found:
            caps[found.group(1)] = float(found.group(2))
    missing = [layer for layer in LAYERS if layer not in caps]
    if missing:
        sys.exit(f"rc_density: FAIL: {path} gives no capacitance for {', '.join(missing)}")
    return numpy.array([caps[layer] for layer in LAYERS])


def read_usage(path):
    lines = open(path).read().split("\n")
    if not lines[0].startswith("x ") or not lines[1].startswith("y "):
        sys.exit(f"rc_density: FAIL: {path} does not start with the grid lines")
    grid_x = numpy.array([int(value) for value in lines[0].split()[1:]])
    grid_y = numpy.array([int(value) for value in lines[1].split()[1:]])
    ratio = {layer: numpy.full((len(grid_x), len(grid_y)), numpy.nan) for layer in LAYERS}
    for line in lines[2:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] not in ratio or len(fields) != 2 + 2 * len(grid_y):
            sys.exit(f"rc_density: FAIL: {path} has an unreadable line starting '{line[:40]}'")
        values = numpy.array([float(value) for value in fields[2:]]).reshape(-1, 2)
        with numpy.errstate(divide="ignore", invalid="ignore"):
            ratio[fields[0]][int(fields[1])] = numpy.where(values[:, 0] > 0, values[:, 1] / values[:, 0], 1.0)
    for layer in LAYERS:
        if numpy.isnan(ratio[layer]).any():
            sys.exit(f"rc_density: FAIL: {path} leaves gcells of {layer} without usage")
    return grid_x, grid_y, ratio


def read_guides(path, grid_x, grid_y, ratio):
    """Per net: gcell count and summed usage ratio on each layer."""
    result = {}
    name = None
    counts = sums = None
    for line in open(path):
        line = line.strip()
        if line == "(":
            counts = numpy.zeros(len(LAYERS))
            sums = numpy.zeros(len(LAYERS))
        elif line == ")":
            result[name] = (counts, sums)
        elif line:
            fields = line.split()
            if len(fields) == 1:
                name = fields[0].replace("\\", "")
            elif len(fields) == 5:
                if fields[4] not in LAYERS:
                    continue
                index = LAYERS.index(fields[4])
                x0, y0, x1, y1 = (int(value) for value in fields[:4])
                i0 = max(numpy.searchsorted(grid_x, x0, "right") - 1, 0)
                i1 = max(numpy.searchsorted(grid_x, x1, "left"), i0 + 1)
                j0 = max(numpy.searchsorted(grid_y, y0, "right") - 1, 0)
                j1 = max(numpy.searchsorted(grid_y, y1, "left"), j0 + 1)
                patch = ratio[fields[4]][i0:i1, j0:j1]
                counts[index] += patch.size
                sums[index] += patch.sum()
            else:
                sys.exit(f"rc_density: FAIL: {path} has an unreadable line '{line}'")
    if not result:
        sys.exit(f"rc_density: FAIL: {path} holds no guides")
    return result


def read_totals(path):
    """Total capacitance of every net in fF."""
    names = {}
    totals = {}
    scale = None
    in_map = False
    for line in open(path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * CAP_UNITS[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*D_NET"):
            in_map = False
            key, total = line.split()[1:3]
            totals[names.get(key, key).replace("\\", "")] = float(total)
        elif in_map:
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]
    if scale is None or not totals:
        sys.exit(f"rc_density: FAIL: {path} has no *C_UNIT or no *D_NET")
    return {name: total * scale for name, total in totals.items()}


def read_nets(path):
    """Signal nets whose pins span more than the minimum length."""
    selected = set()
    for line in list(open(path))[1:]:
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 3:
            sys.exit(f"rc_density: FAIL: {path} has an unreadable line '{line.strip()}'")
        if fields[1] == "SIGNAL" and float(fields[2]) > MINIMUM_SPAN:
            selected.add(fields[0])
    return selected


def read_coefficients(path):
    base = {}
    slope = {}
    for line in open(path):
        found = re.match(r"\s*set\s+layer_density_rc\((M\d)\)\s+\{(\S+)\s+(\S+)\}", line)
        if found:
            base[found.group(1)] = float(found.group(2))
            slope[found.group(1)] = float(found.group(3))
    missing = [layer for layer in LAYERS if layer not in base]
    if missing:
        sys.exit(f"rc_density: FAIL: {path} gives no density values for {', '.join(missing)}")
    return numpy.array([base[layer] for layer in LAYERS]), numpy.array([slope[layer] for layer in LAYERS])


def net_terms(guides, layer_caps, name):
    """Kit-weighted gcell counts and the same weighted by usage, normalized to the kit estimate."""
    counts, sums = guides[name]
    kit = (counts * layer_caps).sum()
    if kit <= 0:
        return None
    return counts / kit, sums / kit


def fit(arguments):
    layer_caps = read_layer_caps(arguments.rc)
    grid_x, grid_y, ratio = read_usage(arguments.usage)
    guides = read_guides(arguments.guides, grid_x, grid_y, ratio)
    estimated = read_totals(arguments.estimate)
    extracted = read_totals(arguments.extracted)
    selected = read_nets(arguments.nets)
    log(f"{len(guides)} nets with guides, {len(selected)} signal nets over {MINIMUM_SPAN:.0f} um")

    # Build one row a net: the estimate split over layers, plain and times the usage ratio
    matrix = []
    reference = []
    for name in sorted(selected):
        if name not in guides or name not in estimated or name not in extracted or extracted[name] <= 0:
            continue
        terms = net_terms(guides, layer_caps, name)
        if terms is None:
            continue
        matrix.append(numpy.concatenate([estimated[name] * terms[0], estimated[name] * terms[1]]))
        reference.append(extracted[name])
    matrix = numpy.array(matrix)
    reference = numpy.array(reference)
    if len(reference) < 1000:
        sys.exit(f"rc_density: FAIL: only {len(reference)} nets to fit")

    # Fit relative error, so that short and long nets count alike
    coefficients, *_ = numpy.linalg.lstsq(matrix / reference[:, None], numpy.ones(len(reference)), rcond=None)
    base, slope = coefficients[:len(LAYERS)], coefficients[len(LAYERS):]
    model = matrix @ coefficients
    before = 100.0 * numpy.mean(numpy.abs(matrix[:, :len(LAYERS)] @ layer_caps - reference) <= TOLERANCE * reference)
    after = 100.0 * numpy.mean(numpy.abs(model - reference) <= TOLERANCE * reference)
    log(f"fitted on {len(reference)} nets: {before:.1f}% within 10% with the layer values, {after:.1f}% with density")

    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by scripts/rc_density.py fit from run {arguments.run}, do not edit\n\n")
        handle.write("# Wire capacitance by layer at zero and per unit of global-route usage (fF/um)\n")
        for index, layer in enumerate(LAYERS):
            handle.write(f"set layer_density_rc({layer}) {{{base[index]:.5f} {slope[index]:.5f}}}\n")
        handle.write(f"\n# Fit on {len(reference)} signal nets over {MINIMUM_SPAN:.0f} um: "
                     f"{before:.1f}% within 10% with the layer values alone, {after:.1f}% with density\n")
    log(f"wrote {arguments.output}")


def apply(arguments):
    layer_caps = read_layer_caps(arguments.rc)
    base, slope = read_coefficients(arguments.coefficients)
    grid_x, grid_y, ratio = read_usage(arguments.usage)
    guides = read_guides(arguments.guides, grid_x, grid_y, ratio)
    log(f"{len(guides)} nets with guides")

    # Scale every capacitance of a net by its density factor, and leave its resistors as they are
    names = {}
    scaled = 0
    unscaled = 0
    factor = 1.0
    section = None
    with open(arguments.estimate) as source, open(arguments.output, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = None
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                terms = net_terms(guides, layer_caps, name) if name in guides else None
                if terms is None:
                    factor = 1.0
                    unscaled += 1
                else:
                    factor = (terms[0] * base + terms[1] * slope).sum()
                    scaled += 1
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
                elif fields:
                    sys.exit(f"rc_density: FAIL: {arguments.estimate} has a coupling or unreadable capacitor '{line.strip()}'")
            target.write(line)
    if scaled == 0:
        sys.exit("rc_density: FAIL: no net was scaled")
    log(f"scaled {scaled} nets, left {unscaled} without guides on M2 to M7 unscaled, wrote {arguments.output}")


def layers(arguments):
    """Each layer's capacitance at the density model's value for the usage that a net meets on average."""
    layer_caps = read_layer_caps(arguments.rc)
    resistances = {}
    for line in open(arguments.rc):
        found = re.match(r"\s*set_layer_rc\s+-layer\s+(M\d)\s+-resistance\s+(\S+)", line)
        if found:
            resistances[found.group(1)] = found.group(2)
    base, slope = read_coefficients(arguments.coefficients)
    grid_x, grid_y, ratio = read_usage(arguments.usage)
    capacity_usage = read_capacity_usage(arguments.usage, len(grid_y))

    # Weight each gcell by its usage, since a gcell with more wires in it is met by more nets
    with open(arguments.output, "w") as target:
        target.write("# Generated by scripts/rc_density.py layers from the gcell usage of one global route, do not edit\n")
        for index, layer in enumerate(LAYERS):
            capacity, usage = capacity_usage[layer]
            if usage.sum() <= 0:
                sys.exit(f"rc_density: FAIL: {arguments.usage} has no usage on {layer}")
            mean = float((usage * ratio[layer]).sum() / usage.sum())
            value = base[index] + slope[index] * mean
            if value <= 0:
                sys.exit(f"rc_density: FAIL: {layer} gets capacitance {value:.5f} at mean usage {mean:.3f}")
            if layer not in resistances:
                sys.exit(f"rc_density: FAIL: {arguments.rc} gives no resistance for {layer}")
            log(f"{layer}: mean usage met by nets {mean:.3f}, capacitance {value:.5f} against {layer_caps[index]:.5f}")
            target.write(f"set_layer_rc -layer {layer} -resistance {resistances[layer]} -capacitance {value:.5e}\n")
    log(f"wrote {arguments.output}")


def read_capacity_usage(path, rows):
    result = {}
    for line in open(path).read().split("\n")[2:]:
        fields = line.split()
        if not fields:
            continue
        values = numpy.array([float(value) for value in fields[2:]]).reshape(rows, 2)
        layer = fields[0]
        if layer not in result:
            result[layer] = []
        result[layer].append(values)
    return {layer: (numpy.array(columns)[:, :, 0], numpy.array(columns)[:, :, 1]) for layer, columns in result.items()}


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
for command in ("fit", "apply", "layers"):
    sub = commands.add_parser(command)
    sub.add_argument("--rc", required=True)
    sub.add_argument("--usage", required=True)
    sub.add_argument("--output", required=True)
    if command == "layers":
        sub.add_argument("--coefficients", required=True)
        continue
    sub.add_argument("--guides", required=True)
    sub.add_argument("--estimate", required=True)
    if command == "fit":
        sub.add_argument("--extracted", required=True)
        sub.add_argument("--nets", required=True)
        sub.add_argument("--run", required=True)
    else:
        sub.add_argument("--coefficients", required=True)
arguments = parser.parse_args()
if arguments.command == "fit":
    fit(arguments)
elif arguments.command == "layers":
    layers(arguments)
else:
    apply(arguments)
