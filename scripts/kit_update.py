#!/usr/bin/env python3
"""Late kit update: banned cells and scaled wire capacitance."""

import argparse
import gzip
import pathlib
import re
import sys

CAPACITANCE_SCALE = {"M1": 1.12, "M2": 1.12, "M3": 1.12,
                     "M4": 1.08, "M5": 1.08, "M6": 1.08, "M7": 1.08}
CELL_NAME = re.compile(r"^(?P<family>.+?)x(?P<drive>[0-9]+(p[0-9]+)?|p[0-9]+)(?P<suffix>[A-Za-z]*)_ASAP7_75t_SL$")
SEQUENTIAL_GROUPS = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b", re.M)
TOLERANCE = 1e-6


def say(text):
    print(f"kit: {text}", flush=True)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(text):
    """Each cell's name and body, found by matching braces."""
    cells = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', text, re.M):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"cell {match[1]} has no closing brace")
        cells[match[1]] = text[match.end():index]
    return cells


def drive_value(text):
    whole, _, fraction = text.partition("p")
    return float(whole or 0) + (float("0." + fraction) if fraction else 0.0)


def slvt_cells(lib_dir):
    """Every SLVT cell of the kit with its kind, from the Liberty of one corner."""
    files = sorted(lib_dir.glob("asap7sc7p5t_*_SLVT_TT_nldm_*.lib*"))
    if not files:
        raise FileNotFoundError(f"no SLVT Liberty in {lib_dir}")
    found = {}
    for path in files:
        for name, body in liberty_cells(read_text(path)).items():
            kind = "sequential" if SEQUENTIAL_GROUPS.search(body) else "combinational"
            found[name] = (kind, path.name)
    return files, found


def banned_cells(cells):
    """Sequential cells, and the smallest drive of each combinational family."""
    banned = {}
    families = {}
    for name, (kind, source) in cells.items():
        if kind == "sequential":
            banned[name] = f"sequential {source}"
            continue
        match = CELL_NAME.match(name)
        if not match:
            raise ValueError(f"cell {name} has no drive in its name")
        families.setdefault(match["family"], []).append((drive_value(match["drive"]), name))
    for family, members in families.items():
        smallest = min(drive for drive, _ in members)
        for drive, name in members:
            if drive == smallest:
                reason = "single drive" if len(members) == 1 else f"smallest of {len(members)} drives"
                banned[name] = f"combinational family {family} x{drive:g}, {reason}"
    return banned, families


def pruned_sources(lib_dir):
    files = sorted(path for family in ("AO", "INVBUF", "OA", "SIMPLE")
                   for path in lib_dir.glob(f"asap7sc7p5t_{family}_SLVT_[SFT][SFT]_nldm_*.lib*"))
    if len(files) != 12:
        raise FileNotFoundError(f"{len(files)} SLVT combinational Liberty files in {lib_dir}, not 12")
    return files


def liberty_name(path):
    return path.name[:-3] if path.suffix == ".gz" else path.name


def prune_liberty(text, banned):
    """The Liberty text without the banned cells' groups, and their count."""
    spans = []
    for match in re.finditer(r'^[ \t]*cell\s*\(\s*"?([^\s")]+)"?\s*\)\s*\{', text, re.M):
        if match[1] not in banned:
            continue
        depth = 1
        index = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        spans.append((match.start(), index))
    pieces = []
    last = 0
    for start, end in spans:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    return "".join(pieces), len(spans)


# Layer RC lines of the flow: set_layer_rc -layer L ... -capacitance C
LAYER_RC = re.compile(r"^(\s*set_layer_rc\s+-layer\s+(\S+)\s+.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(\s*set_wire_rc\s+.*-capacitance\s+)(\S+)(.*)$")


def scale_layer_rc(text):
    lines = []
    for line in text.splitlines():
        if match := LAYER_RC.match(line):
            scale = CAPACITANCE_SCALE.get(match[2], 1.0)
            line = f"{match[1]}{float(match[3]) * scale:.6E}{match[4]}"
        elif match := WIRE_RC.match(line):
            line = f"{match[1]}{float(match[2]) * max(CAPACITANCE_SCALE.values()):.6E}{match[3]}"
        lines.append(line)
    return "\n".join(lines) + "\n"


# Extraction rules: "Metal N KIND" tables, whose rows are
# distance, coupling, fringe and resistance; RESOVER tables hold resistance only
RULES_TABLE = re.compile(r"^Metal\s+(\d+)\s+(\w+)")


def rules_rows(text):
    """Every numeric row of a capacitance table, with its layer."""
    layer = None
    kind = None
    for number, line in enumerate(text.splitlines()):
        if match := RULES_TABLE.match(line):
            layer, kind = f"M{match[1]}", match[2]
            continue
        fields = line.split()
        if layer and kind != "RESOVER" and len(fields) == 4 and re.fullmatch(r"[-0-9.e+ ]+", line.strip()):
            yield number, layer, fields


def scale_rules(text):
    lines = text.splitlines()
    for number, layer, fields in rules_rows(text):
        scale = CAPACITANCE_SCALE.get(layer, 1.0)
        fields[1] = f"{float(fields[1]) * scale:.6g}"
        fields[2] = f"{float(fields[2]) * scale:.6g}"
        lines[number] = " ".join(fields)
    return "\n".join(lines) + "\n"


def derive(args):
    platform = pathlib.Path(args.platform)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # List the banned cells
    files, cells = slvt_cells(platform / "lib" / "NLDM")
    banned, families = banned_cells(cells)
    sequential = sum(1 for kind, _ in cells.values() if kind == "sequential")
    say(f"{len(cells)} SLVT cells in {len(files)} Liberty files: {sequential} sequential, "
        f"{len(families)} combinational families")
    with open(out / "banned_cells.txt", "w") as handle:
        handle.write(f"# Generated by scripts/kit_update.py from {platform}/lib/NLDM\n")
        for name in sorted(banned):
            handle.write(f"{name} {banned[name]}\n")
    say(f"{len(banned)} banned cells in {out / 'banned_cells.txt'}")

    # Write the SLVT combinational Liberty of each corner without the banned
    # cells; the SLVT sequential files have no cell left and are not written
    lib_out = out / "lib"
    lib_out.mkdir(exist_ok=True)
    for path in pruned_sources(platform / "lib" / "NLDM"):
        text = read_text(path)
        kept, dropped = prune_liberty(text, banned)
        (lib_out / liberty_name(path)).write_text(kept)
        say(f"{lib_out / liberty_name(path)}: {dropped} banned cells left out")

    # Scale the flow's layer RC and the extraction rules
    (out / "setRC.tcl").write_text(scale_layer_rc(read_text(platform / "setRC.tcl")))
    say(f"layer RC in {out / 'setRC.tcl'}")
    (out / "rcx_patterns.rules").write_text(scale_rules(read_text(platform / "rcx_patterns.rules")))
    say(f"extraction rules in {out / 'rcx_patterns.rules'}")
    return 0


def check(args):
    platform = pathlib.Path(args.platform)
    kit = pathlib.Path(args.kit)
    faults = []

    # Banned list against the kit's Liberty, family by family
    listed = {}
    banned_file = kit / "banned_cells.txt"
    if not banned_file.exists():
        faults.append(f"missing {banned_file}")
    else:
        for line in banned_file.read_text().splitlines():
            if line and not line.startswith("#"):
                listed[line.split()[0]] = line
    _, cells = slvt_cells(platform / "lib" / "NLDM")
    expected, families = banned_cells(cells)
    for family, members in sorted(families.items()):
        smallest = min(drive for drive, _ in members)
        missing = [name for drive, name in members if drive == smallest and name not in listed]
        extra = [name for drive, name in members if drive != smallest and name in listed]
        if missing:
            faults.append(f"family {family}: smallest drive not banned: {' '.join(missing)}")
        if extra:
            faults.append(f"family {family}: larger drive banned: {' '.join(extra)}")
    sequential = [name for name, (kind, _) in cells.items() if kind == "sequential"]
    unbanned = [name for name in sequential if name not in listed]
    if unbanned:
        faults.append(f"{len(unbanned)} sequential cells not banned: {' '.join(sorted(unbanned)[:5])}")
    unknown = [name for name in listed if name not in cells]
    if unknown:
        faults.append(f"banned cells not in the kit: {' '.join(sorted(unknown)[:5])}")
    say(f"banned cells: {len(listed)} listed, {len(expected)} expected, "
        f"{len(families)} families, {len(sequential)} sequential")

    # Liberty: every allowed cell of the kit's file, and no banned one
    for path in pruned_sources(platform / "lib" / "NLDM"):
        pruned = kit / "lib" / liberty_name(path)
        if not pruned.exists():
            faults.append(f"missing {pruned}")
            continue
        kit_cells = set(liberty_cells(read_text(path)))
        new_cells = set(liberty_cells(pruned.read_text()))
        if left := sorted(new_cells & set(listed)):
            faults.append(f"{pruned.name}: banned cells left in: {' '.join(left[:5])}")
        if lost := sorted(kit_cells - set(expected) - new_cells):
            faults.append(f"{pruned.name}: allowed cells missing: {' '.join(lost[:5])}")
        if added := sorted(new_cells - kit_cells):
            faults.append(f"{pruned.name}: cells not in the kit: {' '.join(added[:5])}")
    say("Liberty: SLVT combinational files compared")

    # Layer RC: each capacitance at its factor, every other value unchanged
    kit_rc = read_text(platform / "setRC.tcl").splitlines()
    new_rc_file = kit / "setRC.tcl"
    new_rc = new_rc_file.read_text().splitlines() if new_rc_file.exists() else []
    if len(new_rc) != len(kit_rc):
        faults.append(f"layer RC: {len(new_rc)} lines against the kit's {len(kit_rc)}")
    layers_seen = set()
    for old, new in zip(kit_rc, new_rc):
        old_match, new_match = LAYER_RC.match(old), LAYER_RC.match(new)
        if old_match and new_match and old_match[2] == new_match[2]:
            layer = old_match[2]
            layers_seen.add(layer)
            ratio = float(new_match[3]) / float(old_match[3])
            if abs(ratio - CAPACITANCE_SCALE.get(layer, 1.0)) > TOLERANCE:
                faults.append(f"layer RC {layer}: capacitance scaled by {ratio:.4f}, not {CAPACITANCE_SCALE.get(layer, 1.0)}")
            if old_match[1].split("-capacitance")[0] != new_match[1].split("-capacitance")[0] or old_match[4] != new_match[4]:
                faults.append(f"layer RC {layer}: a value other than capacitance changed")
        elif not WIRE_RC.match(old) and old != new:
            faults.append(f"layer RC: line changed: {new.strip()}")
    missing_layers = sorted(set(CAPACITANCE_SCALE) - layers_seen)
    if missing_layers:
        faults.append(f"layer RC: no capacitance for {' '.join(missing_layers)}")

    # Extraction rules: coupling and fringe at the layer's factor, the rest unchanged
    kit_rules = read_text(platform / "rcx_patterns.rules")
    rules_file = kit / "rcx_patterns.rules"
    new_rules = rules_file.read_text() if rules_file.exists() else ""
    old_lines, new_lines = kit_rules.splitlines(), new_rules.splitlines()
    if len(old_lines) != len(new_lines):
        faults.append(f"extraction rules: {len(new_lines)} lines against the kit's {len(old_lines)}")
    scaled_rows = set()
    worst = {}
    for number, layer, fields in rules_rows(kit_rules):
        scaled_rows.add(number)
        new_fields = new_lines[number].split() if number < len(new_lines) else []
        if len(new_fields) != 4 or new_fields[0] != fields[0] or new_fields[3] != fields[3]:
            faults.append(f"extraction rules line {number + 1}: distance or resistance changed")
            continue
        scale = CAPACITANCE_SCALE.get(layer, 1.0)
        for column in (1, 2):
            old_value, new_value = float(fields[column]), float(new_fields[column])
            error = abs(new_value - old_value * scale) / max(abs(old_value * scale), 1e-30)
            if old_value != 0.0 and error > 1e-5:
                worst[layer] = max(worst.get(layer, 0.0), error)
            elif old_value == 0.0 and new_value != 0.0:
                worst[layer] = max(worst.get(layer, 0.0), 1.0)
    for layer, error in sorted(worst.items()):
        faults.append(f"extraction rules {layer}: capacitance off its factor {CAPACITANCE_SCALE.get(layer, 1.0)} "
                      f"by up to {error:.2%}")
    changed = [number + 1 for number, (old, new) in enumerate(zip(old_lines, new_lines))
               if number not in scaled_rows and old != new]
    if changed:
        faults.append(f"extraction rules: {len(changed)} other lines changed, first at line {changed[0]}")
    say(f"extraction rules: {len(scaled_rows)} capacitance rows compared")

    for fault in faults:
        say(f"FAIL {fault}")
    say("PASS" if not faults else f"FAIL {len(faults)} faults")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("derive", "check"):
        command = commands.add_parser(name)
        command.add_argument("--platform", required=True)
        command.add_argument("--out" if name == "derive" else "--kit", required=True)
    args = parser.parse_args()
    try:
        return derive(args) if args.command == "derive" else check(args)
    except (OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
