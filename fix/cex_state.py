#!/usr/bin/env python3
"""State in which a patched netlist first parts from its target, from an equivalence checker's trace.

usage: cex_state.py --trace TRACE.vcd --candidate PATCHED.v --target SYNTH.v --lib LIB... --out STATE.json

Both netlists are stepped from the candidate's first frame with the trace's inputs and macro outputs, each register
on the rising edges of its own clock. The register values, inputs and macro outputs of the frame before the first
register that differs are written out, for logic_patch.py --state.
"""
import argparse
import json
import sys

import netsim

parser = argparse.ArgumentParser()
parser.add_argument('--trace', required=True)
parser.add_argument('--candidate', required=True)
parser.add_argument('--target', required=True)
parser.add_argument('--lib', action='append', required=True)
parser.add_argument('--out', required=True)
args = parser.parse_args()

liberty = {}
for path in args.lib:
    liberty.update(netsim.read_liberty(path))
candidate = netsim.read_cell_netlist(args.candidate, liberty)
target = netsim.read_cell_netlist(args.target, liberty)

# TRACE
codes = {}
scope = None
frames = []
current = {}
with open(args.trace) as trace:
    for line in trace:
        if line.startswith('$scope'):
            scope = line.split()[2]
        elif line.startswith('$var'):
            fields = line.split()
            if scope == 'candidate':
                codes.setdefault(fields[3], []).append(fields[4])
        elif line.startswith('#'):
            if int(line[1:]) > 0:
                frames.append(dict(current))
        elif line[:1] in ('0', '1', 'x', 'z'):
            for name in codes.get(line[1:].strip(), []):
                current[name] = line[0]
frames.append(dict(current))
if len(frames) < 2:
    sys.exit('cex_state: the trace has fewer than two frames')


def level(frame, name):
    return 1 if frame.get(name) == '1' else 0


def clock_root(netlist, entry):
    net = entry['clock']
    for _ in range(100):
        if net in netlist.inputs:
            return net
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        pins = netlist.instances[driver[0]][1]
        net = pins.get('A', pins.get('CLK'))
    return None


def stepper(netlist):
    sequence = netsim.order(netlist)
    enables = netsim.clock_enables(netlist)
    roots = {name: clock_root(netlist, entry) for name, entry in netlist.registers.items()}

    def step(state, frame, clocks):
        values = {entry['q']: state[name] for name, entry in netlist.registers.items()}
        for name, net in netlist.inputs.items():
            values[net] = level(frame, name)
        for key, net in netlist.macro_outputs.items():
            values[net] = level(frame, candidate.macro_outputs[key])
        netsim.simulate(netlist, sequence, values, 1)
        following = netsim.next_states(netlist, values, 1, enables)
        result = {}
        for name, entry in netlist.registers.items():
            result[name] = following[name] if roots[name] in clocks else state[name]
            if entry.get('reset') and not values.get(entry['reset'], 1):
                result[name] = 0
        return result

    return step


step_candidate = stepper(candidate)
step_target = stepper(target)
start = {name: level(frames[0], entry['q']) for name, entry in candidate.registers.items()}
state_candidate = dict(start)
state_target = dict(start)
for index in range(1, len(frames)):
    before, now = frames[index - 1], frames[index]
    clocks = {name for name in candidate.inputs if before.get(name) == '0' and now.get(name) == '1'
              and name.startswith('clk')}
    previous = dict(state_candidate)
    state_candidate = step_candidate(state_candidate, before, clocks)
    state_target = step_target(state_target, before, clocks)
    differing = sorted(name for name in state_candidate if state_candidate[name] != state_target[name])
    if differing:
        print('cex_state: frame %d, %d registers differ, first %s' % (index, len(differing), differing[:5]))
        out = {'registers': previous,
               'inputs': {name: level(before, name) for name in candidate.inputs},
               'macros': {key: level(before, net) for key, net in candidate.macro_outputs.items()},
               'differing': differing}
        json.dump(out, open(args.out, 'w'), indent=0, sort_keys=True)
        sys.exit(0)
sys.exit('cex_state: no register differs over the %d frames of the trace' % len(frames))
