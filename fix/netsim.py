"""Bit-parallel simulation of flat gate netlists, for the 1.2 logic change.

Each net holds one Python integer whose bits are independent vectors. Registers, primary inputs and macro outputs
are free; every register's next state is formed from its data, enable and reset as the clock edge would take it.
"""
import json
import re
from collections import defaultdict, deque


# LIBERTY
def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = _block(text, match.end())
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = _block(body, pin.end())
            direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else None, function.group(1) if function else None)
        cells[match.group(1)] = pins
    return cells


def _block(text, start):
    depth = 1
    index = start
    while depth:
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return text[start:index]


def _python(function):
    function = function.replace('!', '~ ').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r"(\w+)'", r"(~\1)", function)


# NETLISTS
class Netlist:
    """A flat netlist: instances with cell and pin-to-net maps, and the nets' drivers and loads."""

    def __init__(self):
        self.instances = {}          # name -> [cell, {pin: net}]
        self.inputs = {}             # port bit -> net
        self.outputs = {}
        self.registers = {}          # register name -> dict(q, d, enable, reset, reset_value, instance)
        self.macro_outputs = {}      # "instance/pin" -> net driven by a macro
        self.macro_inputs = {}       # "instance/pin" -> net
        self.constants = {}          # net -> 0 or 1
        self.functions = {}          # instance -> [(output net, code, input pin->net)]
        self.unknown = set()         # nets that the RTL leaves as X
        self.aliases = {}            # every name of a net -> net

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if (name, pin) in self.output_pins:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def read_cell_netlist(path, liberty):
    """A netlist of kit cells and macros, as synthesis or layout writes it."""
    netlist = Netlist()
    netlist.output_pins = set()
    text = open(path).read()
    module = re.search(r'\bmodule\s+\S+\s*\((.*?)\);(.*)endmodule', text, re.S)
    body = module.group(2)
    for match in re.finditer(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);', body, re.M):
        kind, high, low, names = match.groups()
        for name in [n.strip() for n in names.split(',')]:
            bits = [name] if high is None else ['%s[%d]' % (name, b) for b in range(int(low), int(high) + 1)]
            for bit in bits:
                (netlist.inputs if kind == 'input' else netlist.outputs)[bit] = bit
    instance_re = re.compile(r'^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);', re.S | re.M)
    pin_re = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)')
    for match in instance_re.finditer(body):
        cell, name, connections = match.groups()
        if cell in ('input', 'output', 'wire', 'module', 'assign'):
            continue
        name = name.lstrip('\\')
        pins = {}
        for pin, net in pin_re.findall(connections):
            if net.startswith('{'):
                bits = [bit.strip().lstrip('\\') for bit in net.strip('{}').split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins['%s[%d]' % (pin, index)] = bit
            else:
                pins[pin] = net.strip().lstrip('\\')
        netlist.instances[name] = [cell, pins]
    _classify(netlist, liberty)
    netlist.index()
    return netlist


def _classify(netlist, liberty):
    for name, (cell, pins) in netlist.instances.items():
        library = liberty.get(cell)
        if library is None:
            raise SystemExit('netsim: cell %s of %s is not in the Liberty files' % (cell, name))
        outputs = [pin for pin, (direction, _) in library.items() if direction == 'output']
        for pin in outputs:
            if pin in pins:
                netlist.output_pins.add((name, pin))
        if cell.startswith('RM_'):
            for pin, net in pins.items():
                if pin.startswith(('A_DOUT', 'B_DOUT')):
                    netlist.macro_outputs['%s/%s' % (name, pin)] = net
                    netlist.output_pins.add((name, pin))
                else:
                    netlist.macro_inputs['%s/%s' % (name, pin)] = net
            continue
        if 'Q' in outputs and 'CLK' in library:
            register = re.sub(r'\$_.*$', '', name)
            netlist.registers[register] = dict(instance=name, q=pins['Q'], d=pins.get('D'), scan_data=pins.get('SCD'),
                                               scan_enable=pins.get('SCE'), reset=pins.get('RESET_B'),
                                               clock=pins.get('CLK'), reset_value=0)
            continue
        if 'GCLK' in outputs:
            continue
        functions = []
        for pin in outputs:
            if pin not in pins:
                continue
            function = library[pin][1]
            if function is None:
                raise SystemExit('netsim: output %s of %s has no function' % (pin, cell))
            if function.strip() in ('0', '1'):
                netlist.constants[pins[pin]] = int(function.strip())
                continue
            functions.append((pins[pin], compile(_python(function), cell, 'eval'),
                              {p: n for p, n in pins.items() if p not in outputs}))
        if functions:
            netlist.functions[name] = functions


def read_json_netlist(path, top):
    """A netlist of Yosys's fine-grained cells, written by write_json after flattening."""
    data = json.load(open(path))
    module = data['modules'][top]
    netlist = Netlist()
    netlist.output_pins = set()
    names = {}
    aliases = defaultdict(list)
    for name, info in sorted(module['netnames'].items()):
        if name.startswith('$'):
            continue
        width = len(info['bits'])
        offset = info.get('offset', 0)
        for index, bit in enumerate(info['bits']):
            if isinstance(bit, int):
                label = name if width == 1 else '%s[%d]' % (name, index + offset)
                aliases[bit].append(label)
                if bit not in names or len(names[bit]) > len(label):
                    names[bit] = label

    def net(bit):
        if bit in ('0', '1'):
            netlist.constants['const' + bit] = int(bit)
            return 'const' + bit
        if bit in ('x', 'z'):
            netlist.constants['constx'] = 0
            netlist.unknown.add('constx')
            return 'constx'
        return names.get(bit, 'n%d' % bit)

    for bit, labels in aliases.items():
        for label in labels:
            netlist.aliases[label] = names[bit]
    for name, info in module['ports'].items():
        width = len(info['bits'])
        for index, bit in enumerate(info['bits']):
            label = name if width == 1 else '%s[%d]' % (name, index)
            (netlist.inputs if info['direction'] == 'input' else netlist.outputs)[label] = net(bit)
    gate = {'$_NOT_': '~A', '$_BUF_': 'A', '$_AND_': 'A & B', '$_OR_': 'A | B', '$_XOR_': 'A ^ B',
            '$_XNOR_': '~(A ^ B)', '$_NAND_': '~(A & B)', '$_NOR_': '~(A | B)', '$_ANDNOT_': 'A & ~B',
            '$_ORNOT_': 'A | ~B', '$_MUX_': '(A & ~S) | (B & S)', '$_AOI3_': '~((A & B) | C)',
            '$_OAI3_': '~((A | B) & C)', '$_AOI4_': '~((A & B) | (C & D))', '$_OAI4_': '~((A | B) & (C | D))'}
    codes = {cell: compile(expression, cell, 'eval') for cell, expression in gate.items()}
    for name, info in module['cells'].items():
        kind = info['type']
        if kind == '$scopeinfo':
            continue
        pins = {pin: [net(bit) for bit in bits] for pin, bits in info['connections'].items()}
        if kind in codes:
            inputs = {pin: nets[0] for pin, nets in pins.items() if pin != 'Y'}
            netlist.instances[name] = [kind, {pin: nets[0] for pin, nets in pins.items()}]
            netlist.output_pins.add((name, 'Y'))
            netlist.functions[name] = [(pins['Y'][0], codes[kind], inputs)]
        elif kind.startswith('$_DFF') or kind.startswith('$_SDFF') or kind.startswith('$_DFFE'):
            q = pins['Q'][0]
            flags = kind[2:-1].split('_')[1] if '_' in kind[2:-1] else ''
            entry = dict(instance=name, q=q, d=pins['D'][0], scan_data=None, scan_enable=None, clock=pins['C'][0])
            netlist.instances[name] = [kind, {pin: nets[0] for pin, nets in pins.items()}]
            netlist.output_pins.add((name, 'Q'))
            body = kind[2:-1]
            if body.startswith('DFFE_'):
                polarity = body[5:]
                entry['enable'] = pins['E'][0]
                entry['enable_level'] = 1 if polarity[-1] == 'P' else 0
                polarity = polarity[:-1]
            else:
                polarity = body[4:]
            if len(polarity) == 3:
                entry['reset'] = pins['R'][0]
                entry['reset_level'] = 1 if polarity[1] == 'P' else 0
                entry['reset_value'] = int(polarity[2])
            elif len(polarity) != 1:
                raise SystemExit('netsim: register cell %s of %s is not handled' % (kind, name))
            for alias in aliases.get(info['connections']['Q'][0], [q]):
                netlist.registers.setdefault(alias, entry)
        elif kind.startswith('RM_'):
            netlist.instances[name] = [kind, {pin: nets[0] for pin, nets in pins.items()}]
            for pin, nets in pins.items():
                if pin.startswith(('A_DOUT', 'B_DOUT')):
                    for index, bit in enumerate(nets):
                        netlist.macro_outputs['%s/%s[%d]' % (name, pin, index)] = bit
                else:
                    for index, bit in enumerate(nets):
                        netlist.macro_inputs['%s/%s[%d]' % (name, pin, index)] = bit
        else:
            raise SystemExit('netsim: cell %s of %s is not handled' % (kind, name))
    netlist.index()
    return netlist


# SIMULATION
def order(netlist):
    """Combinational instances in an order that sees every input before its use."""
    waiting = {}
    ready = deque()
    users = defaultdict(list)
    known = set(netlist.constants) | set(netlist.inputs.values()) | set(netlist.macro_outputs.values())
    known |= {entry['q'] for entry in netlist.registers.values()}
    for name, functions in netlist.functions.items():
        inputs = {n for _, _, pins in functions for n in pins.values()}
        missing = [n for n in inputs if n not in known]
        waiting[name] = len(missing)
        for n in missing:
            users[n].append(name)
        if not missing:
            ready.append(name)
    result = []
    while ready:
        name = ready.popleft()
        result.append(name)
        for out, _, _ in netlist.functions[name]:
            for user in users.pop(out, []):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
    return result


def simulate(netlist, sequence, values, mask, unknown=None):
    """Fills values (net -> int) for every combinational net, from the free nets already in values.

    With unknown (net -> int), an X of the RTL is carried in three values: a bit set in unknown[net] means that
    the net may take either value in that vector. Each gate with an X input is evaluated for every choice of its
    X inputs, so the result is exact for the gate."""
    for net, level in netlist.constants.items():
        values[net] = mask if level else 0
    if unknown is not None:
        for net in netlist.unknown:
            unknown[net] = mask
    for name in sequence:
        for out, code, pins in netlist.functions[name]:
            env = {}
            for pin, net in pins.items():
                env[pin] = values.get(net, 0)
            base = eval(code, {}, env) & mask
            values[out] = base
            if unknown is None:
                continue
            xpins = [(pin, unknown[net]) for pin, net in pins.items() if unknown.get(net)]
            if not xpins:
                continue
            zero = dict(env)
            for pin, x in xpins:
                zero[pin] = env[pin] & ~x
            base = eval(code, {}, zero) & mask
            spread = 0
            for choice in range(1, 1 << len(xpins)):
                trial = dict(zero)
                for index, (pin, x) in enumerate(xpins):
                    if choice >> index & 1:
                        trial[pin] = env[pin] | x
                spread |= (eval(code, {}, trial) & mask) ^ base
            values[out] = base
            if spread:
                unknown[out] = spread
    return values


def clock_enables(netlist, scan_enable_net=None):
    """The clock gate's enable net in front of each register, found through the clock tree's buffers."""
    gate_of = {}
    for name, (cell, pins) in netlist.instances.items():
        if 'GCLK' in pins:
            gate_of[pins['GCLK']] = (pins['GATE'], pins.get('SCE'))
    enables = {}
    for register, entry in netlist.registers.items():
        net = entry.get('clock')
        for _ in range(64):
            if net in gate_of:
                enables[register] = gate_of[net]
                break
            driver = netlist.driver.get(net)
            if driver is None:
                break
            cell, pins = netlist.instances[driver[0]]
            if not cell.startswith(('sg13g2_buf', 'sg13g2_inv', 'sg13g2_dlygate')):
                break
            net = pins['A']
    return enables


def next_states(netlist, values, mask, enables):
    """Next state of every register, as an int per register name."""
    result = {}
    for register, entry in netlist.registers.items():
        q = values.get(entry['q'], 0)
        data = values.get(entry['d'], 0)
        if entry.get('scan_enable') is not None:
            select = values.get(entry['scan_enable'], 0)
            data = (data & ~select) | (values.get(entry['scan_data'], 0) & select)
        enable = mask
        if 'enable' in entry:
            enable = values.get(entry['enable'], 0)
            if not entry['enable_level']:
                enable = ~enable & mask
        if register in enables:
            gate, test = enables[register]
            enable &= values.get(gate, 0) | values.get(test, 0)
        state = (data & enable) | (q & ~enable)
        if entry.get('reset') is not None:
            level = values.get(entry['reset'], 0)
            active = level if entry.get('reset_level', 0) else ~level & mask
            state = (state & ~active) | ((mask if entry['reset_value'] else 0) & active)
        result[register] = state & mask
    return result


# COMBINATIONAL MODEL
def write_blif(netlist, path, register_names, input_names, macro_outputs, macro_inputs, output_names, held):
    """The netlist cut at its registers, as BLIF: register outputs, inputs and macro outputs become inputs, and each
    register's next state, every output and every macro input becomes an output, all in the order given. Inputs in
    held are tied to their value."""
    def signal(net):
        return 'n_' + re.sub(r'[^A-Za-z0-9_]', lambda m: '_%02x' % ord(m.group(0)), net)
    lines = ['.model cut']
    primaries = ['r_' + str(i) for i in range(len(register_names))] + ['i_' + str(i) for i in range(len(input_names))] \
        + ['m_' + str(i) for i in range(len(macro_outputs))]
    results = ['s_' + str(i) for i in range(len(register_names))] + ['o_' + str(i) for i in range(len(output_names))] \
        + ['c_' + str(i) for i in range(len(macro_inputs))]
    lines.append('.inputs ' + ' '.join(primaries))
    lines.append('.outputs ' + ' '.join(results))

    def buffer(source, sink):
        lines.append('.names %s %s\n1 1' % (source, sink))

    for index, name in enumerate(register_names):
        buffer('r_%d' % index, signal(netlist.registers[name]['q']))
    for index, name in enumerate(input_names):
        if name in held:
            lines.append('.names %s%s' % (signal(netlist.inputs[name]), '\n1' if held[name] else ''))
        else:
            buffer('i_%d' % index, signal(netlist.inputs[name]))
    for index, key in enumerate(macro_outputs):
        buffer('m_%d' % index, signal(netlist.macro_outputs[key]))
    for net, level in netlist.constants.items():
        lines.append('.names %s%s' % (signal(net), '\n1' if level else ''))
    for name, functions in netlist.functions.items():
        for out, code, pins in functions:
            order_pins = sorted(pins)
            rows = []
            for row in range(1 << len(order_pins)):
                env = {pin: -(row >> index & 1) for index, pin in enumerate(order_pins)}
                if eval(code, {}, env) & 1:
                    rows.append(''.join(str(row >> index & 1) for index in range(len(order_pins))) + ' 1')
            lines.append('.names %s %s' % (' '.join(signal(pins[pin]) for pin in order_pins), signal(out)))
            lines.extend(rows)
    enables = clock_enables(netlist)
    for index, name in enumerate(register_names):
        entry = netlist.registers[name]
        q, d = signal(entry['q']), signal(entry['d'])
        state = d
        if entry.get('scan_enable') is not None:
            lines.append('.names %s %s %s s%d_scan\n1-0 1\n-11 1' % (d, signal(entry['scan_data']),
                                                                 signal(entry['scan_enable']), index))
            state = 's%d_scan' % index
        enable = None
        if 'enable' in entry:
            enable = 's%d_e' % index
            lines.append('.names %s %s\n%d 1' % (signal(entry['enable']), enable, entry['enable_level']))
        if name in enables:
            gate, test = enables[name]
            gated = 's%d_g' % index
            lines.append('.names %s %s %s\n1- 1\n-1 1' % (signal(gate), signal(test), gated))
            if enable:
                lines.append('.names %s %s s%d_eg\n11 1' % (enable, gated, index))
                enable = 's%d_eg' % index
            else:
                enable = gated
        if enable:
            lines.append('.names %s %s %s s%d_n\n11- 1\n0-1 1' % (enable, state, q, index))
            state = 's%d_n' % index
        if entry.get('reset') is not None:
            active = entry.get('reset_level', 0)
            value = entry['reset_value']
            # the state while the reset is inactive, the reset value while it is active
            lines.append('.names %s %s s_%d\n%d1 1%s' % (signal(entry['reset']), state, index, 1 - active,
                                                        '\n%d- 1' % active if value else ''))
        else:
            buffer(state, 's_%d' % index)
    for index, name in enumerate(output_names):
        buffer(signal(netlist.outputs[name]), 'o_%d' % index)
    for index, key in enumerate(macro_inputs):
        buffer(signal(netlist.macro_inputs[key]), 'c_%d' % index)
    lines.append('.end')
    open(path, 'w').write('\n'.join(lines) + '\n')
