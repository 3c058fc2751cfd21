# openroad -python scripts/cell_counts.py DATABASE [DATABASE ...]
# Placed cells of each level by origin, from the instance names that each tool gives its cells.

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
    macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += 1
            continue
        if master.getName().startswith(PHYSICAL_ONLY):
            continue
        name = inst.getName()
        for label, pattern in CLASSES:
            if re.match(pattern, name):
                counts[label] += 1
                break
        else:
            counts["synthesized logic"] += 1
    return block.getName(), counts, macros


def main():
    if len(sys.argv) < 2:
        print("usage: openroad -python scripts/cell_counts.py DATABASE [DATABASE ...]")
        return 1
    for path in sys.argv[1:]:
        name, counts, macros = count(path)
        total = sum(counts.values())
        print(f"{name} ({path}): {total} cells, {macros} macros")
        for label, value in counts.items():
            print(f"  {label:30s} {value:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
