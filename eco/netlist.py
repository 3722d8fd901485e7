"""Flat gate-level netlists as bit-parallel logic, for matching nets by function."""
import random
import re


def parse_liberty(path):
    cells = {}
    cell = None
    pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = cells.setdefault(found.group(1), {"out": {}, "in": [], "seq": False})
            pin = None
            continue
        if cell is None:
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if found and pin and found.group(1) == "input":
            cell["in"].append(pin)
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and pin:
            cell["out"][pin] = found.group(1)
        if re.match(r'\s*(ff|latch|statetable)\s*\(', line):
            cell["seq"] = True
    return cells


def compile_function(expression, inputs):
    if expression.strip() in ("0", "1"):
        return eval("lambda v, M: " + ("M" if expression.strip() == "1" else "0"))
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    for name in sorted(inputs, key=len, reverse=True):
        text = re.sub(r'\b%s\b' % name, "v['%s']" % name, text)
    if re.search(r"\w\s+v\[|\]\s+v\[", text):
        raise ValueError(f"unparsed Liberty function {expression}")
    return eval("lambda v, M: (" + text + ") & M")


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net.replace(" ", "")


def parse_verilog(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    instances = []
    assigns = []
    for statement in text.split(';'):
        body = statement.strip()
        if not body or body.startswith(('module', 'endmodule', 'input', 'output', 'wire', 'inout')):
            continue
        if body.startswith('assign'):
            found = re.match(r'assign\s+(\S+(?:\s*\[[^\]]*\])?)\s*=\s*(.+)$', body, re.S)
            if not found:
                raise ValueError(f"unparsed assign: {body[:80]}")
            assigns.append((clean(found.group(1)), clean(found.group(2))))
            continue
        found = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', body, re.S)
        if not found:
            raise ValueError(f"unparsed statement: {body[:80]}")
        pins = {}
        for connection in re.finditer(r'\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)', found.group(3)):
            pins[connection.group(1)] = clean(connection.group(2))
        instances.append((found.group(1), clean(found.group(2)), pins))
    return instances, assigns


class Netlist:
    def __init__(self, verilog, liberty):
        self.lib = parse_liberty(liberty)
        self.insts = {}
        self.driver = {}
        self.loads = {}
        self.alias = {}
        instances, assigns = parse_verilog(verilog)
        for cell, name, pins in instances:
            self.add(name, cell, pins)
        for left, right in assigns:
            self.alias[left] = right
        self.functions = {}
        for cell, view in self.lib.items():
            if view["seq"]:
                continue
            for pin, expression in view["out"].items():
                self.functions[(cell, pin)] = compile_function(expression, view["in"])

    def add(self, name, cell, pins):
        self.insts[name] = (cell, pins)
        view = self.lib.get(cell)
        for pin, net in pins.items():
            if not net or view is None:
                continue
            if pin in view["out"]:
                self.driver[net] = (name, pin)
            elif pin in view["in"]:
                self.loads.setdefault(net, []).append((name, pin))

    def connect(self, name, pin, net):
        cell, pins = self.insts[name]
        old = pins.get(pin)
        view = self.lib[cell]
        if old:
            if pin in view["out"]:
                self.driver.pop(old, None)
            else:
                self.loads[old].remove((name, pin))
        pins[pin] = net
        if pin in view["out"]:
            self.driver[net] = (name, pin)
        else:
            self.loads.setdefault(net, []).append((name, pin))

    def resolve(self, net):
        for _ in range(20):
            if net not in self.alias:
                break
            net = self.alias[net]
        return net

    def is_free(self, net):
        driver = self.driver.get(self.resolve(net))
        return driver is None or self.lib[self.insts[driver[0]][0]]["seq"]

    # A register output is keyed by the register's name, so that two netlists share its random value.
    def free_key(self, net, names=None):
        net = self.resolve(net)
        driver = self.driver.get(net)
        if driver is None:
            return "net:" + net
        register = driver[0].split('$')[0]
        if names and register in names:
            register = names[register]
        return f"reg:{register}/{driver[1]}"

    # Registers mapped from a reset value of 1 hold the inverse of the RTL's value.
    def inverted_keys(self, names=None):
        keys = set()
        for name in self.insts:
            if re.search(r'\$_DFFE?_[PN][PN]1', name):
                register = name.split('$')[0]
                keys.add("reg:" + (names.get(register, register) if names else register) + "/Q")
        return keys

    def cone(self, nets):
        order = []
        seen = set()
        stack = [(self.resolve(net), False) for net in nets]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            if self.is_free(net):
                continue
            stack.append((net, True))
            name, _ = self.driver[net]
            cell, pins = self.insts[name]
            for pin in self.lib[cell]["in"]:
                if pins.get(pin):
                    stack.append((self.resolve(pins[pin]), False))
        return order, seen

    def simulate(self, nets, values, width, names=None):
        mask = (1 << width) - 1
        order, seen = self.cone(nets)
        value = {}
        for net in seen:
            if self.is_free(net):
                key = self.free_key(net, names)
                if key not in values:
                    values[key] = random.getrandbits(width)
                value[net] = values[key]
        for net in order:
            name, pin = self.driver[net]
            cell, pins = self.insts[name]
            inputs = {p: value[self.resolve(pins[p])] for p in self.lib[cell]["in"] if pins.get(p)}
            value[net] = self.functions[(cell, pin)](inputs, mask)
        return value
