#!/usr/bin/env python3
"""Judge the static drop of each rail against the locked limit.

Reads the solver's summary (lines 'grid-ir: NET WORST V, PCT %') and the
limit ir_drop_pct from the level's limits file. Fails on a missing file, a
missing limit, a missing rail, an unparsed line or a drop over the limit."""

import argparse
import re
import sys

RAILS = ("VDD", "VSS")


def fail(message):
    print(f"grid-ir: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True)
    parser.add_argument("summary")
    args = parser.parse_args()

    try:
        limits_text = open(args.limits).read()
        summary_lines = open(args.summary).read().splitlines()
    except OSError as error:
        fail(str(error))
    match = re.search(r"^ir_drop_pct\s*=\s*([0-9.]+)\s*$", limits_text, re.M)
    if not match:
        fail(f"no ir_drop_pct in {args.limits}")
    limit = float(match.group(1))

    drops = {}
    for line in summary_lines:
        found = re.fullmatch(r"grid-ir: (\S+) ([0-9.eE+-]+) V, ([0-9.eE+-]+) %", line.strip())
        if not found:
            fail(f"unparsed line in {args.summary}: {line!r}")
        drops[found.group(1)] = float(found.group(3))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        fail(f"no drop for {', '.join(missing)} in {args.summary}")

    worst = max(drops[rail] for rail in RAILS)
    figures = ", ".join(f"{rail} {drops[rail]:.2f}%" for rail in RAILS)
    if worst > limit:
        fail(f"top drop {figures}, over the limit of {limit}%")
    print(f"grid-ir: PASS top drop {figures}, limit {limit}%")


if __name__ == "__main__":
    main()
