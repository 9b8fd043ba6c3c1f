#!/usr/bin/env python3
"""Fits each routing layer's resistance and capacitance per micron to an extraction of the routed design."""
import argparse
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def fail(message):
    print(f"fit_layer_rc: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_def_lengths(path):
    """Return {net: {layer or cut: length in um or via count}} for the routed signal nets."""
    lengths = {}
    units = None
    in_nets = False
    net = None
    statement = []
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
                continue
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            match = re.match(r"\s*-\s+(\S+)", text)
            if not match:
                continue
            net = match.group(1)
            per_layer = {}
            for piece in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
                tokens = piece.split()
                if not tokens or tokens[0] not in LAYERS:
                    continue
                layer = tokens[0]
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece)
                for lower in re.findall(r"\)\s+VIA(\d)\d", piece):
                    cut = f"V{lower}"
                    per_layer[cut] = per_layer.get(cut, 0) + 1
                previous = None
                for x, y in points:
                    if previous is None:
                        current = (int(x), int(y))
                    else:
                        current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                        step = abs(current[0] - previous[0]) + abs(current[1] - previous[1])
                        per_layer[layer] = per_layer.get(layer, 0.0) + step / units
                    previous = current
            if per_layer:
                lengths[net] = per_layer
    if units is None:
        fail(f"{path} has no UNITS line")
    if not lengths:
        fail(f"{path} has no routed nets")
    return lengths


def read_spef_totals(path):
    """Return {net: (total capacitance in fF, summed resistance in ohm)}."""
    names = {}
    totals = {}
    cap_scale = None
    res_scale = None
    section = None
    net = None
    scales = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    with open(path) as stream:
        for line in stream:
            tokens = line.split()
            if not tokens:
                continue
            key = tokens[0]
            if key == "*C_UNIT":
                cap_scale = float(tokens[1]) * scales[tokens[2].upper()]
            elif key == "*R_UNIT":
                res_scale = float(tokens[1]) * scales[tokens[2].upper()]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*PORTS":
                section = None
            elif key == "*D_NET":
                section = None
                net = names.get(tokens[1], tokens[1])
                totals[net] = [float(tokens[2]) * cap_scale, 0.0]
            elif key in ("*CONN", "*CAP", "*END"):
                section = key
            elif key == "*RES":
                section = "res"
            elif section == "names" and key.startswith("*") and len(tokens) == 2:
                names[key] = tokens[1]
            elif section == "res" and net is not None and len(tokens) == 4:
                totals[net][1] += float(tokens[3]) * res_scale
    if cap_scale is None or res_scale is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT line")
    if not totals:
        fail(f"{path} has no *D_NET")
    return totals


def read_model(path):
    """Return {layer: (resistance in ohm/um, capacitance in fF/um)} and {cut: ohm} from set_layer_rc lines."""
    model = {}
    vias = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if match:
                model[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
            match = re.match(r"\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", line)
            if match:
                vias[match.group(1)] = float(match.group(2)) * 1e3
    if not model:
        fail(f"{path} has no set_layer_rc lines")
    return model, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("model_file", help="Tcl file with the set_layer_rc lines of the wire model")
    parser.add_argument("--min-length", type=float, default=5.0, help="shortest net fitted, in um")
    args = parser.parse_args()

    lengths = read_def_lengths(args.def_file)
    totals = read_spef_totals(args.spef_file)
    model, via_model = read_model(args.model_file)

    # NETS
    # Nets bare of wire on a layer get no weight there. Short nets are dominated by vias and pin
    # shapes, so they are left out.
    rows = []
    via_rows = []
    caps = []
    resistances = []
    for net, per_layer in lengths.items():
        if net not in totals:
            continue
        total_length = sum(per_layer.get(layer, 0.0) for layer in LAYERS)
        if total_length < args.min_length:
            continue
        rows.append([per_layer.get(layer, 0.0) for layer in LAYERS])
        via_rows.append([per_layer.get(cut, 0) for cut in CUTS])
        caps.append(totals[net][0])
        resistances.append(totals[net][1])
    if len(rows) < 100:
        fail(f"only {len(rows)} nets are both routed and extracted")
    matrix = numpy.array(rows)
    used = [index for index, layer in enumerate(LAYERS) if matrix[:, index].sum() > 0.001 * matrix.sum()]
    matrix = matrix[:, used]

    # FIT
    # Resistance is fitted with each cut layer's via count beside the lengths, since the extraction sums
    # the vias into a net's resistance.
    via_matrix = numpy.array(via_rows, dtype=float)
    used_cuts = [index for index in range(len(CUTS)) if via_matrix[:, index].sum() > 0]
    via_matrix = via_matrix[:, used_cuts]
    cap_fit = numpy.linalg.lstsq(matrix, numpy.array(caps), rcond=None)[0]
    res_all = numpy.linalg.lstsq(numpy.hstack([matrix, via_matrix]), numpy.array(resistances), rcond=None)[0]
    res_fit = res_all[:len(used)]
    via_fit = res_all[len(used):]
    cap_model = numpy.array([model.get(LAYERS[index], (0.0, 0.0))[1] for index in used])
    res_model = numpy.array([model.get(LAYERS[index], (0.0, 0.0))[0] for index in used])

    print(f"fit_layer_rc: {len(rows)} nets of {len(lengths)} routed, {matrix.sum():.0f} um of wire")
    print(f"{'layer':6} {'length um':>12} {'C model':>9} {'C fit':>9} {'ratio':>6} {'R model':>9} {'R fit':>9} {'ratio':>6}")
    for position, index in enumerate(used):
        print(f"{LAYERS[index]:6} {matrix[:, position].sum():12.0f} {cap_model[position]:9.4f} {cap_fit[position]:9.4f} "
              f"{cap_fit[position] / cap_model[position] if cap_model[position] else float('nan'):6.2f} "
              f"{res_model[position]:9.2f} {res_fit[position]:9.2f} "
              f"{res_fit[position] / res_model[position] if res_model[position] else float('nan'):6.2f}")
    for position, index in enumerate(used_cuts):
        cut = CUTS[index]
        print(f"{cut:6} {via_matrix[:, position].sum():12.0f} vias, R model {via_model.get(cut, float('nan')):9.2f} "
              f"R fit {via_fit[position]:9.2f} ohm per via")
    total_model = float((matrix @ cap_model).sum())
    print(f"total wire capacitance: extracted {sum(caps):.0f} fF, model {total_model:.0f} fF, "
          f"ratio {sum(caps) / total_model:.3f}")
    print(f"per um of routed wire, vias included: {sum(resistances) / matrix.sum():.2f} ohm, "
          f"{sum(caps) / matrix.sum():.4f} fF")
    print("capacitance in fF/um, resistance in ohm/um")


if __name__ == "__main__":
    main()
