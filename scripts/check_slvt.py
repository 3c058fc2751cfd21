#!/usr/bin/env python3
# SLVT share: standard cells whose Liberty name ends in _SL over all standard cells, taps, fill and decap
# left out. The specification's limit of 35 % holds for each level and for both levels together, where the
# top counts its own cells and every slice instance.
#
# usage: check_slvt.py SLICE_NETLIST [TOP_NETLIST]

import re
import sys

LIMIT = 35.0
SLICE = 'vinson_tc_slice'
INSTANCE = re.compile(r'^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', re.M)
STANDARD = re.compile(r'_ASAP7_75t_(L|R|SL|SRAM)$')
PHYSICAL = re.compile(r'^(TAPCELL|FILLER|DECAP)')


def count(path):
    with open(path) as channel:
        text = channel.read()
    cells = 0
    slvt = 0
    slices = 0
    for master, name in INSTANCE.findall(text):
        if master == SLICE:
            slices += 1
        elif STANDARD.search(master) and not PHYSICAL.match(master):
            cells += 1
            slvt += master.endswith('_SL')
    if cells == 0:
        sys.exit(f'no standard cells found in {path}')
    return cells, slvt, slices


def judge(label, cells, slvt):
    share = 100.0 * slvt / cells
    verdict = 'PASS' if share <= LIMIT else 'FAIL'
    print(f'{label}: {slvt} SLVT of {cells} cells, {share:.1f} %  {verdict}')
    return verdict == 'PASS'


if len(sys.argv) not in (2, 3):
    sys.exit('usage: check_slvt.py SLICE_NETLIST [TOP_NETLIST]')
slice_cells, slice_slvt, _ = count(sys.argv[1])
passed = judge(SLICE, slice_cells, slice_slvt)
if len(sys.argv) == 3:
    top_cells, top_slvt, slices = count(sys.argv[2])
    if slices == 0:
        sys.exit(f'no {SLICE} instance in {sys.argv[2]}')
    passed &= judge('vinson_tc', top_cells, top_slvt)
    passed &= judge(f'both levels, top and {slices} slices', top_cells + slices * slice_cells,
                    top_slvt + slices * slice_slvt)
print(f'slvt: limit {LIMIT:.0f} %  {"PASS" if passed else "FAIL"}')
sys.exit(0 if passed else 1)
