#!/usr/bin/env python3
"""SLVT share of a netlist or placed database."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PCT = 35.0
CELL = re.compile(r"^\s*\\?([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\s+\\?\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cells_of_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    return [match.group(1) for match in CELL.finditer(text)]


def cells_of_database(path):
    script = (
        f"read_db {{{path}}}\n"
        "foreach inst [[ord::get_db_block] getInsts] {\n"
        "  puts \"CELL [[$inst getMaster] getName]\"\n"
        "}\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-exit", script_path],
            capture_output=True, text=True, check=False)
    finally:
        os.unlink(script_path)
    if result.returncode != 0:
        sys.exit(f"vt_share: openroad could not read {path}\n{result.stderr}")
    return [line.split()[1] for line in result.stdout.splitlines() if line.startswith("CELL ")]


def main():
    parser = argparse.ArgumentParser(description="Fail when SLVT cells exceed their share.")
    parser.add_argument("design", help="synthesized netlist (.v) or database (.odb)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    print(f"vt_share: reading {args.design}")
    if not os.path.isfile(args.design):
        sys.exit(f"vt_share: FAIL, {args.design} does not exist")
    if args.design.endswith(".odb"):
        cells = cells_of_database(args.design)
    else:
        cells = cells_of_netlist(args.design)

    # Count logic cells by threshold flavour
    flavours = collections.Counter()
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if match and not PHYSICAL.match(cell):
            flavours[match.group(1)] += 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit("vt_share: FAIL, no standard cells found")

    share = 100.0 * flavours["SL"] / total
    print(f"vt_share: {total} cells, LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']}")
    print(f"vt_share: SLVT share {share:.1f}% against at most {args.limit:.1f}%")
    if share > args.limit:
        print("vt_share: FAIL")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
