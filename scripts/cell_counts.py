# openroad -python scripts/cell_counts.py DATABASE [DATABASE ...]
# Placed cells of each level by origin, with their area, from the instance names that each tool gives
# its cells.

import re
import sys

import openroad

CLASSES = (
    ("hold buffers", r"^(hold\d|input_hold_)"),
    ("clock tree", r"^(clk|hclk|clkbuf|clkload|delaybuf)"),
    ("port buffers", r"^(input|output)\d"),
    ("placement and timing repair", r"^(place|rebuffer|split|clone|load_slew|wire|slew_buffer)\d*"),
    ("taps", r"^(TAP|PHY)_"),
)
PHYSICAL_ONLY = ("FILLER", "DECAP")


def count(path):
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    block = design.getBlock()
    counts = {name: 0 for name, _ in CLASSES}
    counts["synthesized logic"] = 0
    areas = dict.fromkeys(counts, 0.0)
    micron = block.getDbUnitsPerMicron()
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            continue
        if master.getName().startswith(PHYSICAL_ONLY):
            continue
        name = inst.getName()
        area = master.getWidth() * master.getHeight() / micron / micron
        for label, pattern in CLASSES:
            if re.match(pattern, name):
                break
        else:
            label = "synthesized logic"
        counts[label] += 1
        areas[label] += area
    return block.getName(), counts, areas, macros


def main():
    if len(sys.argv) < 2:
        print("usage: openroad -python scripts/cell_counts.py DATABASE [DATABASE ...]")
        return 1
    for path in sys.argv[1:]:
        name, counts, areas, macros = count(path)
        total = sum(counts.values())
        logic = sum(value for label, value in areas.items() if label != "taps")
        print(f"{name} ({path}): {total} cells, {macros} macros, {logic:.1f} um2 of standard cells without taps")
        for label, value in counts.items():
            print(f"  {label:30s} {value:7d} {areas[label]:9.1f} um2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
