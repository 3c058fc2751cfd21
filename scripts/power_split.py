# python3 scripts/power_split.py SIGNOFF_DIR LIMITS
# Workload power of one level at TT, split into macros, clock tree and other cells, from the
# per-instance table that sign-off's power step writes (SIGNOFF_DIR/power/instances.tsv). The macro
# figures of the limits file (power.macro_mw) are added per macro, as sign-off adds them.

import csv
import re
import sys
import tomllib

CLOCK_NAMES = re.compile(r"^(clk|hclk|clkbuf|clkload|delaybuf|trunk|branch|tap)")
CLOCK_CELLS = re.compile(r"^(ICG|CKINV)")
REGISTERS = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def main():
    if len(sys.argv) != 3:
        print("usage: python3 scripts/power_split.py SIGNOFF_DIR LIMITS")
        return 1
    table = f"{sys.argv[1]}/power/instances.tsv"
    with open(sys.argv[2], "rb") as channel:
        macro_mw = tomllib.load(channel).get("power", {}).get("macro_mw", {})
    groups = dict.fromkeys(("macros", "clock tree", "registers", "logic", "hardened blocks"), 0.0)
    rows = 0
    with open(table, newline="") as channel:
        for row in csv.DictReader(channel, delimiter="\t"):
            rows += 1
            cell = row["cell"]
            power = float(row["total_w"]) * 1e3
            if cell.startswith("fakeram"):
                groups["macros"] += power + float(macro_mw.get(cell, 0.0))
            elif not re.search(r"_ASAP7_75t_(L|R|SL)$", cell):
                groups["hardened blocks"] += power
            elif CLOCK_NAMES.match(row["instance"]) or CLOCK_CELLS.match(cell):
                groups["clock tree"] += power
            elif REGISTERS.match(cell):
                groups["registers"] += power
            else:
                groups["logic"] += power
    if rows == 0:
        print(f"power split: {table} holds no instances  FAIL")
        return 1
    total = sum(groups.values())
    print(f"power split of {sys.argv[1]}: {rows} instances, {total:.2f} mW")
    for name, value in groups.items():
        print(f"  {name:16s} {value:8.2f} mW {100 * value / total:5.1f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
