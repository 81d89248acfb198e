#!/usr/bin/env python3
"""Static drop of the engine's grid from M6 up, per path segment"""

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

# Sheet resistance (ohm/square) and cut resistance (ohm) of the kit's extraction rules
SHEET = {"M5": 0.463, "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}
CUT = {"M5": 11.8, "M6": 8.2, "M7": 8.2, "M8": 6.3}
LAYERS = ["M5", "M6", "M7", "M8", "M9"]

# The analysis joins every terminal of an instance through this resistance
TERMINAL_OHMS = 0.001


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the engine")
    parser.add_argument("--lef", required=True, help="abstract of the slice")
    parser.add_argument("--sources", required=True, help="TOML with sources.VDD and sources.VSS")
    parser.add_argument("--slice-mw", type=float, default=30.41, help="power of one slice")
    parser.add_argument("--top-mw", type=float, default=8.08, help="power of the top's own cells")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--nets", default="VDD,VSS")
    return parser.parse_args()


def read_def(path, nets):
    """Stripes, vias, die and slice placements of the given supply nets"""
    stripes = {net: [] for net in nets}
    vias = {net: [] for net in nets}
    via_cuts = {}
    slices = {}
    units = 1000.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / units, numbers[3] / units)
            elif line.startswith(("VIAS", "COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "VIAS" and "ROWCOL" in line:
                name = line.split()[1]
                rows, columns = re.search(r"ROWCOL (\d+) (\d+)", line).groups()
                bottom = re.search(r"LAYERS (\S+) ", line).group(1)
                via_cuts[name] = (bottom, int(rows) * int(columns))
            elif section == "COMPONENTS" and " qhe_slice " in line:
                found = re.search(r"- (\S+) qhe_slice .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                slices[found.group(1)] = (int(found.group(2)) / units, int(found.group(3)) / units, found.group(4))
            elif section == "SPECIALNETS":
                header = re.match(r"\s*- (\S+)", line)
                if header:
                    net = header.group(1) if header.group(1) in stripes else None
                if net is None:
                    continue
                wire = re.search(r"(M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if wire and wire.group(1) in LAYERS:
                    layer, width = wire.group(1), int(wire.group(2)) / units
                    x0, y0 = int(wire.group(3)) / units, int(wire.group(4)) / units
                    x1 = x0 if wire.group(5) == "*" else int(wire.group(5)) / units
                    y1 = y0 if wire.group(6) == "*" else int(wire.group(6)) / units
                    stripes[net].append((layer, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    continue
                via = re.search(r"(M\d) 0 \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (\S+)", line)
                if via and via.group(4) in via_cuts and via_cuts[via.group(4)][0] in CUT:
                    bottom, cuts = via_cuts[via.group(4)]
                    vias[net].append((bottom, int(via.group(2)) / units, int(via.group(3)) / units, cuts))
    return die, stripes, vias, slices


def read_slice_pins(path):
    """Size of the slice and its M6 pin rectangles of each supply"""
    text = open(path).read()
    macro = text[text.index("MACRO qhe_slice"):]
    width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro).groups())
    pins = {}
    for net in ("VDD", "VSS"):
        body = macro[macro.index("PIN %s\n" % net):macro.index("END %s\n" % net)]
        pins[net] = [tuple(float(value) for value in rect) for rect in
                     re.findall(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body)]
    return (width, height), pins


def read_sources(path):
    text = open(path).read()
    sources = {}
    for net in ("VDD", "VSS"):
        block = re.search(r"sources\.%s = \[(.*?)\n\]" % net, text, re.S).group(1)
        sources[net] = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([\d.]+), ([\d.]+)\]', block)]
    return sources


class Network:
    def __init__(self):
        self.index = {}
        self.names = []
        self.edges = []
        self.kinds = []

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.names)
            self.names.append(key)
        return self.index[key]

    def join(self, key0, key1, ohms, kind):
        self.edges.append((self.node(key0), self.node(key1), max(ohms, 1e-6)))
        self.kinds.append(kind)


def build(stripes, vias, slice_pins, slices, slice_size, sources, slice_amps, top_amps):
    network = Network()
    by_layer = defaultdict(list)
    for stripe in stripes:
        by_layer[stripe[0]].append(stripe)

    # Add the slices' pins as stripes of their own
    terminals = {}
    for name, (x, y, orient) in slices.items():
        terminals[name] = []
        for x0, y0, x1, y1 in slice_pins:
            if orient == "FS":
                y0, y1 = slice_size[1] - y1, slice_size[1] - y0
            elif orient != "N":
                sys.exit("grid_drop: %s is placed %s, only N and FS are handled" % (name, orient))
            rect = ("M6", y1 - y0, x + x0, y + (y0 + y1) / 2, x + x1, y + (y0 + y1) / 2)
            by_layer["M6"].append(rect)
            terminals[name].append((x + (x0 + x1) / 2, y + (y0 + y1) / 2))

    # Index stripes by a coarse grid so that look-ups stay quick
    buckets = {}
    for layer, found in by_layer.items():
        grid = defaultdict(list)
        for number, (_, width, x0, y0, x1, y1) in enumerate(found):
            for gx in range(int((x0 - width) // 20), int((x1 + width) // 20) + 1):
                for gy in range(int((y0 - width) // 20), int((y1 + width) // 20) + 1):
                    grid[(gx, gy)].append(number)
        buckets[layer] = grid

    def locate(layer, x, y):
        hits = []
        for number in buckets.get(layer, {}).get((int(x // 20), int(y // 20)), []):
            _, width, x0, y0, x1, y1 = by_layer[layer][number]
            if x0 == x1 or (y1 - y0) > (x1 - x0):
                inside = abs(x - x0) <= width / 2 + 1e-6 and y0 - 1e-6 <= y <= y1 + 1e-6
            else:
                inside = abs(y - y0) <= width / 2 + 1e-6 and x0 - 1e-6 <= x <= x1 + 1e-6
            if inside:
                hits.append(number)
        return hits

    # Collect points along each stripe: via landings, terminals and sources
    points = defaultdict(set)

    def along(layer, number, x, y):
        _, width, x0, y0, x1, y1 = by_layer[layer][number]
        return round(y if (x0 == x1 or (y1 - y0) > (x1 - x0)) else x, 4)

    def place(layer, x, y):
        keys = []
        for number in locate(layer, x, y):
            position = along(layer, number, x, y)
            points[(layer, number)].add(position)
            keys.append((layer, number, position))
        return keys

    for bottom, x, y, cuts in vias:
        top = LAYERS[LAYERS.index(bottom) + 1]
        lower = place(bottom, x, y)
        upper = place(top, x, y)
        for key0 in lower[:1]:
            for key1 in upper[:1]:
                network.join(key0, key1, CUT[bottom] / cuts, "V" + bottom[1:])
    for name, found in terminals.items():
        for x, y in found:
            for key in place("M6", x, y)[:1]:
                network.join(("slice", name), key, TERMINAL_OHMS, "terminal")
    source_keys = []
    for x, y in sources:
        landed = place("M9", x, y)[:1]
        if not landed:
            sys.exit("grid_drop: the source at (%.3f, %.3f) is on no M9 stripe" % (x, y))
        source_keys += landed

    # Join the points of each stripe in order
    for (layer, number), found in points.items():
        _, width, *_ = by_layer[layer][number]
        ordered = sorted(found)
        for first, second in zip(ordered, ordered[1:]):
            network.join((layer, number, first), (layer, number, second),
                         SHEET[layer] * (second - first) / width, layer)

    # Load each slice at its own node, and spread the top's cells over its M6 stripes
    size = len(network.names)
    load = np.zeros(size)
    for name in terminals:
        load[network.index[("slice", name)]] = slice_amps
    own_stripes = sum(1 for stripe in stripes if stripe[0] == "M6")
    top_nodes = [number for key, number in network.index.items()
                 if key[0] == "M6" and key[1] < own_stripes]
    if top_nodes:
        load[top_nodes] += top_amps / len(top_nodes)
    fixed = np.zeros(size, dtype=bool)
    for key in source_keys:
        fixed[network.index[key]] = True
    return network, load, fixed


def solve(network, load, fixed):
    """Drop at each node, in volts, with the sources held at zero"""
    size = len(network.names)
    edges = np.array([(a, b) for a, b, _ in network.edges])
    conductance = np.array([1.0 / ohms for _, _, ohms in network.edges])
    diagonal = np.bincount(edges[:, 0], conductance, size) + np.bincount(edges[:, 1], conductance, size)
    free = ~fixed

    def apply(vector):
        vector = np.where(free, vector, 0.0)
        out = diagonal * vector
        out -= np.bincount(edges[:, 0], conductance * vector[edges[:, 1]], size)
        out -= np.bincount(edges[:, 1], conductance * vector[edges[:, 0]], size)
        return np.where(free, out, 0.0)

    drop = np.zeros(size)
    residual = np.where(free, load, 0.0)
    inverse = np.where(free, 1.0 / np.maximum(diagonal, 1e-30), 0.0)
    z = inverse * residual
    direction = z.copy()
    rz = residual @ z
    target = 1e-12 * max(1.0, np.abs(load).sum())
    for _ in range(200000):
        product = apply(direction)
        step = rz / (direction @ product)
        drop += step * direction
        residual -= step * product
        if np.abs(residual).max() < target:
            break
        z = inverse * residual
        rz_next = residual @ z
        direction = z + (rz_next / rz) * direction
        rz = rz_next
    else:
        sys.exit("grid_drop: the solver did not converge")
    return drop, edges, conductance


def report(net, network, drop, edges, conductance, volts):
    names = network.names
    slices = sorted(key[1] for key in names if key[0] == "slice")
    worst = max(slices, key=lambda name: drop[network.index[("slice", name)]])
    print("%s: worst slice %s at %.2f mV (%.2f%%)" % (net, worst, 1e3 * drop[network.index[("slice", worst)]],
                                                     100 * drop[network.index[("slice", worst)]] / volts))
    for name in slices:
        print("  %s %.2f mV" % (name, 1e3 * drop[network.index[("slice", name)]]))

    # Follow the largest current from the worst slice up to a source, and add the drop of each kind of segment
    current = (drop[edges[:, 1]] - drop[edges[:, 0]]) * conductance
    neighbours = defaultdict(list)
    for number, (a, b) in enumerate(edges):
        neighbours[a].append((number, b, current[number]))
        neighbours[b].append((number, a, -current[number]))
    parts = defaultdict(float)
    node = network.index[("slice", worst)]
    seen = set()
    while drop[node] > 1e-9 and node not in seen:
        seen.add(node)
        number, upstream, _ = max(neighbours[node], key=lambda item: -item[2] - 1e9 * (item[1] in seen))
        parts[network.kinds[number]] += drop[node] - drop[upstream]
        node = upstream
    order = ["M9", "V8", "M8", "V7", "M7", "V6", "M6", "terminal"]
    print("  path from the worst slice to its bump:")
    for kind in order:
        print("    %-8s %6.2f mV" % (kind, 1e3 * parts.get(kind, 0.0)))
    print("    total    %6.2f mV" % (1e3 * sum(parts.values())))


def main():
    arguments = parse_arguments()
    nets = arguments.nets.split(",")
    die, stripes, vias, slices = read_def(arguments.def_file, nets)
    slice_size, pins = read_slice_pins(arguments.lef)
    sources = read_sources(arguments.sources)
    for net in nets:
        print("grid_drop: %s has %d stripes, %d vias, %d source points" %
              (net, len(stripes[net]), len(vias[net]), len(sources[net])), file=sys.stderr)
        network, load, fixed = build(stripes[net], vias[net], pins[net], slices, slice_size, sources[net],
                                     arguments.slice_mw / 1e3 / arguments.volts,
                                     arguments.top_mw / 1e3 / arguments.volts)
        drop, edges, conductance = solve(network, load, fixed)
        report(net, network, drop, edges, conductance, arguments.volts)


if __name__ == "__main__":
    main()
