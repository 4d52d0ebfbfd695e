#!/usr/bin/env python3
"""Logic ECO: the cones that differ between two synthesized netlists.

Reads the netlist that the routed base layout was built from (OLD), the
netlist of the current RTL (NEW) and the slow-corner Liberty of the
standard cells, and writes the edit that eco/logic_eco.tcl makes on the
base database.

Both netlists are flat. Their cut points are the outputs of registers,
clock gates and SRAM macros, and the input ports; registers and macros
keep their names from synthesis, so a cut point of one netlist is found
in the other by name. The sinks are the data and reset inputs of
registers, the inputs of clock gates and macros, and the output ports.
Every sink's function of the cut points is simulated in both netlists
with the same random values on the cut points. A sink whose values
differ, or that exists only in NEW (a new register's pins), is an ECO
sink: NEW's combinational cone behind it is copied, gate by gate, into
the database under new names, and the sink is moved onto the copy. A
cone that reaches a cut point that OLD lacks (a new register) ends
there, and that register is created too. A sink whose cone reads a new
register is an ECO sink even where simulation can't tell it apart from
OLD's, since a rare condition (a full word compare, say) may be all that
the register changes; no net that reads a new register is matched to a
net of the base. A sink of OLD that NEW lacks stops the script.

Random simulation only finds differences. The equivalence of the edited
layout's netlist with NEW is proved by sign-off's equiv check.

Usage: logic_eco.py OLD.v NEW.v CELLS.lib DB_NETS.txt OUT.tcl
"""

import random
import re
import sys

PATTERNS = 4096  # random cut-point values per simulation, as bits of one integer
MASK = (1 << PATTERNS) - 1


def liberty_cells(path):
    """Each cell's pins: {cell: {pin: (direction, function or None)}}, and
    the set of cells with a sequential group (ff, latch, clock gate)."""
    cells = {}
    sequential = set()
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
            if match and cell is None:
                cell = match.group(1)
                cells[cell] = {}
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match and pin is None:
                    pin = match.group(1)
                    cells[cell][pin] = ['', None]
                    pin_depth = depth
                elif re.match(r'(ff|latch|clock_gating_integrated_cell|statetable)\b', text):
                    sequential.add(cell)
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        cells[cell][pin][0] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', text)
                    if match:
                        cells[cell][pin][1] = match.group(1)
            depth += text.count('{') - text.count('}')
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return {name: {p: tuple(v) for p, v in pins.items()} for name, pins in cells.items()}, sequential


def python_function(function, inputs):
    """A Liberty function as a Python expression over the dict v."""
    text = re.sub(r'\b[A-Za-z_]\w*\b',
                  lambda m: 'v["%s"]' % m.group(0) if m.group(0) in inputs else m.group(0), function)
    text = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if text.strip() in ('1', '0'):
        text = 'MASK' if text.strip() == '1' else '0'
    return text


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith('\\') else name


TOKEN = r'(\\\S+\s|[\w$.\[\]:\']+)'


def read_netlist(path):
    """(ports {name: direction}, instances {name: (master, {pin: net})}).
    Bus ports are expanded to bits."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    body = text[text.index(');', text.index('module')) + 2:text.index('endmodule')]
    ports = {}
    instances = {}
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$', statement)
        if match:
            name = unescape(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports['%s[%d]' % (name, bit)] = match.group(1)
            else:
                ports[name] = match.group(1)
            continue
        if statement.startswith('wire ') or statement.startswith('reg '):
            continue
        if statement.startswith('assign '):
            raise SystemExit('logic_eco: assign statements are not read: ' + statement[:80])
        match = re.match(r'(\w+)\s+(\\\S+\s|\S+)\s*\((.*)\)$', statement, flags=re.S)
        if not match:
            raise SystemExit('logic_eco: unparsed statement: ' + statement[:120])
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)', connections):
            if net == '':
                continue
            if net.startswith('{'):
                bits = [unescape(b) for b in re.findall(r'\\\S+\s|[^\s,{}]+', net)]
                for index, bit in enumerate(reversed(bits)):
                    pins['%s[%d]' % (pin, index)] = bit
            else:
                pins[pin] = unescape(net)
        instances[name] = (master, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, cells, sequential):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}      # net -> (inst, pin) or ('<port>', name)
        self.cut = {}         # net -> cut-point key
        self.sinks = {}       # sink key -> net
        for name, direction in self.ports.items():
            if direction == 'input':
                self.driver[name] = ('<port>', name)
                self.cut[name] = ('port', name)
            elif direction == 'output':
                self.sinks[('port', name)] = name
        for name, (master, pins) in self.instances.items():
            if master.startswith('RM_'):
                cells.setdefault(master, {})
                for pin in pins:
                    cells[master].setdefault(pin, ('output' if pin.startswith('A_DOUT') else 'input', None))
            if master not in cells:
                raise SystemExit('logic_eco: no Liberty cell %s (%s)' % (master, name))
            boundary = master in sequential or master.startswith('RM_')
            for pin, net in pins.items():
                if pin not in cells[master]:
                    raise SystemExit('logic_eco: %s has no pin %s' % (master, pin))
                direction = cells[master][pin][0]
                if direction == 'output':
                    if net in self.driver:
                        raise SystemExit('logic_eco: net %s has two drivers' % net)
                    self.driver[net] = (name, pin)
                    if boundary:
                        self.cut[net] = ('pin', name, pin)
                elif boundary and pin not in ('CLK',):
                    self.sinks[('pin', name, pin)] = net
        self.sequential = sequential

    def gate(self, net):
        """The combinational gate that drives net, or None at a cut point."""
        if net in self.cut or net in ("1'h0", "1'h1", "1'b0", "1'b1"):
            return None
        if net not in self.driver:
            raise SystemExit('logic_eco: net %s has no driver' % net)
        return self.driver[net][0]

    def cone(self, net):
        """Gates behind net up to the cut points, in evaluation order."""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            inst = self.gate(current)
            if inst is None:
                continue
            if expanded:
                if inst not in seen:
                    seen.add(inst)
                    order.append(inst)
                continue
            if inst in seen:
                continue
            stack.append((current, True))
            master, pins = self.instances[inst]
            for pin, pin_net in pins.items():
                if self.cells[master][pin][0] == 'input':
                    stack.append((pin_net, False))
        return order

    def evaluate_all(self, values):
        """Values of every net, given random values of cut points by key."""
        result = {"1'h0": 0, "1'b0": 0, "1'h1": MASK, "1'b1": MASK}
        for net, key in self.cut.items():
            result[net] = values(key)
        done = set()
        for name in self.instances:
            if name in done:
                continue
            master, pins = self.instances[name]
            if master in self.sequential or master.startswith('RM_'):
                continue
            stack = [(name, False)]
            while stack:
                inst, expanded = stack.pop()
                if inst in done:
                    continue
                master, pins = self.instances[inst]
                inputs = [n for p, n in pins.items() if self.cells[master][p][0] == 'input']
                if not expanded:
                    stack.append((inst, True))
                    for net in inputs:
                        if net not in result:
                            stack.append((self.gate(net), False))
                    continue
                values_in = {p: result[n] for p, n in pins.items() if self.cells[master][p][0] == 'input'}
                for pin, out in pins.items():
                    direction, function = self.cells[master][pin]
                    if direction == 'output':
                        result[out] = eval(python_function(function, values_in), {'MASK': MASK},
                                           {'v': values_in}) & MASK
                done.add(inst)
        return result

    def evaluate(self, nets, values):
        """Values of nets, given random values of cut points by key."""
        cache = {}

        def value(net):
            if net in cache:
                return cache[net]
            if net in ("1'h0", "1'b0"):
                return 0
            if net in ("1'h1", "1'b1"):
                return MASK
            if net in self.cut:
                return values(self.cut[net])
            raise KeyError(net)

        for net in nets:
            for inst in self.cone(net):
                master, pins = self.instances[inst]
                inputs = {p: value(n) for p, n in pins.items() if self.cells[master][p][0] == 'input'}
                for pin, out in pins.items():
                    direction, function = self.cells[master][pin]
                    if direction != 'output':
                        continue
                    if function is None:
                        raise SystemExit('logic_eco: %s/%s has no function' % (master, pin))
                    cache[out] = eval(python_function(function, inputs), {'MASK': MASK}, {'v': inputs}) & MASK
        return {net: value(net) for net in nets}


def read_db_nets(path):
    """The base database's net names, keyed by the name without escapes."""
    names = {}
    with open(path) as stream:
        for line in stream:
            name = line.rstrip('\n')
            if name:
                names[name.replace('\\', '')] = name
    return names


def main():
    if len(sys.argv) != 6:
        raise SystemExit(__doc__)
    old_path, new_path, lib_path, db_nets_path, out_path = sys.argv[1:]
    cells, sequential = liberty_cells(lib_path)
    old = Netlist(old_path, cells, sequential)
    new = Netlist(new_path, cells, sequential)
    db_nets = read_db_nets(db_nets_path)

    gone = sorted(set(old.sinks) - set(new.sinks))
    if gone:
        raise SystemExit('logic_eco: sinks of the base netlist that the new one lacks: %s' % gone[:10])
    new_cut_keys = set(new.cut.values()) - set(old.cut.values())
    new_registers = sorted({key[1] for key in new_cut_keys if key[0] == 'pin'})
    for key in new_cut_keys:
        if key[0] != 'pin' or new.instances[key[1]][0] not in sequential:
            raise SystemExit('logic_eco: new cut point that is not a register: %s' % (key,))

    # The same random value for a cut point in both netlists
    rng = random.Random(20261229)
    table = {}

    def values(key):
        if key not in table:
            table[key] = rng.getrandbits(PATTERNS)
        return table[key]

    for key in sorted(set(old.cut.values()) | set(new.cut.values())):
        values(key)
    old_values = old.evaluate_all(values)
    new_values = new.evaluate_all(values)

    # NEW's nets that depend on a new register, through gates alone
    readers = {}
    for name, (master, pins) in new.instances.items():
        if master in sequential or master.startswith('RM_'):
            continue
        for pin, net in pins.items():
            if cells[master][pin][0] == 'input':
                readers.setdefault(net, []).append(name)
    reads_new = {net for net, key in new.cut.items() if key in new_cut_keys}
    stack = list(reads_new)
    while stack:
        for inst in readers.get(stack.pop(), []):
            for pin, net in new.instances[inst][1].items():
                if cells[new.instances[inst][0]][pin][0] == 'output' and net not in reads_new:
                    reads_new.add(net)
                    stack.append(net)

    common = sorted(set(old.sinks) & set(new.sinks))
    changed = [s for s in common if old_values[old.sinks[s]] != new_values[new.sinks[s]]]
    forced = [s for s in common if s not in changed and new.sinks[s] in reads_new]
    added = sorted(set(new.sinks) - set(old.sinks))
    ecosinks = changed + forced + added
    print('logic ECO: %d sinks compared, %d changed, %d read a new register but simulate equal, '
          '%d of %d new registers' % (len(common), len(changed), len(forced), len(added), len(new_registers)))
    for sink in ecosinks:
        print('  sink %s' % ' '.join(sink[1:]))

    # A net of the base with the same values, present in the database,
    # serves instead of a copy of NEW's gates behind it. Names of the base
    # netlist that the database still has carry the same function, since
    # the flow's repairs only buffer, resize and move.
    # A value that few patterns tell apart from a constant (a wide AND, say)
    # is not matched, and a constant comes only from a tie cell.
    def distinct(value):
        ones = bin(value).count('1')
        return PATTERNS // 64 <= ones <= PATTERNS - PATTERNS // 64

    by_value = {}
    for net, value in old_values.items():
        if net in db_nets and net not in old.cut and distinct(value):
            by_value.setdefault(value, []).append(net)
    cut_by_value = {}
    for net, key in sorted(old.cut.items()):
        if distinct(old_values[net]):
            cut_by_value.setdefault(old_values[net], key)

    def reference(net):
        if net in new.cut:
            key = new.cut[net]
            if key[0] == 'port':
                return '{port {%s}}' % key[1]
            return '{pin {%s} %s}' % (key[1], key[2])
        value = new_values[net]
        inst = new.gate(net)
        if inst is not None and new.instances[inst][0] in ('sg13g2_tielo', 'sg13g2_tiehi'):
            return '{tie %d}' % (new.instances[inst][0] == 'sg13g2_tiehi')
        if net in reads_new:
            return '{new {%s}}' % net
        if value in cut_by_value:
            key = cut_by_value[value]
            if key[0] == 'port':
                return '{port {%s}}' % key[1]
            return '{pin {%s} %s}' % (key[1], key[2])
        if not distinct(value):
            return '{new {%s}}' % net
        if value in by_value:
            names = by_value[value]
            name = net if net in names else sorted(names, key=lambda n: (n.startswith('_'), n))[0]
            return '{net {%s}}' % db_nets[name]
        return '{new {%s}}' % net

    # Copy NEW's gates behind each ECO sink down to cut points, constants
    # and nets of the base
    gates = []
    stack = [new.sinks[s] for s in ecosinks]
    while stack:
        net = stack.pop()
        if not reference(net).startswith('{new'):
            continue
        inst = new.gate(net)
        if inst in gates:
            continue
        gates.append(inst)
        master, pins = new.instances[inst]
        for pin, pin_net in pins.items():
            if cells[master][pin][0] == 'input':
                stack.append(pin_net)

    with open(out_path, 'w') as out:
        out.write('# Generated by eco/logic_eco.py from %s and %s: the cones that differ.\n'
                  % (old_path, new_path))
        out.write('# %d changed sinks, %d that read a new register, %d sinks of new registers, '
                  '%d gates, %d new registers.\n'
                  % (len(changed), len(forced), len(added), len(gates), len(new_registers)))
        out.write('set logic_eco_registers {\n')
        for inst in new_registers:
            master, pins = new.instances[inst]
            if pins.get('CLK') != 'clk':
                raise SystemExit('logic_eco: new register %s is not clocked by clk' % inst)
            out.write('  {{%s} %s}\n' % (inst, master))
        out.write('}\n')
        out.write('set logic_eco_gates {\n')
        for inst in gates:
            master, pins = new.instances[inst]
            connections = []
            for pin, net in sorted(pins.items()):
                if cells[master][pin][0] == 'output':
                    connections.append('{%s {new {%s}}}' % (pin, net))
                else:
                    connections.append('{%s %s}' % (pin, reference(net)))
            out.write('  {{%s} %s {%s}}\n' % (inst, master, ' '.join(connections)))
        out.write('}\n')
        out.write('set logic_eco_sinks {\n')
        for sink in ecosinks:
            if sink[0] == 'port':
                out.write('  {{port {%s}} %s}\n' % (sink[1], reference(new.sinks[sink])))
            else:
                out.write('  {{pin {%s} %s} %s}\n' % (sink[1], sink[2], reference(new.sinks[sink])))
        out.write('}\n')
    print('logic ECO: %d gates copied, written to %s' % (len(gates), out_path))


if __name__ == '__main__':
    main()
