#!/usr/bin/env python3
"""Targets of a kit update ECO against the frozen layout."""

import argparse
import re
import sys

# Cells that only fill rows; fill is placed again after every ECO
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MAX_CHANGED_SHARE = 0.10


def say(text):
    print(f"eco: {text}", flush=True)


def statements(path, section):
    """The statements of one DEF section, each as a list of tokens."""
    inside = False
    tokens = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", stripped):
                    inside = True
                continue
            if stripped.startswith(f"END {section}"):
                return
            tokens.extend(stripped.split())
            while ";" in tokens:
                end = tokens.index(";")
                yield tokens[:end]
                tokens = tokens[end + 1:]
    raise ValueError(f"{path}: no complete {section} section")


def read_def(path):
    layout = {"die": None, "rows": [], "cells": {}, "pins": {}}
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                layout["die"] = " ".join(line.split()[1:])
            elif line.startswith("ROW "):
                layout["rows"].append(" ".join(line.split()[2:]))
            elif line.startswith("COMPONENTS"):
                break
    if layout["die"] is None or not layout["rows"]:
        raise ValueError(f"{path}: no die area or rows")
    for tokens in statements(path, "COMPONENTS"):
        if tokens[0] != "-":
            continue
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = " ".join(tokens[index + 1:index + 6])
        layout["cells"][name] = (master, place)
    for tokens in statements(path, "PINS"):
        if tokens[0] != "-":
            continue
        text = " ".join(tokens[2:])
        shapes = sorted(re.findall(r"LAYER \S+ \( [-0-9]+ [-0-9]+ \) \( [-0-9]+ [-0-9]+ \)", text))
        place = re.findall(r"(?:PLACED|FIXED|COVER) \( ([-0-9]+) ([-0-9]+) \) (\w+)", text)
        layout["pins"][tokens[1]] = (shapes, place)
    return layout


def pin_order(layout):
    """Pins by die edge, each edge in order along it."""
    numbers = [int(value) for value in re.findall(r"-?\d+", layout["die"])]
    x0, y0, x1, y1 = numbers[0], numbers[1], numbers[2], numbers[3]
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, (_, place) in layout["pins"].items():
        for x, y, _ in place:
            x, y = int(x), int(y)
            distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
            edge = min(distance, key=distance.get)
            edges[edge].append((y if edge in ("west", "east") else x, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}


def read_abstract(path):
    """Size and pin shapes of each macro in a LEF."""
    macros = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = macros.setdefault(fields[1], {"size": None, "pins": {}})
            elif macro is None:
                continue
            elif fields[0] == "SIZE":
                macro["size"] = " ".join(fields[1:])
            elif fields[0] == "PIN":
                pin = macro["pins"].setdefault(fields[1], [])
            elif fields[0] in ("LAYER", "RECT") and pin is not None:
                pin.append(" ".join(fields))
            elif fields[0] == "OBS":
                pin = None
    if not macros:
        raise ValueError(f"{path}: no macro")
    return macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--frozen-lef")
    parser.add_argument("--eco-lef")
    args = parser.parse_args()

    results = []

    def report(passed, name, figure, limit):
        results.append(passed)
        say(f"{'PASS' if passed else 'FAIL'} {name}: {figure} (limit {limit})")

    try:
        banned = {line.split()[0] for line in open(args.banned) if line.strip() and not line.startswith("#")}
        if not banned:
            raise ValueError(f"{args.banned} lists no cell")
        say(f"frozen layout {args.frozen}")
        frozen = read_def(args.frozen)
        say(f"ECO layout {args.eco}")
        eco = read_def(args.eco)
        abstracts = None
        if args.frozen_lef or args.eco_lef:
            say(f"abstracts {args.frozen_lef} and {args.eco_lef}")
            abstracts = (read_abstract(args.frozen_lef), read_abstract(args.eco_lef))
    except (OSError, ValueError) as error:
        say(f"FAIL run: {error}")
        return 1

    # Banned cells
    found = sorted(name for name, (master, _) in eco["cells"].items() if master in banned)
    report(not found, "banned_instances", f"{len(found)} {' '.join(found[:5])}".strip(), 0)

    # Outline: die and rows
    report(eco["die"] == frozen["die"], "die", eco["die"], frozen["die"])
    rows_equal = sorted(eco["rows"]) == sorted(frozen["rows"])
    report(rows_equal, "core_rows", f"{len(eco['rows'])} rows{'' if rows_equal else ', changed'}",
           f"{len(frozen['rows'])} rows as frozen")

    # Pins: names, shapes and places, then their order along each edge
    moved = sorted(name for name in set(frozen["pins"]) | set(eco["pins"])
                   if frozen["pins"].get(name) != eco["pins"].get(name))
    report(not moved, "pins", f"{len(moved)} of {len(frozen['pins'])} changed {' '.join(moved[:5])}".strip(),
           "0 changed")
    frozen_order, eco_order = pin_order(frozen), pin_order(eco)
    reordered = [edge for edge in frozen_order if frozen_order[edge] != eco_order[edge]]
    report(not reordered, "pin_order", f"{len(reordered)} edges reordered {' '.join(reordered)}".strip(),
           "0 edges reordered")

    # Abstract of a partition: outline and pin shapes
    if abstracts:
        frozen_abstract, eco_abstract = abstracts
        changed = sorted(f"{macro}/{pin}" for macro in frozen_abstract.keys() | eco_abstract.keys()
                         for pin in (frozen_abstract.get(macro, {}).get("pins", {}).keys()
                                     | eco_abstract.get(macro, {}).get("pins", {}).keys())
                         if frozen_abstract.get(macro, {}).get("pins", {}).get(pin)
                         != eco_abstract.get(macro, {}).get("pins", {}).get(pin))
        sizes = [macro for macro in frozen_abstract
                 if frozen_abstract[macro]["size"] != eco_abstract.get(macro, {}).get("size")]
        report(not sizes, "abstract_size", f"{len(sizes)} changed {' '.join(sizes)}".strip(), "0 changed")
        report(not changed, "abstract_pins", f"{len(changed)} changed {' '.join(changed[:5])}".strip(), "0 changed")

    # Macros and partitions stay where they are
    macros = [name for name, (master, _) in frozen["cells"].items()
              if master.startswith(("fakeram", "qhe_slice"))]
    shifted = [name for name in macros if eco["cells"].get(name) != frozen["cells"][name]]
    report(not shifted, "macros", f"{len(shifted)} of {len(macros)} moved or changed {' '.join(shifted[:3])}".strip(),
           "0 moved")

    # Changed share: added and resized cells over the frozen cells, fill aside
    frozen_cells = {name: cell for name, cell in frozen["cells"].items() if not PHYSICAL.match(cell[0])}
    eco_cells = {name: cell for name, cell in eco["cells"].items() if not PHYSICAL.match(cell[0])}
    added = [name for name in eco_cells if name not in frozen_cells]
    removed = [name for name in frozen_cells if name not in eco_cells]
    resized = [name for name in eco_cells if name in frozen_cells and eco_cells[name][0] != frozen_cells[name][0]]
    unchanged_moved = [name for name in eco_cells if name in frozen_cells and eco_cells[name][0] == frozen_cells[name][0]
                       and eco_cells[name][1] != frozen_cells[name][1]]
    share = (len(added) + len(resized)) / len(frozen_cells) if frozen_cells else 1.0
    say(f"cells: {len(frozen_cells)} frozen, {len(added)} added, {len(resized)} resized or swapped, "
        f"{len(removed)} removed, {len(unchanged_moved)} unchanged cells moved")
    report(share <= MAX_CHANGED_SHARE, "changed_share", f"{share:.4f}", f"{MAX_CHANGED_SHARE:.2f}")
    report(not unchanged_moved, "unchanged_cells_moved", f"{len(unchanged_moved)} {' '.join(unchanged_moved[:3])}".strip(), 0)

    failed = results.count(False)
    say(f"{'PASS' if not failed else 'FAIL'} {len(results) - failed} of {len(results)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
