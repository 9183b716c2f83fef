#!/usr/bin/env python3
# =============================================================================
# def_cells.py          Routed DEF reduced to its logic cells
# =============================================================================

import re
import sys

# Fill and tap cells are dropped, and so is the wiring, so that the picture
# shows the logic. With them the top holds about a million instances, which
# the picture session does not draw.
DROPPED = re.compile(r"\s*- \S+ (FILLER|TAPCELL|DECAP)\S*")


def fail(text):
    sys.exit(f"def_cells: {text}")


def main():
    if len(sys.argv) != 3:
        fail("usage: def_cells.py ROUTED_DEF OUT_DEF")
    with open(sys.argv[1]) as channel:
        lines = channel.readlines()

    out = []
    kept = dropped = 0
    index = 0
    found = False
    while index < len(lines):
        line = lines[index]
        section = line.split()[0] if line.strip() else ""

        # Components without fill and taps
        if section == "COMPONENTS":
            found = True
            index += 1
            cells = []
            while index < len(lines) and not lines[index].startswith("END COMPONENTS"):
                if DROPPED.match(lines[index]):
                    dropped += 1
                else:
                    cells.append(lines[index])
                index += 1
            if index == len(lines):
                fail("COMPONENTS has no end")
            kept = len(cells)
            out.append(f"COMPONENTS {kept} ;\n")
            out.extend(cells)
            continue

        # Wiring left out
        if section in ("NETS", "SPECIALNETS"):
            while index < len(lines) and not lines[index].startswith(f"END {section}"):
                index += 1
            if index == len(lines):
                fail(f"{section} has no end")
            index += 1
            continue

        out.append(line)
        index += 1

    if not found or kept == 0:
        fail(f"no logic cells in {sys.argv[1]}")
    with open(sys.argv[2], "w") as channel:
        channel.writelines(out)
    print(f"def_cells: {kept} cells kept, {dropped} fill and tap cells dropped")


main()
