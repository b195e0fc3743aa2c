"""Fits layer resistance and capacitance per corner to the block's own extraction.

Reads the routed DEF and the SPEF of each corner, takes each signal net's
routed length on every layer and its extracted wire capacitance and resistance,
and solves for the per-layer figures by least squares.
"""
import argparse
import re
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4"]


def clean(name):
    return name.replace("\\", "")


def routed_lengths(def_path):
    lengths = {}
    vias = {}
    clock = set()
    with open(def_path) as source:
        text = source.read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for block in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = clean(block.split(None, 1)[0])
        if "+ USE CLOCK" in block:
            clock.add(name)
        per_layer = dict.fromkeys(LAYERS, 0.0)
        count = 0
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens or tokens[0] not in per_layer:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) >= 2:
                        x = points[-1][0] if values[0] == "*" else float(values[0])
                        y = points[-1][1] if values[1] == "*" else float(values[1])
                        points.append((x, y))
                    index = close + 1
                elif tokens[index] in ("RECT", "VIRTUAL"):
                    break
                else:
                    if tokens[index] not in (";",) and not tokens[index].startswith("+"):
                        count += 1
                    index += 1
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                per_layer[layer] += (abs(x1 - x0) + abs(y1 - y0)) / units
        lengths[name] = per_layer
        vias[name] = count
    return lengths, vias, clock


def extracted(spef_path):
    names = {}
    cap = {}
    res = {}
    cap_scale = 1.0
    res_scale = 1.0
    net = None
    section = None
    with open(spef_path) as source:
        for line in source:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                key = line.split()[1]
                net = clean(names.get(key, key))
                cap[net] = 0.0
                res[net] = 0.0
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CONN"):
                section = None
            elif net is None and line.startswith("*") and len(line.split()) == 2 and line[1].isdigit():
                key, value = line.split()
                names[key] = value
            elif net is not None and section and line[:1].isdigit():
                fields = line.split()
                if section == "cap":
                    cap[net] += float(fields[-1]) * cap_scale
                else:
                    res[net] += float(fields[-1]) * res_scale
    return cap, res


def fit(lengths, vias, values, nets, with_vias):
    rows = []
    target = []
    for name in nets:
        row = [lengths[name][layer] for layer in LAYERS]
        if with_vias:
            row.append(vias[name])
        rows.append(row)
        target.append(values[name])
    matrix = numpy.array(rows)
    target = numpy.array(target)
    solution, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    error = (matrix @ solution - target) / numpy.maximum(target, 1e-12)
    return solution, numpy.median(numpy.abs(error)), numpy.percentile(numpy.abs(error), 90)


def report(corner, kind, nets, lengths, vias, cap, res):
    c_layers, c_median, c_p90 = fit(lengths, vias, cap, nets, False)
    r_fit, r_median, r_p90 = fit(lengths, vias, res, nets, True)
    total = {layer: sum(lengths[name][layer] for name in nets) for layer in LAYERS}
    length = sum(total.values())
    print(f"\n{corner}: {len(nets)} {kind} nets, {length / 1e6:.3f} m routed")
    print(f"{'layer':6} {'share':>7} {'C pF/um':>11} {'R kohm/um':>11}")
    for index, layer in enumerate(LAYERS):
        print(f"{layer:6} {total[layer] / length:7.3f} {c_layers[index]:11.4e} {r_fit[index] / 1e3:11.4e}")
    print(f"via    {'':7} {'':11} {r_fit[-1]:9.3f} ohm each")
    print(f"error C median {c_median:.3f} p90 {c_p90:.3f}, R median {r_median:.3f} p90 {r_p90:.3f}")
    c_mean = sum(total[layer] * c_layers[i] for i, layer in enumerate(LAYERS)) / length
    r_mean = sum(total[layer] * r_fit[i] for i, layer in enumerate(LAYERS)) / length / 1e3
    print(f"length-weighted {kind} wire: C {c_mean:.4e} pF/um, R {r_mean:.4e} kohm/um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("spef", nargs="+", help="CORNER=FILE")
    parser.add_argument("--min-length", type=float, default=20.0)
    args = parser.parse_args()

    lengths, vias, clock = routed_lengths(args.def_path)
    print(f"routed nets {len(lengths)}, clock nets {len(clock)}")
    for item in args.spef:
        corner, path = item.split("=", 1)
        cap, res = extracted(path)
        for kind, members in (("signal", [n for n in lengths if n not in clock]), ("clock", sorted(clock))):
            nets = [name for name in members
                    if name in cap and cap[name] > 0 and sum(lengths[name].values()) >= args.min_length]
            if len(nets) < 100:
                sys.exit(f"{corner}: only {len(nets)} {kind} nets matched between DEF and SPEF")
            report(corner, kind, nets, lengths, vias, cap, res)


main()
