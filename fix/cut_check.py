#!/usr/bin/env python3
"""Combinational equivalence of two netlists with the same registers, cut at their registers.

usage: cut_check.py --golden A.v --candidate B.v --lib LIB... --work DIR [--state STATE.json] [--scan]

Each register's next state, every output but the scan outputs, and every macro input must be equal as functions of
the registers, inputs and macro outputs, with scan_en held at 0. ABC's cec decides it. On a difference the assignment
is written as a state for logic_patch.py --state.

With --scan, scan_en is held at 1 and only the registers' next states and the scan outputs are compared: the shift
path of every scan chain. The golden netlist is then the start layout, since the change must leave the chains as they were.
"""
import argparse
import json
import os
import re
import subprocess
import sys

import netsim

parser = argparse.ArgumentParser()
parser.add_argument('--golden', required=True)
parser.add_argument('--candidate', required=True)
parser.add_argument('--lib', action='append', required=True)
parser.add_argument('--work', required=True)
parser.add_argument('--state')
parser.add_argument('--scan', action='store_true')
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

liberty = {}
for path in args.lib:
    liberty.update(netsim.read_liberty(path))
golden = netsim.read_cell_netlist(args.golden, liberty)
candidate = netsim.read_cell_netlist(args.candidate, liberty)
if set(golden.registers) != set(candidate.registers):
    sys.exit('cut_check: the register sets differ: %s' % sorted(set(golden.registers) ^ set(candidate.registers))[:10])
registers = sorted(golden.registers)
inputs = sorted(golden.inputs)
if inputs != sorted(candidate.inputs):
    sys.exit('cut_check: the inputs differ')
macro_outputs = sorted(golden.macro_outputs)
macro_inputs = sorted(golden.macro_inputs)
outputs = sorted(name for name in golden.outputs if not name.startswith('scan_out'))
held = {'scan_en': 0}
if args.scan:
    if 'scan_en' not in golden.inputs:
        sys.exit('cut_check: --scan and no scan_en input')
    outputs = sorted(name for name in golden.outputs if name.startswith('scan_out'))
    macro_inputs = []
    held = {'scan_en': 1}
for netlist, name in ((golden, 'golden'), (candidate, 'candidate')):
    netsim.write_blif(netlist, os.path.join(args.work, name + '.blif'), registers, inputs, macro_outputs, macro_inputs,
                      outputs, held)
command = 'cec -n %s %s' % (os.path.join(args.work, 'golden.blif'), os.path.join(args.work, 'candidate.blif'))
result = subprocess.run(['yosys-abc', '-c', command], capture_output=True, text=True)
text = result.stdout + result.stderr
open(os.path.join(args.work, 'cec.log'), 'w').write(text)
if 'Networks are equivalent' in text:
    print('cut_check: equivalent%s, %d next states, %d outputs, %d macro inputs'
          % (' in scan shift' if args.scan else '', len(registers), len(outputs), len(macro_inputs)))
    sys.exit(0)
if 'NOT EQUIVALENT' not in text.upper():
    sys.exit('cut_check: no verdict from cec, see %s' % os.path.join(args.work, 'cec.log'))
names = ['register ' + name for name in registers] + ['output ' + name for name in outputs] + \
    ['macro ' + key for key in macro_inputs]
listed = re.search(r'Verification failed for at least \d+ outputs?:\s*((?:po\d+\s*)+)', text)
failing = [names[int(index)] for index in re.findall(r'po(\d+)', listed.group(1) if listed else '')]
print('cut_check: NOT equivalent at %s' % ', '.join(failing))
pattern = re.search(r'INPUT: (.*)', text)
if pattern is None:
    sys.exit('cut_check: no input pattern in %s' % os.path.join(args.work, 'cec.log'))
levels = {int(index): int(level) for index, level in re.findall(r"pi(\d+) = 1'h([01])", pattern.group(1))}
if len(levels) != len(registers) + len(inputs) + len(macro_outputs):
    sys.exit('cut_check: the input pattern has %d of %d inputs' % (len(levels),
                                                                   len(registers) + len(inputs) + len(macro_outputs)))
if args.state:
    # One line a state, appended to the file; its first line names the registers, inputs and macro outputs.
    names = ['registers:' + name for name in registers] + ['inputs:' + name for name in inputs] + \
        ['macros:' + key for key in macro_outputs]
    line = ''.join(str(levels[index]) if not (index >= len(registers) and index < len(registers) + len(inputs)
                                              and inputs[index - len(registers)] in held) else '0'
                   for index in range(len(names)))
    new = not os.path.exists(args.state)
    with open(args.state, 'a') as out:
        if new:
            out.write(' '.join(names) + '\n')
        out.write(line + '\n')
sys.exit(1)
