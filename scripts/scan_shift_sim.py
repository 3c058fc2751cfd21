#!/usr/bin/env python3
# Scan shift simulation of a stitched netlist. The chains are traced from each scan_in port through the
# scan flops to a scan_out port, then a random pattern is shifted through all of them at once in Icarus,
# with test_mode and scan_en at 1 and every clock on the shift clock. Each chain must hand the pattern
# back after exactly its length, inverted when it holds an odd count of inverting stages (every SDFH
# flop drives its chain from QN). The trace also holds each chain to 400 flops, one clock and one slice.
#
# usage: scan_shift_sim.py WORK_DIR SLICE_NETLIST [TOP_NETLIST]

import glob
import json
import os
import random
import re
import subprocess
import sys
import tempfile

MAX_LENGTH = 400
EXTRA_CYCLES = 64
MACROS = ['fakeram_32x46', 'fakeram_256x64', 'fakeram7_256x32']
CLOCKS = ['clk', 'hclk']
PASS_THROUGH = re.compile(r'^(BUF|HB\d|INV|CKINV)')

# every clock on one shift clock, scan_in from the vectors, scan_out printed just before each rising edge
TESTBENCH = """module scan_shift_tb;
{declarations}
  reg shift_clock = 0;
  reg [{msb}:0] vectors [0:{last}];
  integer cycle;

  {top} dut ({clocks}.*);

  initial begin
    $readmemb("{vectors}", vectors);
{held}
    scan_en = 1;
    test_mode = 1;
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      scan_in = vectors[cycle];
      #4 $display("%b", scan_out);
      #1 shift_clock = 1;
      #5 shift_clock = 0;
    end
    $finish;
  end
endmodule
"""


def liberty_files():
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM')
    return [f for f in sorted(glob.glob(f'{platform}/asap7sc7p5t_*_SS_nldm_2*.lib*')) if 'SRAM' not in f]


def yosys(script, what):
    if subprocess.run(['yosys', '-q', '-p', script]).returncode:
        sys.exit(f'yosys could not {what}')


def read_netlist(files, top):
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM')
    libraries = liberty_files() + [f'{platform}/{name}.lib' for name in MACROS]
    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, 'netlist.json')
        script = ''.join(f'read_liberty -lib {f}; ' for f in libraries)
        script += ''.join(f'read_verilog {f}; ' for f in files)
        script += f'hierarchy -top {top}; flatten -noscopeinfo; write_json {output}'
        yosys(script, f'read {" ".join(files)}')
        with open(output) as channel:
            return json.load(channel)['modules'][top]


# Cell models from the kit's Liberty, with a unit of clock-to-output delay on every flop so that the
# zero-delay clock tree cannot race a flop against its neighbour. Liberty gives no model for the clock
# gate, so it is written here, and taps, fill and decap get empty modules.
def write_models(path, module):
    platform = os.path.join(os.environ['FLOW_HOME'], 'platforms/asap7/lib/NLDM')
    script = ''.join(f'read_liberty -ignore_miss_func {f}; ' for f in liberty_files())
    script += ''.join(f'read_liberty -lib {platform}/{name}.lib; ' for name in MACROS)
    script += f'write_verilog -noattr {path}; write_verilog -noattr -blackboxes {path}.macros'
    yosys(script, 'write the cell models')
    with open(path) as channel:
        text = channel.read()
    with open(f'{path}.macros') as channel:
        text += channel.read()
    text = re.sub(r'(always @\((?:pos|neg)edge [^)]*\)(?:\s*if \([^)]*\))?\s*\S+) <= ', r'\1 <= #1 ', text)
    text = text.replace('(* blackbox *)', '')
    gates = sorted({cell['type'] for cell in module['cells'].values() if cell['type'].startswith('ICG')})
    for gate in gates:
        text += (f'module {gate}(CLK, ENA, SE, GCLK);\n  input CLK, ENA, SE;\n  output GCLK;\n  reg open;\n'
                 f'  always @* if (!CLK) open = ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n')
    physical = sorted({cell['type'] for cell in module['cells'].values() if 'port_directions' not in cell})
    text += ''.join(f'module {name};\nendmodule\n' for name in physical)
    with open(path, 'w') as channel:
        channel.write(text)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit('usage: scan_shift_sim.py WORK_DIR SLICE_NETLIST [TOP_NETLIST]')
    work = sys.argv[1]
    netlists = sys.argv[2:]
    top = 'vinson_tc' if len(netlists) == 2 else 'vinson_tc_slice'
    os.makedirs(work, exist_ok=True)
    module = read_netlist(netlists, top)
    cells = {n: c for n, c in module['cells'].items() if c['connections']}

    # loads and drivers by net bit
    loads = {}
    driver = {}
    for name, cell in cells.items():
        if 'port_directions' not in cell:
            sys.exit(f'unknown cell {cell["type"]} ({name})')
        for pin, bits in cell['connections'].items():
            for bit in bits:
                if cell['port_directions'][pin] == 'input':
                    loads.setdefault(bit, []).append((name, pin))
                else:
                    driver[bit] = (name, pin)
    ports = {}
    for name, port in module['ports'].items():
        for index, bit in enumerate(port['bits']):
            ports.setdefault(bit, []).append((name, index, port['direction']))

    def port_bits(name):
        if name not in module['ports']:
            sys.exit(f'{top} has no port {name}')
        return module['ports'][name]['bits']

    # the scan inputs and scan_out bits that a net reaches through buffers and inverters, with polarity
    def reach(bit, inverted):
        found = []
        pending = [(bit, inverted)]
        while pending:
            bit, inverted = pending.pop()
            for name, index, direction in ports.get(bit, []):
                if name == 'scan_out' and direction == 'output':
                    found.append((('scan_out', index), inverted))
            for name, pin in loads.get(bit, []):
                kind = cells[name]['type']
                if kind.startswith('SDF') and pin == 'SI':
                    found.append(((name, None), inverted))
                elif PASS_THROUGH.match(kind):
                    output = next(b[0] for p, b in cells[name]['connections'].items()
                                  if cells[name]['port_directions'][p] == 'output')
                    pending.append((output, inverted ^ kind.startswith(('INV', 'CKINV'))))
        return found

    # the clock port behind a flop, through buffers, inverters and clock gates
    def clock_of(name):
        bit = cells[name]['connections']['CLK'][0]
        for _ in range(200):
            for port, index, direction in ports.get(bit, []):
                if direction == 'input':
                    return port
            if bit not in driver:
                return None
            source, pin = driver[bit]
            kind = cells[source]['type']
            if not (PASS_THROUGH.match(kind) or kind.startswith('ICG')):
                return None
            bit = cells[source]['connections']['CLK' if kind.startswith('ICG') else 'A'][0]
        return None

    # chains
    chains = []
    used_outputs = set()
    on_chain = set()
    failures = 0
    for index, bit in enumerate(port_bits('scan_in')):
        flops = []
        inverted = False
        while True:
            found = reach(bit, inverted)
            if len(found) != 1:
                ends = ', '.join(str(end[0][0]) for end in found) or 'nothing'
                sys.exit(f'scan_in[{index}]: after {len(flops)} flops the chain reaches {ends}')
            (name, out_index), inverted = found[0]
            if name == 'scan_out':
                break
            if name in on_chain:
                sys.exit(f'scan_in[{index}]: {name} is on two chains')
            on_chain.add(name)
            flops.append(name)
            bit = cells[name]['connections']['QN'][0]
            inverted = not inverted
        if out_index in used_outputs:
            sys.exit(f'scan_out[{out_index}] ends two chains')
        used_outputs.add(out_index)
        clocks = {clock_of(flop) for flop in flops}
        blocks = {flop.split('.')[0] if flop.startswith('u_slice_') else top for flop in flops}
        problems = []
        if len(flops) > MAX_LENGTH:
            problems.append(f'over {MAX_LENGTH} flops')
        if len(clocks) != 1 or not clocks <= set(CLOCKS):
            problems.append(f'clocks {sorted(str(c) for c in clocks)}')
        if len(blocks) > 1:
            problems.append(f'crosses {sorted(blocks)}')
        failures += bool(problems)
        chains.append(dict(index=index, out=out_index, flops=flops, inverted=inverted, problems=problems,
                           clock='/'.join(sorted(str(c) for c in clocks)), block='/'.join(sorted(blocks))))
    scan_flops = {n for n, c in cells.items() if c['type'].startswith('SDF')}
    if scan_flops - on_chain:
        sys.exit(f'{len(scan_flops - on_chain)} scan flops on no chain, for example {sorted(scan_flops - on_chain)[0]}')
    chains = [c for c in chains if c['flops']]
    if not chains:
        sys.exit(f'no scan chain in {top}')

    # testbench
    cycles = max(len(c['flops']) for c in chains) + EXTRA_CYCLES
    width = len(port_bits('scan_in'))
    generator = random.Random(1)
    vectors = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    with open(os.path.join(work, 'vectors.txt'), 'w') as channel:
        channel.writelines(''.join(str(b) for b in reversed(vector)) + '\n' for vector in vectors)
    declarations = []
    held = []
    for name, port in module['ports'].items():
        if name in CLOCKS:
            continue
        size = f'[{len(port["bits"]) - 1}:0] ' if len(port['bits']) > 1 else ''
        declarations.append(f'  {"wire" if port["direction"] == "output" else "reg"} {size}\\{name} ;')
        if port['direction'] == 'input' and name not in ('scan_in', 'scan_en', 'test_mode'):
            held.append(f'    \\{name}  = 0;')
    clocks = ''.join(f'.{clock}(shift_clock), ' for clock in CLOCKS if clock in module['ports'])
    testbench = os.path.join(work, 'scan_shift_tb.v')
    with open(testbench, 'w') as channel:
        channel.write(TESTBENCH.format(declarations='\n'.join(declarations), held='\n'.join(held), msb=width - 1,
                                       last=cycles - 1, top=top, clocks=clocks,
                                       vectors=os.path.abspath(os.path.join(work, 'vectors.txt'))))

    # simulation
    models = os.path.join(work, 'cell_models.v')
    write_models(models, module)
    program = os.path.join(work, 'scan_shift.vvp')
    compiled = subprocess.run(['iverilog', '-g2012', '-o', program, '-s', 'scan_shift_tb', models, *netlists,
                               testbench], capture_output=True, text=True)
    if compiled.returncode:
        sys.exit(f'iverilog failed:\n{compiled.stderr[-3000:]}')
    simulated = subprocess.run(['vvp', '-n', program], capture_output=True, text=True)
    lines = [line for line in simulated.stdout.splitlines() if re.fullmatch(r'[01xz]+', line)]
    if simulated.returncode or len(lines) != cycles:
        sys.exit(f'simulation gave {len(lines)} of {cycles} cycles:\n{simulated.stdout[-2000:]}{simulated.stderr[-2000:]}')

    # each chain's output against its input, its length later
    for chain in chains:
        length = len(chain['flops'])
        mismatches = 0
        for cycle in range(length, cycles):
            seen = lines[cycle][width - 1 - chain['out']]
            expected = str(vectors[cycle - length][chain['index']] ^ chain['inverted'])
            mismatches += seen != expected
        if mismatches:
            chain['problems'].append(f'{mismatches} of {cycles - length} bits wrong')
            failures += 1
        verdict = 'FAIL' if chain['problems'] else 'PASS'
        polarity = 'inverted' if chain['inverted'] else 'true'
        notes = ''.join(f', {problem}' for problem in chain['problems'])
        print(f'chain scan_in[{chain["index"]}] -> scan_out[{chain["out"]}]: {length} flops, {chain["clock"]}, '
              f'{chain["block"]}, {polarity}{notes}  {verdict}')
    verdict = 'FAIL' if failures else 'PASS'
    lengths = [len(c['flops']) for c in chains]
    print(f'scan shift {top}: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} '
          f'a chain, {cycles} shift cycles  {verdict}')
    sys.exit(1 if failures else 0)


main()
