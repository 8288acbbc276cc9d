#!/usr/bin/env python3
"""Register states of a testbench run, from its VCD of the design, as vectors for logic_patch.py --bench-states.

usage: bench_states.py --vcd RUN.vcd --scope dump_top.tb.dut --clock clk_core --out STATES.txt [--every N]

A state is taken at each falling edge of the clock, when every register of that clock has settled. The first line of
the output names the register bits; each further line holds one state as a string of 0 and 1 (X reads 0).
"""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('--vcd', required=True)
parser.add_argument('--scope', required=True)
parser.add_argument('--clock', required=True)
parser.add_argument('--out', required=True)
parser.add_argument('--every', type=int, default=1)
args = parser.parse_args()

prefix = args.scope.split('.')
bits = {}          # code -> list of (name) per bit, msb first
scope = []
values = {}
clock_code = None
with open(args.vcd) as vcd:
    for line in vcd:
        line = line.strip()
        if line.startswith('$scope'):
            scope.append(line.split()[2])
        elif line.startswith('$upscope'):
            scope.pop()
        elif line.startswith('$var'):
            fields = line.split()
            width, code, name = int(fields[2]), fields[3], fields[4]
            if scope[:len(prefix)] != prefix:
                continue
            path = '.'.join(scope[len(prefix):] + [name])
            if path == args.clock:
                clock_code = code
            if width == 1:
                names = [path]
            else:
                match = re.match(r'\[(\d+):(\d+)\]', fields[5])
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                names = ['%s[%d]' % (path, index) for index in range(high, low + step, step)]
            bits.setdefault(code, []).append(names)
        elif line.startswith('$enddefinitions'):
            break
    if clock_code is None:
        raise SystemExit('bench_states: no clock %s under %s' % (args.clock, args.scope))
    order = sorted({name for groups in bits.values() for names in groups for name in names})
    index = {name: position for position, name in enumerate(order)}
    state = ['0'] * len(order)
    clock = '0'
    taken = 0
    falls = 0
    with open(args.out, 'w') as out:
        out.write(' '.join(order) + '\n')
        for line in vcd:
            if not line.strip():
                continue
            if line[0] in '01xz':
                code = line[1:].strip()
                level = '1' if line[0] == '1' else '0'
                if code == clock_code:
                    if clock == '1' and level == '0':
                        falls += 1
                        if falls % args.every == 0:
                            out.write(''.join(state) + '\n')
                            taken += 1
                    clock = level
                for names in bits.get(code, []):
                    state[index[names[0]]] = level
            elif line[0] == 'b':
                text, code = line[1:].split()
                for names in bits.get(code, []):
                    text_bits = text.rjust(len(names), text[0] if text[0] in 'xz' else '0')
                    for name, level in zip(names, text_bits):
                        state[index[name]] = '1' if level == '1' else '0'
print('bench_states: %d states of %d bits' % (taken, len(order)))
