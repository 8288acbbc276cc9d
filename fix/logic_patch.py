#!/usr/bin/env python3
"""Logic patch of release 1.2 on a routed netlist: a read takes the entry that frees in its issue cycle.

usage: logic_patch.py --layout FINAL.v --reference OLD_RTL.json --target NEW_SYNTH.v --lib LIB... [--grade]
                      --patch PATCH.tcl --report REPORT.txt

Nets are found by the names that the RTL gives: registers by name, and other RTL signals by comparing the layout's
nets with the RTL's in a bit-parallel simulation from random register states. The patched netlist must then agree
with a synthesis of the changed RTL in every register's next state, every output and every macro input, or no patch
is written.
"""
import argparse
import json
import random
import re
import sys
from collections import defaultdict

import netsim

WIDTH = 16384
PREFIX = 'fix12_'


# ARGUMENTS
parser = argparse.ArgumentParser()
parser.add_argument('--layout', required=True)
parser.add_argument('--reference', help='Yosys JSON of the released RTL, for RTL signals found by name')
parser.add_argument('--target', required=True)
parser.add_argument('--lib', action='append', required=True)
parser.add_argument('--grade', action='store_true')
parser.add_argument('--single-as-needed', action='store_true',
                    help='a single valid bit load takes the view after the free only where the vectors ask for it')
parser.add_argument('--other-after-free', action='store_true',
                    help='loads of other logic take the view after the free rather than their old net')
parser.add_argument('--old-unless-needed', action='store_true',
                    help='a load of the allocation view goes back to its old net unless that makes more points differ')
parser.add_argument('--sweep-heads', action='store_true',
                    help='each state of --state takes 128 vectors, in which the R beat\'s ID heads every entry in turn')
parser.add_argument('--layout-entry', action='store_true',
                    help='the freeing entry and its decode come from the layout\'s own nets of the released RTL\'s '
                         'r_entry and r_sel, found by --reference, in place of new lookups of the head pointers')
parser.add_argument('--fast-allocation', action='store_true',
                    help='nets of the valid bits first take the allocation view, without the free, where it serves')
parser.add_argument('--patch', required=True)
parser.add_argument('--report', required=True)
parser.add_argument('--seed', type=int, default=12)
parser.add_argument('--loads', help='writes the moved loads, one "instance pin" a line, for a slack report')
parser.add_argument('--slack', help='slack of each moved load in the start layout, "instance pin ns" a line')
parser.add_argument('--slack-limit', type=float, default=2.0)
parser.add_argument('--bench-states', help='register states of a testbench run, from bench_states.py')
parser.add_argument('--state', action='append', default=[],
                    help='a state from cex_state.py, where an earlier patch parted from the changed RTL')
args = parser.parse_args()

report_lines = []


def note(line):
    report_lines.append(line)
    print(line)


def fail(message):
    note('FAIL ' + message)
    open(args.report, 'w').write('\n'.join(report_lines) + '\n')
    sys.exit(1)


liberty = {}
for path in args.lib:
    liberty.update(netsim.read_liberty(path))
layout = netsim.read_cell_netlist(args.layout, liberty)
reference = netsim.read_json_netlist(args.reference, 'lsu') if args.reference else None
target = netsim.read_cell_netlist(args.target, liberty)
note('layout %d instances, %d registers; target %d registers' % (len(layout.instances), len(layout.registers),
                                                                  len(target.registers)))
if set(layout.registers) != set(target.registers):
    fail('register sets differ: %s' % sorted(set(layout.registers) ^ set(target.registers))[:10])

# VECTORS
# An eighth of the vectors start from random states. The rest favour issue: a head present, no apply pending, room in
# the ROB and the AR skid, and the reset region table, which lets every access through. In three quarters of all
# vectors every read entry is valid, in half an R beat is ready to free an entry, and in some the R port's IDs head
# entry 0, so that the full tracker and the freeing entry are both well exercised.
MASK = (1 << WIDTH) - 1
generator = random.Random(args.seed)


def vector_mask(test):
    value = 0
    for bit in range(WIDTH):
        if test(bit):
            value |= 1 << bit
    return value


friendly = vector_mask(lambda bit: bit % 8 != 0)
full = vector_mask(lambda bit: bit % 4 != 0)
freeing_beat = vector_mask(lambda bit: bit % 2 == 1) & friendly
head_zero = vector_mask(lambda bit: bit // 2 % 4 == 3)


def biased(value, mask, level):
    return (value | mask) if level else (value & ~mask)


def free_value(name):
    value = generator.getrandbits(WIDTH)
    index = [int(number) for number in re.findall(r'\[(\d+)\]', name)]
    if name.startswith('u_tracker.rvalid['):
        value |= full
    if name.startswith('u_tracker.rhead_ptr['):
        value &= ~head_zero
    if name in ('u_cfg_regs.apply_pending', 'u_axi_port.ar_skid_valid', 'u_issue.seq_open'):
        value = biased(value, friendly, 0)
    if name == 'u_req_port.valid0':
        value = biased(value, friendly, 1)
    if name.startswith('u_rob.space['):
        value = biased(value, friendly, 1)
    if name.startswith('u_region_table.active_cfg['):
        value = biased(value, friendly, index[0] // 8 == 15 and index[0] % 8 < 3)
    if name.startswith('u_region_table.active_limit['):
        value = biased(value, friendly, index[0] // 26 == 15)
    if name.startswith('u_region_table.active_base['):
        value = biased(value, friendly, 0)
    if name == 'u_rob.res_claims_port':
        value = biased(value, freeing_beat, 0)
    if name.startswith('u_tracker.rlist[') or name in ('u_axi_port.r_port[0]', 'u_axi_port.r_skid[0]',
                                                       'u_axi_port.r_port_valid'):
        value = biased(value, freeing_beat, 1)
    if name == 'u_axi_port.r_port_gone':
        value = biased(value, freeing_beat, 0)
    return value & MASK


free = {}
for name in layout.registers:
    free['register ' + name] = free_value(name)
for name in layout.inputs:
    free['input ' + name] = 0 if name == 'scan_en' else generator.getrandbits(WIDTH)
for key in layout.macro_outputs:
    free['macro ' + key] = generator.getrandbits(WIDTH)

# Each state in which an earlier patch parted from the changed RTL, as the equivalence checker's trace showed it,
# takes a block of 64 vectors (128 with --sweep-heads).
# The first vector of a block holds the state as it was. The others keep the state but draw the read lists, their
# pointers and the busy counts afresh, so that the freeing entry, its ID's list and the ID choice vary around it.
# With --sweep-heads the R beat's IDs are kept too, and each vector renames two entries, so that the beat frees every
# entry in turn; the first half of such a block draws nothing afresh.
VARIED = re.compile(r'^u_tracker\.(rhead_ptr|rtail_ptr|rnext_valid|rcount|wcount|g_read\[\d+\]\.(next_r|id_r))\[|'
                    r'^u_axi_port\.r_(port|skid)\[(67|68|69|70)\]$')
def read_states(paths):
    """States from files of cut_check.py: a first line that names every register, input and macro output, then one
    line of 0 and 1 a state."""
    states = []
    for path in paths:
        with open(path) as lines:
            names = lines.readline().split()
            for line in lines:
                line = line.strip()
                if not line:
                    continue
                state = {'registers': {}, 'inputs': {}, 'macros': {}}
                for name, level in zip(names, line):
                    group, key = name.split(':', 1)
                    state[group][key] = int(level)
                states.append(state)
    return states


BLOCK = 128 if args.sweep_heads else 64
state_count = 0
for block, state in enumerate(read_states(args.state)):
    state_count += 1
    bits = ((1 << BLOCK) - 1) << (BLOCK * block % WIDTH)
    first = 1 << (BLOCK * block % WIDTH)
    # With --sweep-heads the first half of the block keeps the read lists, pointers and counts of the state as well.
    kept = ((1 << 64) - 1) << (BLOCK * block % WIDTH) if args.sweep_heads else first
    for group, prefix in (('registers', 'register '), ('inputs', 'input '), ('macros', 'macro ')):
        for name, level in state[group].items():
            key = prefix + name
            if key not in free or key == 'input scan_en':
                continue
            held = kept if VARIED.match(name) and not (args.sweep_heads and name.startswith('u_axi_port.r_')) \
                else bits
            free[key] = (free[key] | held) if level else (free[key] & ~held)
    if args.sweep_heads:
        # The head pointer of the R beat's ID names each of the 32 entries in turn, so that the block frees and
        # takes every entry in the state that the checker found.
        registers = state['registers']
        skid = registers.get('u_axi_port.r_skid_valid', 0)
        owner = sum(registers.get('u_axi_port.r_%s[%d]' % ('skid' if skid else 'port', 67 + bit), 0) << bit
                    for bit in range(4))
        head = sum(registers.get('u_tracker.rhead_ptr[%d]' % (5 * owner + bit), 0) << bit for bit in range(5))
        # Vector j swaps the names of entry j % 32 and the head entry: their fields trade places, and every pointer
        # to either (head, tail and next pointers, the registered lowest free entry, the store buffer's read waits)
        # names the other. The state is the same state with two entries renamed, so the beat frees entry j % 32.
        entry_field = re.compile(r'^u_tracker\.(?:g_read\[(\d+)\]\.(.*)|(rnext_valid|ryoung|same_head|rvalid)\[(\d+)\])$')
        pointers = []
        for owner_id in range(16):
            for array in ('rhead_ptr', 'rtail_ptr'):
                pointers.append(['u_tracker.%s[%d]' % (array, 5 * owner_id + bit) for bit in range(5)])
        for other in range(32):
            pointers.append(['u_tracker.g_read[%d].next_r[%d]' % (other, bit) for bit in range(5)])
        pointers.append(['u_tracker.ralloc_entry[%d]' % bit for bit in range(5)])
        for tag in range(64):
            pointers.append(['u_sb_tags.g_entry[%d].g_used.wait_entry_r[%d]' % (tag, bit) for bit in range(5)])
        pointers = [names for names in pointers if all(name in registers for name in names)]
        fields = {}
        for name, level in registers.items():
            match = entry_field.match(name)
            if match:
                index = int(match.group(1) if match.group(1) is not None else match.group(4))
                pattern = ('g_read[%%d].%s' % match.group(2)) if match.group(1) is not None \
                    else '%s[%%d]' % match.group(3)
                fields.setdefault(pattern, {})[index] = level

        def put(name, mask, level):
            key = 'register ' + name
            if key in free:
                free[key] = (free[key] | mask) if level else (free[key] & ~mask)

        for vector in range(1, BLOCK):
            mask = first << vector
            entry = vector % 32
            if entry == head:
                continue
            swap = {head: entry, entry: head}
            for pattern, levels in fields.items():
                if head in levels and entry in levels:
                    put('u_tracker.' + pattern % entry, mask, levels[head])
                    put('u_tracker.' + pattern % head, mask, levels[entry])
            for names in pointers:
                value = sum(registers[name] << bit for bit, name in enumerate(names))
                if value in swap:
                    for bit, name in enumerate(names):
                        put(name, mask, swap[value] >> bit & 1)
            for bit in range(5):
                put('u_tracker.rhead_ptr[%d]' % (5 * owner + bit), mask, entry >> bit & 1)
note('%d states of earlier checks taken as vectors' % state_count)

# States of a testbench run fill the top of the vector space, one a vector, from the last vector down. They hold the
# full tracker with an entry freed and a read taken in the same cycle, which random states seldom reach.
if args.bench_states:
    with open(args.bench_states) as lines:
        names = lines.readline().split()
        keys = [('register ' + name) if ('register ' + name) in free else None for name in names]
        taken = 0
        for line in lines:
            line = line.strip()
            if not line or taken >= WIDTH // 2:
                continue
            bit = 1 << (WIDTH - 1 - taken)
            for key, level in zip(keys, line):
                if key is not None:
                    free[key] = (free[key] | bit) if level == '1' else (free[key] & ~bit)
            taken += 1
    note('%d states of a testbench run taken as vectors, %d of %d registers named there'
         % (taken, sum(1 for key in keys if key), len(layout.registers)))


def start_values(netlist):
    values = {}
    for name, entry in netlist.registers.items():
        key = 'register ' + name
        if key in free:
            values[entry['q']] = free[key]
    for name, net in netlist.inputs.items():
        key = 'input ' + name
        values[net] = free.get(key, 0)
    for key, net in netlist.macro_outputs.items():
        values[net] = free.get('macro ' + key, 0)
    for name, entry in netlist.registers.items():
        values.setdefault(entry['q'], generator.getrandbits(WIDTH))
    return values


def run(netlist, unknown=None):
    values = start_values(netlist)
    netsim.simulate(netlist, netsim.order(netlist), values, MASK, unknown)
    return values


signature_nets = None


def signatures():
    global signature_nets, reference_values, reference_unknown
    if signature_nets is None:
        layout_values = run(layout)
        reference_unknown = {}
        reference_values = run(reference, reference_unknown)
        signature_nets = defaultdict(list)
        for net, value in layout_values.items():
            signature_nets[value].append(net)
    return signature_nets


def find_net(rtl_name):
    """The layout net that carries the RTL signal, as (net, inverted)."""
    if reference is None:
        fail('RTL signal %s is needed, and no reference of the released RTL was given' % rtl_name)
    signatures()
    net = reference.aliases.get(rtl_name)
    if net is None:
        fail('RTL signal %s is not in the reference' % rtl_name)
    if reference_unknown.get(net):
        fail('RTL signal %s is X in some vectors' % rtl_name)
    value = reference_values[net]
    for inverted, wanted in ((False, value), (True, ~value & MASK)):
        nets = [n for n in signature_nets.get(wanted, []) if not n.startswith('const')]
        if nets:
            # the net nearest its source: the one whose driver is not a buffer of another candidate
            nets.sort(key=lambda n: (layout.driver.get(n) is None, len(n), n))
            return nets[0], inverted
    fail('no layout net carries RTL signal %s' % rtl_name)


def netsim_gate(netlist, entry):
    """The clock gate in front of a register, through the clock tree's buffers."""
    driver = netlist.driver.get(entry['clock'])
    while driver is not None and netlist.instances[driver[0]][0].startswith(('sg13g2_buf', 'sg13g2_inv')):
        driver = netlist.driver.get(netlist.instances[driver[0]][1]['A'])
    return driver[0] if driver is not None and 'GATE' in netlist.instances[driver[0]][1] else None


# PATCH BOOKKEEPING
new_cells = []          # (name, master, {pin: net})
moved_loads = {}        # (instance, pin) -> (old net, new net); a later move of a load replaces the earlier one
counter = defaultdict(int)


def new_name(kind):
    counter[kind] += 1
    return '%s%s_%d' % (PREFIX, kind, counter[kind])


OUTPUT_PIN = {'sg13g2_or2_1': 'X', 'sg13g2_and2_1': 'X', 'sg13g2_and3_1': 'X', 'sg13g2_mux2_1': 'X',
              'sg13g2_mux4_1': 'X', 'sg13g2_or2_2': 'X', 'sg13g2_nor2b_2': 'Y', 'sg13g2_and3_2': 'X',
              'sg13g2_or3_1': 'X', 'sg13g2_or4_1': 'X', 'sg13g2_mux2_2': 'X', 'sg13g2_buf_4': 'X', 'sg13g2_buf_8': 'X', 'sg13g2_inv_2': 'Y', 'sg13g2_nor2_2': 'Y', 'sg13g2_and2_2': 'X', 'sg13g2_a21o_1': 'X', 'sg13g2_a21o_2': 'X', 'sg13g2_a21oi_1': 'Y', 'sg13g2_a21oi_2': 'Y',
              'sg13g2_nor2b_1': 'Y', 'sg13g2_nand2b_1': 'Y', 'sg13g2_inv_1': 'Y', 'sg13g2_nand4_1': 'Y',
              'sg13g2_nor4_1': 'Y', 'sg13g2_nor2_1': 'Y', 'sg13g2_nand3_1': 'Y', 'sg13g2_nand2_1': 'Y', 'sg13g2_buf_2': 'X'}


def cell(kind, master, **pins):
    """A new cell with its output on a new net; returns the net."""
    name = new_name(kind)
    out = name + '_out'
    pins = dict(pins)
    pins[OUTPUT_PIN[master]] = out
    new_cells.append((name, master, pins))
    return out


# A register's scan data and scan enable pins keep their nets: the change is one of the mission function, and the
# scan chains must shift as they did.
SCAN_PINS = ('SCD', 'SCE')
scan_kept = set()


def move_load(instance, pin, net):
    if pin in SCAN_PINS:
        scan_kept.add((instance, pin))
        return
    old = layout.instances[instance][1][pin]
    moved_loads[instance, pin] = (old, net)


def apply_patch(netlist):
    """The patched copy's instances and functions, for simulation."""
    patched = netlist
    for name, master, pins in new_cells:
        patched.instances[name] = [master, dict(pins)]
    for (instance, pin), (old, new) in moved_loads.items():
        patched.instances[instance][1][pin] = new
    patched.functions = {}
    patched.output_pins = set()
    patched.registers = {}
    patched.macro_outputs = {}
    patched.macro_inputs = {}
    patched.constants = {}
    netsim._classify(patched, liberty)
    patched.index()
    return patched


# FLOPS THAT THE CHANGE READS
def register_net(name):
    if name not in layout.registers:
        fail('register %s is not in the layout' % name)
    return layout.registers[name]['q']


valid_nets = [register_net('u_tracker.rvalid[%d]' % entry) for entry in range(32)]
valid_index = {net: entry for entry, net in enumerate(valid_nets)}

# R PORT'S ENTRY AND FREE
# The freeing entry is looked up again from flops: the head pointers, by the IDs in the R port and skid registers,
# each candidate apart with the skid's valid bit picking one at the end, as the tracker does. The IDs reach the new
# lookups through buffers of their own, so that the tracker's own paths from them keep their load. The free is the
# layout's R hit, which is early, with the ROB's ready and the beat's last flag.
skid_valid = register_net('u_axi_port.r_skid_valid')


def copy(net, master='sg13g2_buf_2'):
    return cell('r_copy', master, A=net)


# Each of the two low ID bits selects 24 multiplexers, the high bits 6.
skid_select = copy(skid_valid, 'sg13g2_buf_4')
port_id = [copy(register_net('u_axi_port.r_port[%d]' % (67 + bit)), 'sg13g2_buf_8' if bit < 2 else 'sg13g2_buf_4')
           for bit in range(4)]
skid_id = [copy(register_net('u_axi_port.r_skid[%d]' % (67 + bit)), 'sg13g2_buf_8' if bit < 2 else 'sg13g2_buf_4')
           for bit in range(4)]


def select16(nets, select):
    quarters = [cell('r_select', 'sg13g2_mux4_1', A0=nets[q], A1=nets[q + 1], A2=nets[q + 2], A3=nets[q + 3],
                     S0=select[0], S1=select[1]) for q in range(0, 16, 4)]
    return cell('r_select', 'sg13g2_mux4_1', A0=quarters[0], A1=quarters[1], A2=quarters[2], A3=quarters[3],
                S0=select[2], S1=select[3])


def looked_up(nets):
    return cell('r_pick', 'sg13g2_mux2_2', A0=select16(nets, port_id), A1=select16(nets, skid_id), S=skid_select)


r_entry = [(looked_up([register_net('u_tracker.rhead_ptr[%d]' % (5 * owner + bit)) for owner in range(16)]), False)
           for bit in range(5)]
if args.layout_entry:
    # The released RTL computes the R beat's entry and its one-hot decode for the frees and matches already; the
    # layout's nets of them are timed for that use, and the patch reads them where new lookups would be longer.
    r_entry = [find_net('u_tracker.r_entry[%d]' % bit) for bit in range(5)]
    note('freeing entry: the layout\'s r_entry and r_sel nets')
listed = looked_up([register_net('u_tracker.rlist[%d]' % owner) for owner in range(16)])
claims = copy(register_net('u_rob.res_claims_port'))
last = cell('r_last', 'sg13g2_mux2_1', A0=copy(register_net('u_axi_port.r_port[0]')),
            A1=copy(register_net('u_axi_port.r_skid[0]')), S=skid_select)
port_live = cell('r_port_live', 'sg13g2_nor2b_1', A=copy(register_net('u_axi_port.r_port_gone')),
                 B_N=copy(register_net('u_axi_port.r_port_valid')))
beat = cell('r_valid', 'sg13g2_or2_1', A=skid_select, B=port_live)
not_taken = cell('r_taken', 'sg13g2_nand3_1', A=beat, B=listed, C=last)
r_free = cell('r_free', 'sg13g2_nor2_2', A=not_taken, B=claims)
r_free_inverted = False

# ALL VALID, FOR THE ALLOCATION
# The stall keeps the layout's own term. The allocation gets a tree of its own, so that its loads stay off that path.
quads = [cell('valid_nand', 'sg13g2_nand4_1', A=valid_nets[q], B=valid_nets[q + 1], C=valid_nets[q + 2],
              D=valid_nets[q + 3]) for q in range(0, 32, 4)]
halves = [cell('valid_nor', 'sg13g2_nor4_1', A=quads[h], B=quads[h + 1], C=quads[h + 2], D=quads[h + 3])
          for h in (0, 4)]
all_valid = cell('valid_and', 'sg13g2_and2_1', A=halves[0], B=halves[1])
# The entry that frees while all are valid reads as not valid to every user of the valid bits: the allocation then
# takes it, the stall counts it free, and the matches, waits and the entry's own update exclude it already.

# FREEING ENTRY, DECODED UNDER ALL VALID AND THE FREE
# The two low bits are decoded together with all_valid and r_free, the three high bits apart, and one AND of the two
# ends the decode, often merged into the gate that patches a net.
literal = {}
for bit, (net, flipped) in enumerate(r_entry):
    complement = cell('entry_inv', 'sg13g2_inv_2', A=net)
    literal[bit, 1] = complement if flipped else net
    literal[bit, 0] = net if flipped else complement
low_decode = {}
high_decode = {}
full_entry = {}
full_bit = {}


def decoded(entry):
    """(all_valid & low bits of entry, high bits of entry), whose AND is all_valid & (r_entry == entry)"""
    low, high = entry & 3, entry >> 2
    if low not in low_decode:
        low_decode[low] = cell('entry_low', 'sg13g2_and3_2', A=all_valid, B=literal[0, low & 1],
                               C=literal[1, low >> 1])
    if high not in high_decode:
        high_decode[high] = cell('entry_high', 'sg13g2_and3_2', A=literal[2, high & 1], B=literal[3, high >> 1 & 1],
                                 C=literal[4, high >> 2])
    return low_decode[low], high_decode[high]


def freeing(entry):
    """all_valid & (r_entry == entry): the entry that would free while all are valid, without the free itself"""
    if entry not in full_entry:
        if args.layout_entry:
            selected, selected_inverted = find_net('u_tracker.r_sel[%d]' % entry)
            if selected_inverted:
                full_entry[entry] = cell('entry_full', 'sg13g2_nor2b_2', A=selected, B_N=all_valid)
            else:
                full_entry[entry] = cell('entry_full', 'sg13g2_and2_2', A=all_valid, B=selected)
        else:
            low, high = decoded(entry)
            full_entry[entry] = cell('entry_full', 'sg13g2_and2_2', A=low, B=high)
    return full_entry[entry]


freed = freeing


def full_term(wanted):
    """all_valid & T(r_entry), for T given as its 32 values, without the free, which the patch gate adds last."""
    ones = [entry for entry in range(32) if wanted[entry]]
    if len(ones) == 1:
        return freeing(ones[0])
    if len(ones) == 31:
        zero = [entry for entry in range(32) if not wanted[entry]][0]
        return cell('alloc_not', 'sg13g2_nor2b_1', A=freeing(zero), B_N=all_valid)
    for bit in range(5):
        for level in (1, 0):
            if all(wanted[entry] == ((entry >> bit & 1) == level) for entry in range(32)):
                key = (bit, level)
                if key not in full_bit:
                    full_bit[key] = cell('entry_bit', 'sg13g2_and2_1', A=all_valid, B=literal[bit, level])
                return full_bit[key]
    # Any other set of entries: an OR of their decodes, or the complement of the OR of the others.
    zeros = [entry for entry in range(32) if not wanted[entry]]
    if len(ones) <= len(zeros):
        return any_of([freeing(entry) for entry in ones])
    return cell('alloc_not', 'sg13g2_nor2b_1', A=any_of([freeing(entry) for entry in zeros]), B_N=all_valid)


def any_of(nets):
    while len(nets) > 1:
        grouped = []
        for start in range(0, len(nets), 4):
            group = nets[start:start + 4]
            if len(group) == 1:
                grouped.append(group[0])
            elif len(group) == 2:
                grouped.append(cell('entry_any', 'sg13g2_or2_1', A=group[0], B=group[1]))
            elif len(group) == 3:
                grouped.append(cell('entry_any', 'sg13g2_or3_1', A=group[0], B=group[1], C=group[2]))
            else:
                grouped.append(cell('entry_any', 'sg13g2_or4_1', A=group[0], B=group[1], C=group[2], D=group[3]))
        nets = grouped
    return nets[0]


inverse = {}


def inverted(net):
    if net not in inverse:
        inverse[net] = cell('alloc_inv', 'sg13g2_inv_1', A=net)
    return inverse[net]


# VALID BITS AFTER THE FREE
# Every net that the layout forms from the valid bits alone is a function g of them. While all entries are valid and
# one frees, such a net takes g of the valid bits with that entry cleared; otherwise it keeps g. The one net that is
# the AND of all 32 bits is the stall term.
pure = {net: 1 << entry for entry, net in enumerate(valid_nets)}
sequence = netsim.order(layout)
for name in sequence:
    functions = layout.functions[name]
    inputs = [n for _, _, pins in functions for n in pins.values()]
    if inputs and all(n in pure for n in inputs):
        support = 0
        for n in inputs:
            support |= pure[n]
        for out, _, _ in functions:
            pure[out] = support

single_zero = []
for entry in range(32):
    single_zero.append(entry)
probe_width = 33
probe_mask = (1 << probe_width) - 1
probe = {}
for entry, net in enumerate(valid_nets):
    probe[net] = probe_mask & ~(1 << entry)          # vector e clears entry e, vector 32 has all valid
pure_cells = [name for name in sequence if all(out in pure for out, _, _ in layout.functions[name])]
for name in pure_cells:
    for out, code, pins in layout.functions[name]:
        probe[out] = eval(code, {}, {pin: probe[net] for pin, net in pins.items()}) & probe_mask

ALL_ONES = 1 << 32
stall_nets = []
slow_view = {}
patched_boundary = 0
unchanged_boundary = 0
for net in sorted(pure, key=lambda n: (bin(pure[n]).count('1'), n)):
    if net in valid_index:
        continue
    loads = [(i, p) for i, p in layout.loads.get(net, []) if i not in pure_cells and i in layout.instances]
    if not loads:
        continue
    value = probe[net]
    constant = value >> 32 & 1
    cleared = [value >> entry & 1 for entry in range(32)]
    if all(level == constant for level in cleared):
        unchanged_boundary += 1
        continue
    if pure[net] == (1 << 32) - 1 and all(level != constant for level in cleared):
        stall_nets.append((net, constant))
        continue
    # With all valid the net must read g with the freeing entry cleared: an OR with that term where g is 0 when all
    # are valid, an AND with its complement where g is 1.
    wanted = cleared if constant == 0 else [1 - level for level in cleared]
    term = full_term(wanted)
    if term is None:
        fail('net %s: no supported form for its value with an entry cleared: all valid %d, cleared %s'
             % (net, constant, ''.join(map(str, cleared))))
    # The free is the latest input and enters at the patch gate itself.
    strength = 2 if len(loads) > 3 else 1
    if constant == 0:
        fixed = cell('alloc_or', 'sg13g2_a21o_%d' % strength, A1=term, A2=r_free, B1=net)
    else:
        fixed = cell('alloc_and', 'sg13g2_a21oi_%d' % strength, A1=term, A2=r_free, B1=inverted(net))
    if args.fast_allocation:
        # The allocation alone reads the value only under rd_alloc, which a full tracker without a free never
        # raises, so its loads can do without the free. Loads of other logic go to the view after the free below.
        if constant == 0:
            quick = cell('alloc_or', 'sg13g2_or2_%d' % strength, A=net, B=term)
        else:
            quick = cell('alloc_and', 'sg13g2_nor2b_%d' % strength, A=term, B_N=net)
        for instance, pin in loads:
            if pin not in SCAN_PINS:
                slow_view[instance, pin] = fixed
        fixed = quick
    for instance, pin in loads:
        move_load(instance, pin, fixed)
    patched_boundary += 1
note('allocation view: %d nets patched, %d unchanged' % (patched_boundary, unchanged_boundary))

# STALL
# The AND of all valid bits takes the valid bits after the free as well, which makes it the new stall term: all
# valid and none freeing. Where synthesis formed it more than once, each copy is patched alike.
if not stall_nets:
    fail('no AND of all valid bits for the stall')
for stall_net, stall_level in stall_nets:
    loads = [(i, p) for i, p in layout.loads[stall_net] if i not in pure_cells]
    if stall_level == 0:
        # NAND of the valid bits: not full unless all valid and nothing frees
        fixed = cell('stall_free', 'sg13g2_nand2b_1', A_N=stall_net, B=r_free) if r_free_inverted else \
            cell('stall_free', 'sg13g2_or2_1', A=stall_net, B=r_free)
    else:
        fixed = cell('stall_free', 'sg13g2_and2_1', A=stall_net, B=r_free) if r_free_inverted else \
            cell('stall_free', 'sg13g2_nor2b_1', A=r_free, B_N=stall_net)
    for instance, pin in loads:
        move_load(instance, pin, fixed)
    note('stall term: %s, %d loads' % (stall_net, len(loads)))

# GRADE: REGISTERED LOWEST FREE ENTRY
# Its flops keep their value; every load takes the freeing entry instead while all entries are valid.
if args.grade:
    for bit in range(5):
        q = register_net('u_tracker.ralloc_entry[%d]' % bit)
        net, polarity = r_entry[bit]
        chosen = cell('index_mux', 'sg13g2_mux2_1', A0=q, A1=literal[bit, 1], S=all_valid)
        for instance, pin in list(layout.loads[q]):
            move_load(instance, pin, chosen)

# GRADE: MATCH BITS ON AN APPLY
# The match bits load on head_change | (apply & head_valid), where they loaded on head_change | apply. With no head
# in the request buffer, head_change is the acceptance of a request alone (nothing can turn, pop or revert), so the
# old enable ANDed with (head_valid | accept) is the new one. The acceptance is the request port's own net.
if args.grade:
    accept, accept_inverted = find_net('u_req_port.accept')
    head_valid = register_net('u_req_port.valid0')
    note('request acceptance: %s%s' % ('~' if accept_inverted else '', accept))
    gates = set()
    for bit in range(16):
        entry = layout.registers['u_region_table.match[%d]' % bit]
        driver = layout.driver.get(entry['clock'])
        while driver is not None and layout.instances[driver[0]][0].startswith(('sg13g2_buf', 'sg13g2_inv')):
            driver = layout.driver.get(layout.instances[driver[0]][1]['A'])
        if driver is None or 'GATE' not in layout.instances[driver[0]][1]:
            fail('match bit %d has no clock gate' % bit)
        gates.add(driver[0])
    for gate in sorted(gates):
        clocked = [name for name, entry in layout.registers.items()
                   if netsim_gate(layout, entry) == gate]
        others = [name for name in clocked if not name.startswith('u_region_table.match[')]
        if others:
            fail('the clock gate %s of the match bits also clocks %s' % (gate, others[:3]))
    note('match bits: clock gates %s' % sorted(gates))
    if accept_inverted:
        keep = cell('match_head', 'sg13g2_nand2b_1', A_N=head_valid, B=accept)
    else:
        keep = cell('match_head', 'sg13g2_or2_1', A=head_valid, B=accept)
    for gate in sorted(gates):
        old = layout.instances[gate][1]['GATE']
        enable = cell('match_enable', 'sg13g2_and2_1', A=old, B=keep)
        move_load(gate, 'GATE', enable)


# SINGLE-BIT LOADS
# A valid bit that reaches a load alone can serve the allocation (entry 0's lowest-free test, or a gate that joins
# an entry's allocation and its hold) as well as the entry's own state. Such a load can take the valid bit with the
# entry that frees while all are valid cleared, which every user of the bit reads correctly, but which puts the free
# on its path. Each load is tried on that view, and kept there only when it brings the next states nearer the
# changed RTL's.
target_values = run(target)
target_next = netsim.next_states(target, target_values, MASK, netsim.clock_enables(target))


def mismatches(netlist):
    values = run(netlist)
    states = netsim.next_states(netlist, values, MASK, netsim.clock_enables(netlist))
    bad = {}
    for name, state in states.items():
        difference = state ^ target_next[name]
        if difference:
            bad['register ' + name] = difference
    for name, net in netlist.outputs.items():
        if name.startswith('scan_out'):
            continue
        difference = values.get(net, 0) ^ target_values.get(target.outputs[name], 0)
        if difference:
            bad['output ' + name] = difference
    for key, net in netlist.macro_inputs.items():
        difference = values.get(net, 0) ^ target_values.get(target.macro_inputs[key], 0)
        if difference:
            bad['macro ' + key] = difference
    return bad


def netsim_one(netlist, name):
    """A view of the netlist with one register, for its next state alone."""
    class One:
        registers = {name: netlist.registers[name]}
    return One


def patched_layout():
    copy = netsim.read_cell_netlist(args.layout, liberty)
    return apply_patch(copy)


base_bad = mismatches(patched_layout())
note('after the allocation view and the stall: %d points differ from the changed RTL' % len(base_bad))
single = []
for entry, net in enumerate(valid_nets):
    stack = [(net, False)]
    while stack:
        current, inverted_bit = stack.pop()
        for instance, pin in layout.loads.get(current, []):
            cell_name = layout.instances[instance][0]
            if instance in pure_cells and cell_name.startswith(('sg13g2_inv', 'sg13g2_buf')):
                out = layout.instances[instance][1][[p for p in layout.instances[instance][1]
                                                     if (instance, p) in layout.output_pins][0]]
                stack.append((out, inverted_bit ^ cell_name.startswith('sg13g2_inv')))
            elif instance not in pure_cells and instance in layout.functions:
                single.append((entry, current, inverted_bit, instance, pin))
views = {}
for entry, current, inverted_bit, instance, pin in single:
    if (entry, inverted_bit) not in views:
        if inverted_bit:
            views[entry, inverted_bit] = cell('freed_valid_n', 'sg13g2_a21o_2', A1=freeing(entry), A2=r_free,
                                              B1=inverted(valid_nets[entry]))
        else:
            views[entry, inverted_bit] = cell('freed_valid', 'sg13g2_a21oi_2', A1=freeing(entry), A2=r_free,
                                              B1=inverted(valid_nets[entry]))
    if not args.single_as_needed:
        move_load(instance, pin, views[entry, inverted_bit])
if not args.single_as_needed:
    note('%d single-bit loads of the valid bits take the bit after the free' % len(single))
base_bad = mismatches(patched_layout())
note('with every load on the valid bits after the free: %d points differ from the changed RTL' % len(base_bad))

# Each trial moves one load and simulates again only the cells behind it.
work = patched_layout()
values = run(work)
work_sequence = netsim.order(work)
position = {name: index for index, name in enumerate(work_sequence)}
enables = netsim.clock_enables(work)
users = defaultdict(set)
for name, functions in work.functions.items():
    for _, _, pins in functions:
        for net in pins.values():
            users[net].add(name)
points_of = defaultdict(set)
for name, entry in work.registers.items():
    nets = [entry.get('d'), entry.get('scan_data'), entry.get('scan_enable'), entry.get('reset')]
    nets += list(enables.get(name, ()))
    for net in nets:
        if net:
            points_of[net].add('register ' + name)
for name, net in work.outputs.items():
    if not name.startswith('scan_out'):
        points_of[net].add('output ' + name)
for key, net in work.macro_inputs.items():
    points_of[net].add('macro ' + key)


def point_difference(point):
    kind, name = point.split(' ', 1)
    if kind == 'register':
        one = {name: enables[name]} if name in enables else {}
        state = netsim.next_states(netsim_one(work, name), values, MASK, one)[name]
        return state ^ target_next[name]
    if kind == 'output':
        return values.get(work.outputs[name], 0) ^ target_values.get(target.outputs[name], 0)
    return values.get(work.macro_inputs[name], 0) ^ target_values.get(target.macro_inputs[name], 0)


def weight(bad):
    return sum(bin(difference).count('1') for difference in bad.values())


register_of = {entry['instance']: name for name, entry in work.registers.items()}
REGISTER_FIELD = {'D': 'd', 'SCD': 'scan_data', 'SCE': 'scan_enable', 'RESET_B': 'reset'}
gated = defaultdict(list)
for name, entry in work.registers.items():
    net = entry.get('clock')
    for _ in range(64):
        driver = work.driver.get(net)
        if driver is None:
            break
        cell_name, pins = work.instances[driver[0]]
        if 'GCLK' in pins:
            gated[driver[0]].append(name)
            break
        if not cell_name.startswith(('sg13g2_buf', 'sg13g2_inv', 'sg13g2_dlygate')):
            break
        net = pins['A']


def rewire_point(instance, pin, old, net):
    """Moves a pin of a register, clock gate or macro; returns the points to judge again."""
    work.instances[instance][1][pin] = net
    if instance in register_of:
        name = register_of[instance]
        work.registers[name][REGISTER_FIELD[pin]] = net
        return {'register ' + name}
    if instance in gated:
        for name in gated[instance]:
            gate, test = enables[name]
            enables[name] = (net, test) if pin == 'GATE' else (gate, net)
        return {'register ' + name for name in gated[instance]}
    key = '%s/%s' % (instance, pin)
    if key in work.macro_inputs:
        work.macro_inputs[key] = net
        return {'macro ' + key}
    fail('load %s/%s is neither a gate, a register, a clock gate nor a macro pin' % (instance, pin))


def try_load(instance, pin, net, accept):
    """Moves one load of the working netlist to net; keeps it if accept(before, after) holds."""
    global base_bad
    import heapq
    old = work.instances[instance][1][pin]
    saved = {}
    touched = set()
    points = set()
    if instance not in work.functions:
        points = rewire_point(instance, pin, old, net)
        heap = []
    else:
        functions = work.functions[instance]
        work.instances[instance][1][pin] = net
        for _, _, pins in functions:
            if pins.get(pin) == old:
                pins[pin] = net
        heap = [(position[instance], instance)]
    queued = {instance}
    while heap:
        _, name = heapq.heappop(heap)
        for out, code, pins in work.functions[name]:
            value = eval(code, {}, {p: values.get(n, 0) for p, n in pins.items()}) & MASK
            if value != values.get(out):
                saved.setdefault(out, values.get(out))
                values[out] = value
                touched.add(out)
                for user in users.get(out, ()):
                    if user not in queued:
                        queued.add(user)
                        heapq.heappush(heap, (position[user], user))
    trial = dict(base_bad)
    for changed_net in touched:
        points |= points_of.get(changed_net, set())
    for point in points:
        difference = point_difference(point)
        if difference:
            trial[point] = difference
        else:
            trial.pop(point, None)
    if accept(base_bad, trial):
        base_bad = trial
        users[old].discard(instance)
        users[net].add(instance)
        for point in points:
            points_of[net].add(point) if instance not in work.functions else None
        return True
    for changed_net, value in saved.items():
        values[changed_net] = value
    if instance not in work.functions:
        rewire_point(instance, pin, net, old)
    else:
        work.instances[instance][1][pin] = old
        for _, _, pins in functions:
            if pins.get(pin) == net:
                pins[pin] = old
    return False


def nearer(before, after):
    return weight(after) < weight(before) and all(key in before for key in after)


def no_worse(before, after):
    return weight(after) <= weight(before) and all(key in before for key in after)


# LOADS OF OTHER LOGIC
# A load on the allocation view that serves other logic, which the change leaves as it was, goes back to its old net;
# one that serves both goes to the view after the free. With --old-unless-needed every load is tried on its old net,
# and stays on the view only where the vectors show that it needs it.
if args.fast_allocation:
    switched = 0
    returned = 0
    for (instance, pin), net in sorted(slow_view.items()):
        if not base_bad and not args.old_unless_needed:
            break
        old = layout.instances[instance][1][pin]
        if not args.other_after_free and try_load(instance, pin, old,
                                                  no_worse if args.old_unless_needed else nearer):
            del moved_loads[instance, pin]
            returned += 1
        elif try_load(instance, pin, net, nearer):
            move_load(instance, pin, net)
            switched += 1
    note('%d loads of the allocation view go back to their old net' % returned)
    note('%d loads of the allocation view take the view after the free; %d points, %d vectors differ'
         % (switched, len(base_bad), weight(base_bad)))

# SINGLE LOADS AS NEEDED
# A single valid bit load that serves the allocation, or joins it with the entry's hold, takes the bit after the
# free; one that serves a match or the hold alone keeps the register, which excludes a freeing entry already.
if args.single_as_needed:
    taken_single = 0
    for entry, current, inverted_bit, instance, pin in single:
        if not base_bad:
            break
        if try_load(instance, pin, views[entry, inverted_bit], nearer):
            move_load(instance, pin, views[entry, inverted_bit])
            taken_single += 1
    note('%d of %d single-bit loads take the bit after the free; %d points, %d vectors differ'
         % (taken_single, len(single), len(base_bad), weight(base_bad)))

# LOADS WITHOUT ROOM
# A load that had little slack in the start layout goes back to its old net wherever the patched netlist still
# equals the changed RTL without it. Such a load only serves a case that another term already covers, such as an
# entry's registers that the freeing beat already clocks.
if args.slack:
    slack = {}
    for line in open(args.slack):
        instance, pin, value = line.split()
        slack[instance, pin] = float(value)
    tight = sorted((slack.get(key, 0.0), key) for key in moved_loads if slack.get(key, 0.0) < args.slack_limit)
    kept_back = 0
    for value, (instance, pin) in tight:
        old, new = moved_loads[instance, pin]
        if try_load(instance, pin, old, lambda before, after: not after):
            del moved_loads[instance, pin]
            kept_back += 1
    note('%d moved loads had under %.2f ns of slack in the start layout; %d of them keep their old net'
         % (len(tight), args.slack_limit, kept_back))
    for value, (instance, pin) in tight:
        if (instance, pin) in moved_loads:
            note('tight load %s/%s: %.3f ns in the start layout' % (instance, pin, value))

# CHECK
final_bad = mismatches(patched_layout())
if final_bad:
    for key in sorted(final_bad)[:20]:
        note('differs: %s in %d vectors' % (key, bin(final_bad[key]).count('1')))
    fail('%d points of the patched netlist differ from the changed RTL' % len(final_bad))
note('patched netlist equals the changed RTL in all %d next states, outputs and macro inputs over %d vectors'
     % (len(target.registers) + len(target.outputs) + len(target.macro_inputs), WIDTH))

# UNUSED NEW CELLS
used_nets = {new for _, new in moved_loads.values()}
changed = True
while changed:
    changed = False
    for name, master, pins in list(new_cells):
        for pin, net in pins.items():
            if pin == OUTPUT_PIN[master]:
                continue
            used_nets.add(net)
    for entry in list(new_cells):
        name, master, pins = entry
        if pins[OUTPUT_PIN[master]] not in used_nets:
            new_cells.remove(entry)
            changed = True
    if changed:
        used_nets = {new for _, new in moved_loads.values()}
note('%d scan data and scan enable pins keep their nets' % len(scan_kept))
note('%d cells added, %d loads moved' % (len(new_cells), len(moved_loads)))

# PATCH
if args.loads:
    with open(args.loads, 'w') as out:
        for instance, pin in sorted(moved_loads):
            out.write('%s %s\n' % (instance, pin))
with open(args.patch, 'w') as out:
    out.write('# Generated by fix/logic_patch.py from %s; do not edit.\n' % args.layout)
    for name, master, pins in new_cells:
        out.write('patch_cell %s %s {%s}\n' % (name, master, ' '.join('%s %s' % item for item in sorted(pins.items()))))
    for (instance, pin), (old, new) in sorted(moved_loads.items()):
        out.write('patch_load {%s} %s {%s} %s\n' % (instance, pin, old, new))
open(args.report, 'w').write('\n'.join(report_lines) + '\n')
