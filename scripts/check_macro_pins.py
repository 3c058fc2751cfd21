#!/usr/bin/env python3
# BIST and scan may add at most one gate to any functional macro pin path. Synthesis is flat, so the collar
# mux is often merged into the logic around it, and one select can reach several cells of a cone. A cell
# therefore counts as a test gate when it takes the collar select (bist_select, or bist_select_q behind the
# slice pins), scan_en or test_mode (straight or through buffers and inverters) and, with those at 0 as in
# functional operation, passes a single other input, inverted or not. A cell that still combines two or
# more inputs would be there without the test logic and is not counted. One whose output is then constant
# ends every functional path through it. The check fails
# where a combinational path from a register, latch, clock gate, macro or port to an input pin of a fakeram
# instance, through the inputs that each cell still depends on, holds more than one test gate. Buffers and
# inverters never count, since repair adds them anywhere.
#
# Given the slice netlist alone, the slice is judged. Given the top netlist too, both are flattened, so
# that a test gate on the top's side of a slice pin counts as well.
#
# usage: check_macro_pins.py SLICE_NETLIST [TOP_NETLIST]

import glob
import gzip
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile

CONTROLS = re.compile(r'(^|\.)(bist_select|bist_select_q|scan_en|test_mode)$')
SELECT_REGISTER = re.compile(r'(^|\.)bist_select(_q)?\$')
MACROS = ['fakeram_32x46', 'fakeram_256x64', 'fakeram7_256x32']


def liberty_files():
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM')
    files = [f for f in sorted(glob.glob(f'{platform}/asap7sc7p5t_*_SS_nldm_2*.lib*')) if 'SRAM' not in f]
    return files + [f'{platform}/{name}.lib' for name in MACROS]


# output functions of the combinational cells, compiled, and the names of the sequential ones
def read_library(files):
    functions = {}
    sequential = set()
    for path in files:
        with (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)) as channel:
            text = channel.read()
        for chunk in re.split(r'\n\s*cell\s*\(', text)[1:]:
            cell = re.match(r'\s*"?(\w+)', chunk).group(1)
            if re.search(r'\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|memory\s*\(', chunk):
                sequential.add(cell)
                continue
            pin = None
            for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)|\n\s*function\s*:\s*"([^"]*)"', chunk):
                if match.group(1):
                    pin = match.group(1)
                else:
                    expression = match.group(2).replace('!', ' not ').replace('*', ' and ').replace('+', ' or ')
                    functions.setdefault(cell, {})[pin] = compile(expression.strip(), cell, 'eval')
    return functions, sequential


def read_netlist(files, top):
    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, 'netlist.json')
        script = ''.join(f'read_liberty -lib {f}; ' for f in liberty_files())
        script += ''.join(f'read_verilog {f}; ' for f in files)
        script += f'hierarchy -top {top}; flatten -noscopeinfo; write_json {output}'
        if subprocess.run(['yosys', '-q', '-p', script]).returncode:
            sys.exit(f'yosys could not read {" ".join(files)}')
        with open(output) as channel:
            return json.load(channel)['modules'][top]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit('usage: check_macro_pins.py SLICE_NETLIST [TOP_NETLIST]')
    top = 'vinson_tc' if len(sys.argv) == 3 else 'vinson_tc_slice'
    functions, sequential = read_library(liberty_files())
    module = read_netlist(sys.argv[1:], top)

    # combinational cells with their inputs and output functions, drivers and loads
    cells = {}
    driver = {}
    loads = {}
    for name, cell in module['cells'].items():
        if not cell['connections']:
            continue
        if 'port_directions' not in cell:
            sys.exit(f'unknown cell {cell["type"]} ({name})')
        combinational = cell['type'] not in sequential and cell['type'] not in MACROS
        inputs = {}
        outputs = {}
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] == 'input':
                inputs[pin] = bits[0]
                loads.setdefault(bits[0], []).append(name)
                continue
            for bit in bits:
                driver[bit] = (name, pin)
            if combinational:
                if pin not in functions.get(cell['type'], {}):
                    sys.exit(f'no function for {cell["type"]} pin {pin} ({name})')
                outputs[pin] = (functions[cell['type']][pin], bits[0])
        if combinational:
            cells[name] = (cell['type'], inputs, outputs)

    def evaluate(function, values):
        return int(eval(function, {}, {pin: bool(level) for pin, level in values.items()}))

    # functional values of the test controls: the ports and slice pins by name, and the collar select
    # registers, held at 0, by their outputs; then through buffers and inverters
    value = {}
    for name, net in module['netnames'].items():
        if CONTROLS.search(name):
            value.update((bit, 0) for bit in net['bits'] if isinstance(bit, int))
    for name, cell in module['cells'].items():
        if SELECT_REGISTER.search(name) and cell['type'] in sequential:
            value.update((bits[0], int(pin == 'QN')) for pin, bits in cell['connections'].items()
                         if pin in ('Q', 'QN'))
    if not value:
        sys.exit('no bist_select, scan_en or test_mode net found')
    pending = list(value)
    while pending:
        bit = pending.pop()
        for name in loads.get(bit, []):
            if name in cells and len(cells[name][1]) == 1 and len(cells[name][2]) == 1:
                kind, inputs, outputs = cells[name]
                function, output = next(iter(outputs.values()))
                if output not in value:
                    value[output] = evaluate(function, {pin: value[bit] for pin in inputs})
                    pending.append(output)

    # the inputs that an output still depends on in functional operation, and whether the cell is a test gate
    def reduce(name, pin):
        kind, inputs, outputs = cells[name]
        function = outputs[pin][0]
        fixed = {p: value[bit] for p, bit in inputs.items() if bit in value}
        if not fixed:
            return list(inputs), False
        free = [p for p in inputs if p not in fixed]
        live = []
        for candidate in free:
            others = [p for p in free if p != candidate]
            for levels in itertools.product((0, 1), repeat=len(others)):
                values = dict(fixed, **dict(zip(others, levels)))
                if evaluate(function, dict(values, **{candidate: 0})) != evaluate(function, dict(values, **{candidate: 1})):
                    live.append(candidate)
                    break
        return live, len(live) == 1 and len(inputs) > 1

    # most test gates on any functional path into each net bit, with the gates of that path
    worst = {}

    def depth(bit):
        if bit in worst:
            if worst[bit] is None:
                sys.exit(f'combinational loop through net bit {bit}')
            return worst[bit]
        name, pin = driver.get(bit, (None, None))
        if name not in cells:
            worst[bit] = (0, [])
            return worst[bit]
        worst[bit] = None
        kind, inputs, outputs = cells[name]
        live, test_gate = reduce(name, pin)
        best = (0, [])
        for source in live:
            if isinstance(inputs[source], int) and depth(inputs[source])[0] > best[0]:
                best = depth(inputs[source])
        if test_gate:
            best = (best[0] + 1, best[1] + [f'{name} ({kind})'])
        worst[bit] = best
        return best

    sys.setrecursionlimit(200000)
    macros = sorted(n for n, c in module['cells'].items() if c['type'] in MACROS)
    if not macros:
        sys.exit(f'no fakeram instance in {top}')
    failures = 0
    pins = 0
    for name in macros:
        cell = module['cells'][name]
        highest = (-1, [], '')
        over = 0
        for pin, bits in cell['connections'].items():
            if cell['port_directions'][pin] != 'input':
                continue
            for index, bit in enumerate(bits):
                pins += 1
                count, path = depth(bit) if isinstance(bit, int) else (0, [])
                over += count > 1
                if count > highest[0]:
                    highest = (count, path, f'{pin}[{index}]')
        failures += over
        verdict = 'FAIL' if over else 'PASS'
        print(f'{name} ({cell["type"]}): at most {highest[0]} test gates, at {highest[2]}, '
              f'{over} pins over one  {verdict}')
        if over:
            print('  ' + ' -> '.join(highest[1]))
    verdict = 'FAIL' if failures else 'PASS'
    print(f'macro pins {top}: {len(macros)} macros, {pins} input pins, {failures} over one test gate  {verdict}')
    sys.exit(1 if failures else 0)


main()
