#!/usr/bin/env python3
"""Trace the scan chains of a placed or final netlist and shift a random stream through them."""

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCAN_FLOP = re.compile(r'^SDFH')
OTHER_REGISTER = re.compile(r'^(DFF|DHL|DLL|SDFL)')
BUFFER = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')
LIB_GROUPS = ['AO', 'INVBUF', 'OA', 'SIMPLE', 'SEQ']
VT_TAGS = ['LVT', 'RVT', 'SLVT']
MARGIN_CYCLES = 64


class ScanError(Exception):
    pass


# netlist reading

def net_name(ref):
    return re.sub(r'\s+', '', ref.strip().lstrip('\\'))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.alias = {}

    def canon(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def port_bits(self, port):
        msb, lsb = self.ports[port][1:]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f'{port}[{bit}]' for bit in range(msb, lsb + step, step)]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'(?m)^\s*//.*$', '', text)
    modules = {}
    for match in re.finditer(r'(?ms)^\s*module\s+(\S+?)\s*\(.*?\);(.*?)^\s*endmodule', text):
        module = Module(match.group(1))
        for statement in match.group(2).split(';'):
            statement = statement.strip()
            word = statement.split(None, 1)[0] if statement else ''
            if word in ('input', 'output', 'inout'):
                found = re.match(r'\w+\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$', statement, re.S)
                msb = int(found.group(1)) if found.group(1) else None
                lsb = int(found.group(2)) if found.group(2) else None
                for name in found.group(3).split(','):
                    module.ports[net_name(name)] = (word, msb, lsb)
            elif word == 'assign':
                found = re.match(r'assign\s+(.+?)=(.+)$', statement, re.S)
                left = module.canon(net_name(found.group(1)))
                right = module.canon(net_name(found.group(2)))
                if left != right:
                    module.alias[left] = right
            elif word and word not in ('wire', 'reg', 'supply0', 'supply1'):
                found = re.match(r'(\S+)\s+(\S+)\s*\((.*)\)$', statement, re.S)
                if not found:
                    raise ScanError(f'{path}: cannot read statement "{statement[:80]}"')
                pins = {}
                for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{.*?\}|.*?)\s*\)\s*(?:,|$)', found.group(3), re.S):
                    value = pin.group(2)
                    if value.startswith('{'):
                        pins[pin.group(1)] = [net_name(part) for part in value[1:-1].split(',')]
                    elif value:
                        pins[pin.group(1)] = [net_name(value)]
                module.instances.append((found.group(1), net_name(found.group(2)), pins))
        modules[module.name] = module
    if not modules:
        raise ScanError(f'{path}: no module found')
    return modules


# chain tracing

def trace_level(module, lanes=None):
    """Return {chain: (flops, buffers, inverters, parity)} for every bit of scan_in, or raise ScanError."""
    lanes = lanes or {}
    loads = {}
    flops = []

    def add_load(net, entry):
        loads.setdefault(module.canon(net), []).append(entry)

    for cell, name, pins in module.instances:
        if SCAN_FLOP.match(cell):
            flops.append(name)
            if 'SI' in pins and 'QN' in pins:
                add_load(pins['SI'][0], ('flop', name, module.canon(pins['QN'][0])))
        elif OTHER_REGISTER.match(cell):
            raise ScanError(f'{name} ({cell}) is a register without scan')
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and 'A' in pins and 'Y' in pins:
            kind = 'inverter' if INVERTER.match(cell) else 'buffer'
            add_load(pins['A'][0], (kind, name, module.canon(pins['Y'][0])))
        elif cell in lanes:
            lane_module, lane_chains = lanes[cell]
            bits_in = lane_module.port_bits('scan_in')
            bits_out = lane_module.port_bits('scan_out')
            if len(pins.get('scan_in', [])) != len(bits_in) or len(pins.get('scan_out', [])) != len(bits_out):
                raise ScanError(f'{name}: scan_in or scan_out is not connected bit by bit')
            for position, net in enumerate(pins['scan_in']):
                chain = int(re.search(r'\[(\d+)\]$', bits_in[position]).group(1))
                out_net = pins['scan_out'][bits_out.index(f'scan_out[{chain}]')]
                add_load(net, ('lane', f'{name}/{chain}', (module.canon(out_net), lane_chains[chain])))

    if 'scan_in' not in module.ports or 'scan_out' not in module.ports:
        raise ScanError(f'{module.name} has no scan_in or scan_out port')
    ends = {module.canon(bit): bit for bit in module.port_bits('scan_out')}

    # Next chain stages behind a net, through buffer and inverter trees
    def stages(net, parity, buffers, inverters):
        found = []
        if net in ends:
            found.append(('end', ends[net], None, parity, buffers, inverters))
        for kind, name, target in loads.get(net, []):
            if kind in ('buffer', 'inverter'):
                inverted = kind == 'inverter'
                found += stages(target, parity ^ inverted, buffers + (not inverted), inverters + inverted)
            else:
                found.append((kind, name, target, parity, buffers, inverters))
        return found

    owner = {}
    chains = {}
    errors = []
    for start in reversed(module.port_bits('scan_in')):
        chain = int(re.search(r'\[(\d+)\]$', start).group(1))
        net, parity, buffers, inverters, length = module.canon(start), 0, 0, 0, 0
        while True:
            found = stages(net, parity, buffers, inverters)
            if len(found) != 1:
                names = ', '.join(entry[1] for entry in found) or 'nothing'
                errors.append(f'chain {chain}: net {net} after {length} flops leads to {names}')
                break
            kind, name, target, parity, buffers, inverters = found[0]
            if kind == 'end':
                if name != f'scan_out[{chain}]':
                    errors.append(f'chain {chain}: ends at {name}')
                else:
                    chains[chain] = (length, buffers, inverters, parity)
                break
            if name in owner:
                errors.append(f'chain {chain}: {name} is already in chain {owner[name]}')
                break
            owner[name] = chain
            if kind == 'flop':
                net, parity, length = target, parity ^ 1, length + 1
            else:
                net, (lane_length, lane_buffers, lane_inverters, lane_parity) = target
                length, parity = length + lane_length, parity ^ lane_parity
                buffers, inverters = buffers + lane_buffers, inverters + lane_inverters

    missing = [name for name in flops if name not in owner]
    if missing:
        errors.append(f'{len(missing)} flops are in no chain, first {missing[0]}')
    for cell, name, pins in module.instances:
        if cell in lanes:
            for chain in lanes[cell][1]:
                if f'{name}/{chain}' not in owner:
                    errors.append(f'{name} chain {chain} is in no chain')
    if errors:
        raise ScanError('\n'.join(errors))
    return chains


# cell models

def write_models(cells, build, flow_home):
    library = os.path.join(flow_home, 'platforms', 'asap7', 'lib', 'NLDM')
    liberty = []
    for group in LIB_GROUPS:
        for vt in VT_TAGS:
            files = sorted(glob.glob(os.path.join(library, f'asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*')))
            if not files:
                raise ScanError(f'no {group} {vt} library in {library}')
            liberty.append(files[0])
    generated = os.path.join(build, 'liberty_cells.v')
    script = ''.join(f'read_liberty -ignore_miss_func {path}\n' for path in liberty)
    script += f'write_verilog -noattr {generated}\n'
    with open(os.path.join(build, 'liberty_cells.ys'), 'w') as handle:
        handle.write(script)
    run(['yosys', '-q', '-l', os.path.join(build, 'liberty_cells.log'), os.path.join(build, 'liberty_cells.ys')])

    bodies = {match.group(1): match.group(0)
              for match in re.finditer(r'(?ms)^module\s+(\w+)\s*\(.*?^endmodule\n', open(generated).read())}
    own = {os.path.basename(path)[:-2]: path for path in glob.glob(os.path.join(REPO, 'scripts', 'scan_sim', '*.v'))}
    own.update({os.path.basename(path)[:-3]: path for path in glob.glob(os.path.join(REPO, 'rtl', 'models', '*.sv'))})

    models = os.path.join(build, 'cells.v')
    files = [models]
    with open(models, 'w') as handle:
        for cell, connected in sorted(cells.items()):
            if cell in own:
                files.append(own[cell])
            elif cell in bodies:
                handle.write(bodies[cell] + '\n')
            elif not connected:
                # Taps, fillers and decaps have no Liberty entry and no signal pins.
                handle.write(f'module {cell};\nendmodule\n\n')
            else:
                raise ScanError(f'no simulation model for {cell}')
    return files


# testbench

def write_bench(module, chains, build, seed):
    width = len(chains)
    cycles = max(length for length, *_ in chains.values()) + MARGIN_CYCLES + 1
    randomness = random.Random(seed)
    stimulus = [[randomness.getrandbits(1) for _ in range(cycles)] for _ in range(width)]

    def word(bits):
        return f'{sum(bit << chain for chain, bit in enumerate(bits)):0{(width + 3) // 4}x}\n'

    rows = {'stimulus': [], 'expected': [], 'checked': []}
    for cycle in range(cycles):
        rows['stimulus'].append(word(stimulus[chain][cycle] for chain in range(width)))
        expected, checked = [], []
        for chain in range(width):
            length, *_, parity = chains[chain]
            checked.append(int(cycle >= length))
            expected.append(stimulus[chain][cycle - length] ^ parity if cycle >= length else 0)
        rows['expected'].append(word(expected))
        rows['checked'].append(word(checked))
    for name, lines in rows.items():
        with open(os.path.join(build, f'{name}.hex'), 'w') as handle:
            handle.writelines(lines)

    # clk_cfg runs on the clock of clk_core, as no chain crosses between the two.
    connections = []
    for port, (direction, msb, lsb) in sorted(module.ports.items()):
        if port in ('clk_core', 'clk_cfg'):
            value = 'clock'
        elif port in ('scan_en', 'test_mode'):
            value = "1'b1"
        elif port in ('scan_in', 'scan_out'):
            value = port
        elif direction == 'input':
            value = "'0"
        else:
            value = ''
        connections.append(f'    .{port}({value})')
    connections = ',\n'.join(connections)

    bench = os.path.join(build, 'scan_bench.sv')
    with open(bench, 'w') as handle:
        handle.write(f'''`timescale 1ns/1ps
module scan_bench;

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [0:CYCLES-1];
  logic [CHAINS-1:0] expected [0:CYCLES-1];
  logic [CHAINS-1:0] checked [0:CYCLES-1];
  int checks [0:CHAINS-1];
  int mismatches [0:CHAINS-1];
  int unknowns [0:CHAINS-1];

  // Every other input is held low.
  {module.name} dut (
{connections}
  );

  initial begin
    $readmemh("{build}/stimulus.hex", stimulus);
    $readmemh("{build}/expected.hex", expected);
    $readmemh("{build}/checked.hex", checked);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checks[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (checked[cycle][chain]) begin
          checks[chain]++;
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          else if (scan_out[chain] !== expected[cycle][chain])
            mismatches[chain]++;
        end
      end
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("result %0d %0d %0d %0d", chain, checks[chain], mismatches[chain], unknowns[chain]);
    $finish;
  end

endmodule
''')
    return bench


# simulation

def run(command, log=None):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if log:
        with open(log, 'w') as handle:
            handle.write(result.stdout)
    if result.returncode:
        tail = '\n'.join(result.stdout.splitlines()[-10:])
        raise ScanError(f'{command[0]} failed ({result.returncode}):\n{tail}')
    return result.stdout


def simulate(simulator, files, build, threads, seed, hier_blocks):
    if simulator == 'icarus':
        binary = os.path.join(build, 'scan_bench.vvp')
        run(['iverilog', '-g2012', '-s', 'scan_bench', '-o', binary] + files, os.path.join(build, 'compile.log'))
        return run(['vvp', '-n', binary], os.path.join(build, 'sim.log'))

    # Verilator has no X, so every flop starts at a random value instead. The DFG pass and
    # C++ optimisation cost most of the build on a gate netlist and are left out.
    # Every build starts from an empty folder, as a hierarchical build over an earlier one
    # recursed without end.
    objects = os.path.join(build, 'obj')
    shutil.rmtree(objects, ignore_errors=True)
    options = ['--timing', '--timescale', '1ns/1ps', '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-UNOPTFLAT',
               '--x-initial', 'unique', '-fno-dfg', '--top-module', 'scan_bench', '-j', str(threads),
               '--Mdir', objects, '-o', 'scan_bench']
    no_optimisation = ['OPT_FAST=-O0', 'OPT_GLOBAL=-O0']
    if not hier_blocks:
        run(['verilator', '--binary', '-MAKEFLAGS', ' '.join(no_optimisation)] + options + files,
            os.path.join(build, 'compile.log'))
    else:
        # A lane that is a block of its own is converted once rather than once per instance.
        # The build is started by hand: with --build, the generated makefile asks for both
        # outputs of a block's rule at once, and a parallel make then converts the block twice
        # side by side and the two copies corrupt each other's files.
        config = os.path.join(build, 'blocks.vlt')
        with open(config, 'w') as handle:
            handle.write('`verilator_config\n')
            handle.writelines(f'hier_block -module "{name}"\n' for name in hier_blocks)
        run(['verilator', '--cc', '--exe', '--main', '--hierarchical'] + options + [config] + files,
            os.path.join(build, 'compile.log'))
        run(['make', '-C', objects, '-f', 'Vscan_bench_hier.mk', '-j', str(threads), 'hier_build'] + no_optimisation,
            os.path.join(build, 'build.log'))
    return run([os.path.join(objects, 'scan_bench'), '+verilator+rand+reset+2', f'+verilator+seed+{seed}'],
               os.path.join(build, 'sim.log'))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('level', choices=['lane', 'top'])
    parser.add_argument('netlist')
    parser.add_argument('lane_netlist', nargs='?', help='lane netlist, for the top')
    parser.add_argument('--build', help='scratch folder (default build/scan_sim/LEVEL)')
    parser.add_argument('--simulator', choices=['verilator', 'icarus'], default='verilator')
    parser.add_argument('--threads', type=int, default=3)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--trace-only', action='store_true')
    args = parser.parse_args()
    if args.level == 'top' and not args.lane_netlist:
        parser.error('the top needs the lane netlist too')
    build = os.path.abspath(args.build or os.path.join(REPO, 'build', 'scan_sim', args.level))
    os.makedirs(build, exist_ok=True)
    started = time.time()

    try:
        # trace
        netlists = [os.path.abspath(args.netlist)]
        design = read_netlist(args.netlist)
        lanes = {}
        if args.level == 'top':
            lane_modules = read_netlist(args.lane_netlist)
            if 'lzc_lane' not in lane_modules:
                raise ScanError(f'{args.lane_netlist} holds no lzc_lane')
            lane = lane_modules['lzc_lane']
            lanes[lane.name] = (lane, trace_level(lane))
            netlists.append(os.path.abspath(args.lane_netlist))
            design.update({name: module for name, module in lane_modules.items() if name not in design})
        top = design.get('lzc_' + args.level)
        if top is None:
            raise ScanError(f'{args.netlist} holds no lzc_{args.level}')
        chains = trace_level(top, lanes)
        print(f'traced {len(chains)} chains in {time.time() - started:.0f} s')
        if args.trace_only:
            for chain, (length, buffers, inverters, parity) in sorted(chains.items()):
                print(f'chain {chain}: {length} flops, {buffers} buffers, {inverters} inverters, '
                      f'{"inverting" if parity else "not inverting"}')
            return 0

        # models and bench
        flow_home = os.environ.get('FLOW_HOME')
        if not flow_home:
            raise ScanError('FLOW_HOME is not set, so the cell libraries cannot be found')
        cells = {}
        for module in design.values():
            for cell, _, pins in module.instances:
                if cell not in design:
                    cells[cell] = cells.get(cell, False) or bool(pins)
        files = write_models(cells, build, flow_home)
        files += netlists + [write_bench(top, chains, build, args.seed)]

        # shift
        output = simulate(args.simulator, files, build, args.threads, args.seed, list(lanes))
    except ScanError as error:
        print(f'FAIL {error}')
        return 1

    # Verilator models no X or Z, so only Icarus counts them.
    results = {int(chain): tuple(map(int, counts))
               for chain, *counts in re.findall(r'^result (\d+) (\d+) (\d+) (\d+)$', output, re.M)}
    failed = 0
    for chain, (length, buffers, inverters, parity) in sorted(chains.items()):
        if chain not in results:
            print(f'chain {chain}: no result from the simulation: FAIL')
            failed += 1
            continue
        checks, mismatches, unknowns = results[chain]
        verdict = 'pass' if checks > MARGIN_CYCLES and not mismatches and not unknowns else 'FAIL'
        failed += verdict != 'pass'
        unknown_text = f', {unknowns} X or Z' if args.simulator == 'icarus' else ''
        print(f'chain {chain}: {length} flops, {buffers} buffers, {inverters} inverters, '
              f'{"inverting" if parity else "not inverting"}, '
              f'{checks} bits checked, {mismatches} mismatches{unknown_text}: {verdict}')
    print(f'{len(chains) - failed} of {len(chains)} chains pass ({args.simulator}, {time.time() - started:.0f} s)')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
