#!/usr/bin/env python3
import re
import sys

import numpy

LIMIT = 0.05
LAYERS = ["M2", "M3", "M4", "M5"]


def estimates(path):
    values = {}
    for line in open(path):
        found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if found:
            values[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    return values


def routes(path):
    """Wire length per layer (um) and via count per via, and the wire
    segments (layer, x1, y1, x2, y2 in um), for each net."""
    nets = {}
    segments = {}
    scale = 1000.0
    with open(path) as layout:
        inside = False
        name = None
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            found = re.match(r"\s*- (\S+)", line)
            if found:
                name = found.group(1).replace("\\", "")
                nets[name] = {}
                segments[name] = []
                continue
            found = re.match(r"\s*(?:\+ ROUTED|NEW) (\S+) (.*)", line)
            if not found or name is None:
                continue
            layer, rest = found.groups()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\S+\s*)?\)", rest)
            tail = re.sub(r"\([^)]*\)", "", rest).replace(";", "").split()
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                x1, y1, x2, y2 = (float(value) / scale for value in (x1, y1, x2, y2))
                length = abs(x2 - x1) + abs(y2 - y1)
                nets[name][layer] = nets[name].get(layer, 0.0) + length
                segments[name].append((layer, x1, y1, x2, y2))
            if tail and not tail[0].startswith("RECT"):
                via = tail[0]
                nets[name][via] = nets[name].get(via, 0.0) + 1
    return nets, segments


def parasitics(path):
    """Total capacitance (fF) and total resistance (ohm) of each net, and the
    capacitance (fF) at each node of the net with the node's place (um).
    A coupling capacitor counts at the node of each net that it joins."""
    nets = {}
    nodes = {}
    names = {}
    c_unit = r_unit = 1.0
    name = None
    section = None
    places = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "*C_UNIT":
            c_unit = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
        elif words[0] == "*R_UNIT":
            r_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
        elif words[0] == "*NAME_MAP":
            section = "map"
        elif section == "map" and words[0].startswith("*") and len(words) == 2:
            names[words[0]] = words[1].replace("\\", "")
        elif words[0] == "*D_NET":
            name = names.get(words[1], words[1].replace("\\", ""))
            nets[name] = [float(words[2]) * c_unit, 0.0]
            places = {}
            nodes[name] = {}
            section = None
        elif words[0] == "*CONN":
            section = "conn"
        elif words[0] == "*CAP":
            section = "cap"
        elif words[0] == "*RES":
            section = "res"
        elif words[0] == "*END":
            section = None
        elif section == "conn" and words[0] in ("*I", "*P", "*N") and "*C" in words:
            at = words.index("*C")
            places[words[1]] = (float(words[at + 1]), float(words[at + 2]))
        elif section == "cap" and len(words) in (3, 4):
            for node in words[1:-1]:
                if node in places:
                    place, value = nodes[name].get(node, (places[node], 0.0))
                    nodes[name][node] = (place, value + float(words[-1]) * c_unit)
                    break
        elif section == "res" and name is not None and len(words) == 4:
            nets[name][1] += float(words[3]) * r_unit
    return nets, nodes


def layer_capacitance(names, segments, nodes):
    """Capacitance per um of each layer: each node's capacitance is shared
    among the net's segments that touch the node, by their length, and a
    node that touches none goes to the segment whose end is nearest."""
    capacitance = dict.fromkeys(LAYERS, 0.0)
    length = dict.fromkeys(LAYERS, 0.0)
    lost = 0.0
    for name in names:
        wires = [wire for wire in segments[name] if wire[0] in LAYERS and (wire[1], wire[2]) != (wire[3], wire[4])]
        for layer, x1, y1, x2, y2 in wires:
            length[layer] += abs(x2 - x1) + abs(y2 - y1)
        for (x, y), value in nodes[name].values():
            touching = [(wire[0], abs(wire[3] - wire[1]) + abs(wire[4] - wire[2])) for wire in wires
                        if min(wire[1], wire[3]) - 0.001 <= x <= max(wire[1], wire[3]) + 0.001
                        and min(wire[2], wire[4]) - 0.001 <= y <= max(wire[2], wire[4]) + 0.001]
            if not touching and wires:
                nearest = min(wires, key=lambda wire: min(abs(x - wire[1]) + abs(y - wire[2]), abs(x - wire[3]) + abs(y - wire[4])))
                touching = [(nearest[0], 1.0)]
            if not touching:
                lost += value
                continue
            total = sum(share for _, share in touching)
            for layer, share in touching:
                capacitance[layer] += value * share / total
    return {layer: capacitance[layer] / length[layer] for layer in LAYERS if length[layer] > 0}, lost


def main():
    arguments = sys.argv[1:]
    table_out = None
    if len(arguments) >= 2 and arguments[0] == "--write":
        table_out = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3:
        sys.exit("usage: rc_correlation.py [--write TABLE.tcl] LAYOUT.def RCX.spef RC.tcl...")
    # Later files override earlier ones, as the flow sources them.
    estimate = {}
    for path in arguments[2:]:
        estimate.update(estimates(path))
    wires, segments = routes(arguments[0])
    extracted, nodes = parasitics(arguments[1])
    nets = [name for name in wires if name in extracted and sum(wires[name].get(layer, 0.0) for layer in LAYERS) > 2.0]
    if len(nets) < 100 or any(layer not in estimate for layer in LAYERS):
        sys.exit("RC FAIL: too few routed nets or layers to fit (%d nets)" % len(nets))
    placed = sum(len(nodes[name]) for name in nets)
    if placed == 0:
        sys.exit("RC FAIL: the extraction gives no node places (write_spef -coordinates)")

    # Resistance per um is fitted over the nets, which gives each layer's
    # value exactly. Capacitance is measured from the extracted network
    # itself, since a fit over nets moves with the sample by up to 8%.
    columns = LAYERS + sorted({key for name in nets for key in wires[name] if key not in LAYERS and not key.startswith("M")})
    table = numpy.array([[wires[name].get(key, 0.0) for key in columns] for name in nets])
    resistance = numpy.linalg.lstsq(table, numpy.array([extracted[name][1] for name in nets]), rcond=None)[0]
    capacitance, lost = layer_capacitance(nets, segments, nodes)
    total = sum(extracted[name][0] for name in nets)
    if lost > 0.001 * total or len(capacitance) < len(LAYERS):
        sys.exit("RC FAIL: %.1f fF of %.1f fF could not be placed on a layer" % (lost, total))
    failures = 0
    print("layer  R est  R rcx  (ohm/um)  C est  C rcx  (fF/um)")
    for index, layer in enumerate(LAYERS):
        r_estimate = estimate[layer][0] * 1e3
        c_estimate = estimate[layer][1]
        r_error = r_estimate / resistance[index] - 1
        c_error = c_estimate / capacitance[layer] - 1
        ok = abs(r_error) <= LIMIT and abs(c_error) <= LIMIT
        failures += not ok
        print("RC %s %s R %.2f %.2f (%+.1f%%) C %.4f %.4f (%+.1f%%)" % (
            layer, "PASS" if ok else "FAIL", r_estimate, resistance[index], 100 * r_error,
            c_estimate, capacitance[layer], 100 * c_error))
    print("measured over %d nets and %d nodes, %.1f fF" % (len(nets), placed, total))

    # The same measure over random halves of the nets shows how far it
    # moves with the sample alone.
    generator = numpy.random.default_rng(1)
    halves = []
    for _ in range(8):
        chosen = generator.random(len(nets)) < 0.5
        halves.append(layer_capacitance([name for name, keep in zip(nets, chosen) if keep], segments, nodes)[0])
    for layer in LAYERS:
        values = [half[layer] for half in halves]
        print("RC %s C over 8 halves %.4f to %.4f (%+.1f%% to %+.1f%% of the whole)" % (
            layer, min(values), max(values),
            100 * (min(values) / capacitance[layer] - 1), 100 * (max(values) / capacitance[layer] - 1)))
    if table_out:
        with open(table_out, "w") as table:
            table.write("# Generated by scripts/rc_correlation.py from OpenRCX on the routed slice; do not edit.\n")
            for index, layer in enumerate(LAYERS):
                table.write("set_layer_rc -layer %s -resistance %.5E -capacitance %.5E\n" % (
                    layer, resistance[index] / 1e3, capacitance[layer]))
        print("wrote %s" % table_out)
        return
    if failures:
        sys.exit("RC FAIL: %d layers off by more than %.0f%%" % (failures, 100 * LIMIT))
    print("RC PASS")


if __name__ == "__main__":
    main()
