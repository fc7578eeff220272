#!/usr/bin/env python3
"""Functional ECO cones between two synthesized netlists."""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]*_$")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")

# Random patterns, in batches of one weight each
# Weighted batches reach the wide AND and OR terms (all ones, all zeros, equal words) that
# even patterns almost never hit. A pin is taken as unchanged only if every batch agrees.
BATCH_BITS = 512
WEIGHTS = (0.5, 0.5, 0.75, 0.25, 0.875, 0.125, 0.97, 0.03)
WIDTH = BATCH_BITS * len(WEIGHTS)
MASK = (1 << WIDTH) - 1

# A net is reused only if it is neither nearly always 0 nor nearly always 1, because
# such nets agree on random patterns without being equal.
LEAST_ONES = 64

# Nets that agree on the patterns are compared further by their variables: these must be the
# same, and where there are at most EXACT_LIMIT of them every value is tried.
SUPPORT_LIMIT = 64
EXACT_LIMIT = 16


def fail(message):
    print("eco cones: FAIL, %s" % message)
    sys.exit(1)


def cell_class(master):
    match = re.match(r"^(.*?)(x[0-9p]+)(f|DC)?_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


def register_key(name):
    return REGISTER_SUFFIX.sub("", name)


def database_name(token):
    # Escaped identifiers keep their brackets escaped in the database
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


# Read pin directions and uses from the LEF views
def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO" and len(fields) == 2 and master is None:
                master = {"name": fields[1], "block": False, "pins": {}, "functions": {}}
                masters[fields[1]] = master
            elif master is None:
                continue
            elif fields[0] == "CLASS" and pin is None:
                master["block"] = fields[1] == "BLOCK"
            elif fields[0] == "PIN":
                pin = fields[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif fields[0] == "DIRECTION" and pin is not None:
                master["pins"][pin]["direction"] = fields[1]
            elif fields[0] == "USE" and pin is not None:
                master["pins"][pin]["use"] = fields[1]
            elif fields[0] == "END" and len(fields) > 1:
                if pin is not None and fields[1] == pin:
                    pin = None
                elif fields[1] == master["name"]:
                    master = None
    return masters


# Turn a Liberty function into Python over the pin values
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def product():
        terms = [factor()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def factor():
        token = take()
        if token == "!":
            value = "(MASK ^ %s)" % factor()
        elif token == "(":
            value = either()
            if take() != ")":
                raise ValueError(text)
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "MASK"
        elif re.match(r"[A-Za-z_]", token):
            value = "pins[%r]" % token
        else:
            raise ValueError(text)
        while peek() == "'":
            take()
            value = "(MASK ^ %s)" % value
        return value

    code = either()
    if position[0] != len(tokens):
        raise ValueError(text)
    return eval("lambda pins, MASK: " + code)


def read_liberty(paths, masters):
    count = 0
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = masters.get(match.group(1))
                    pin = None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell is not None and pin in cell["pins"]:
                    cell["functions"][pin] = (match.group(1), compile_function(match.group(1)))
                    count += 1
    return count


class Netlist:
    """A flat gate-level netlist: ports, instances and the nets between them."""

    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read()

    def tokens(self):
        text = open(self.path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in TOKEN.finditer(text):
            escaped, word, constant, number, mark = match.groups()
            if escaped is not None:
                yield ("name", "\\" + escaped)
            elif word is not None:
                yield ("name", word)
            elif constant is not None:
                yield ("constant", constant)
            elif number is not None:
                yield ("number", int(number))
            else:
                yield ("mark", mark)

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def read(self):
        statement = []
        for token in self.tokens():
            statement.append(token)
            if token == ("mark", ";"):
                self.statement(statement)
                statement = []
            elif token == ("name", "endmodule"):
                statement = []

    def statement(self, tokens):
        kind, word = tokens[0]
        if word == "module":
            return
        if word in ("input", "output", "inout", "wire"):
            rest = tokens[1:-1]
            width = None
            if rest and rest[0] == ("mark", "["):
                width = (rest[1][1], rest[3][1])
                rest = rest[5:]
            for kind, name in rest:
                if kind != "name":
                    continue
                name = database_name(name)
                if width is not None:
                    self.widths[name] = width
                if word != "wire":
                    for bit in self.bits(name):
                        self.ports[bit] = word
            return
        if word == "assign":
            fail("%s has an assign statement, which this reader does not take" % self.path)
        if kind != "name" or len(tokens) < 4 or tokens[2] != ("mark", "("):
            fail("%s: unparsed statement starting %s" % (self.path, " ".join(str(t[1]) for t in tokens[:6])))
        self.instance(word, database_name(tokens[1][1]), tokens[3:-2])

    def expression(self, tokens):
        # One pin's connection, a list of bits from the most significant down
        if not tokens:
            return []
        if tokens[0] == ("mark", "{"):
            bits = []
            part = []
            for token in tokens[1:-1]:
                if token == ("mark", ","):
                    bits += self.expression(part)
                    part = []
                else:
                    part.append(token)
            return bits + self.expression(part)
        kind, value = tokens[0]
        if kind == "constant":
            width, digits = value.split("'")
            digits = digits[1:].replace("_", "")
            if value.split("'")[1][0] in "bB" and len(digits) == int(width):
                return ["1'b" + digit for digit in digits]
            fail("%s: constant %s not taken" % (self.path, value))
        if kind != "name":
            fail("%s: unparsed connection %s" % (self.path, tokens))
        name = database_name(value)
        if len(tokens) == 4 and tokens[1] == ("mark", "["):
            return ["%s[%d]" % (name, tokens[2][1])]
        if len(tokens) == 1:
            return self.bits(name)
        fail("%s: unparsed connection %s" % (self.path, tokens))

    def instance(self, master_name, name, tokens):
        master = self.masters.get(master_name)
        if master is None:
            fail("%s: no LEF view of %s" % (self.path, master_name))
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == ("mark", ","):
                index += 1
                continue
            if tokens[index] != ("mark", ".") or tokens[index + 2] != ("mark", "("):
                fail("%s: unparsed pin list of %s" % (self.path, name))
            pin = tokens[index + 1][1].lstrip("\\")
            depth = 0
            end = index + 2
            while True:
                if tokens[end] == ("mark", "("):
                    depth += 1
                elif tokens[end] == ("mark", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self.expression(tokens[index + 3:end])
            if len(bits) == 1 and pin in master["pins"]:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            index = end + 1
        self.instances[name] = (master_name, pins)
        for pin, net in pins.items():
            if pin not in master["pins"]:
                fail("%s: %s has no pin %s" % (self.path, master_name, pin))
            if net.startswith("1'b"):
                continue
            if master["pins"][pin]["direction"] == "OUTPUT":
                if net in self.drivers:
                    fail("%s: net %s has two drivers" % (self.path, net))
                self.drivers[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def master(self, name):
        return self.masters[self.instances[name][0]]

    def sequential(self, name):
        master = self.master(name)
        return master["block"] or bool(SEQUENTIAL.match(cell_class(master["name"])))

    def clock_pin(self, name, pin):
        use = self.master(name)["pins"][pin]["use"]
        return use == "CLOCK" or pin in ("clk", "CLK")

    def direction(self, name, pin):
        return self.master(name)["pins"][pin]["direction"]

    def inputs(self, name):
        pins = self.instances[name][1]
        return [(pin, pins[pin]) for pin in sorted(pins) if self.direction(name, pin) != "OUTPUT"]


def leaf_value(label):
    """Weighted random patterns of a register, port or macro pin, the same in every netlist."""
    generator = random.Random(hashlib.blake2b(label.encode(), digest_size=8).digest())
    value = 0
    for index, weight in enumerate(WEIGHTS):
        if weight == 0.5:
            bits = generator.getrandbits(BATCH_BITS)
        else:
            rounds = {0.75: 2, 0.25: 2, 0.875: 3, 0.125: 3, 0.97: 5, 0.03: 5}[weight]
            bits = generator.getrandbits(BATCH_BITS)
            for _ in range(rounds - 1):
                more = generator.getrandbits(BATCH_BITS)
                bits = bits | more if weight > 0.5 else bits & more
        value |= bits << (index * BATCH_BITS)
    return value


def leaf(netlist, held, net):
    """Name the free variable behind a net, with its polarity, or None for logic."""
    if net.startswith("1'b"):
        return ("constant", net[3] == "1")
    driver = netlist.drivers.get(net)
    if driver is None:
        if net in held:
            return ("constant", bool(held[net]))
        if netlist.ports.get(net) == "input":
            return ("port " + net, False)
        return ("undriven " + net, False)
    name, pin = driver
    if not netlist.sequential(name):
        return None
    master = netlist.master(name)
    if master["block"]:
        return ("macro %s %s" % (name, pin), False)
    function = master["functions"].get(pin, ("", None))[0]
    if function in ("IQN", "IQ"):
        return ("register " + register_key(name), function == "IQN")
    return ("output %s %s" % (register_key(name), pin), False)


class Evaluator:
    """Values of a netlist's nets for given values of its free variables."""

    def __init__(self, netlist, held, variables, mask):
        self.netlist = netlist
        self.held = held
        self.variables = variables
        self.mask = mask
        self.values = {}

    def __call__(self, start):
        netlist = self.netlist
        values = self.values
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            free = leaf(netlist, self.held, net)
            if free is not None:
                label, inverted = free
                if label == "constant":
                    value = self.mask if inverted else 0
                else:
                    value = self.variables(label)
                    if inverted:
                        value ^= self.mask
                values[net] = value
                stack.pop()
                continue
            name, pin = netlist.drivers[net]
            pending = [source for input_pin, source in netlist.inputs(name) if source not in values]
            if pending:
                stack.extend(pending)
                continue
            master = netlist.master(name)
            if pin not in master["functions"]:
                fail("%s: no Liberty function for %s/%s" % (netlist.path, master["name"], pin))
            pins = {input_pin: values[source] for input_pin, source in netlist.inputs(name)}
            values[net] = master["functions"][pin][1](pins, self.mask)
            stack.pop()
        return values[start]


def simulate(netlist, held):
    """Give every net its value on the common random patterns."""
    cache = {}

    def variables(label):
        if label not in cache:
            cache[label] = leaf_value(label)
        return cache[label]

    return Evaluator(netlist, held, variables, MASK)


def support(netlist, held, net, memo, limit=SUPPORT_LIMIT):
    """The free variables that a net depends on, or None past the limit."""
    if net in memo:
        return memo[net]
    found = set()
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        free = leaf(netlist, held, current)
        if free is not None:
            if free[0] != "constant":
                found.add(free[0])
                if len(found) > limit:
                    memo[net] = None
                    return None
            continue
        stack.extend(source for pin, source in netlist.inputs(netlist.drivers[current][0]))
    memo[net] = frozenset(found)
    return memo[net]


def exhaustive_equal(first, second, held, variables):
    """Compare two nets over every value of their few common variables."""
    order = sorted(variables)
    width = 1 << len(order)
    mask = (1 << width) - 1
    patterns = {}
    for index, label in enumerate(order):
        block = (1 << (1 << index)) - 1
        value = 0
        for offset in range(1 << index, width, 2 << index):
            value |= block << offset
        patterns[label] = value
    values = [Evaluator(netlist, held, patterns.__getitem__, mask)(net) for netlist, net in (first, second)]
    return values[0] == values[1]


def clock_root(netlist, net):
    """Follow a clock net back through buffers and inverters to a port or a clock gate."""
    for depth in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return "port " + net
        name, pin = driver
        kind = cell_class(netlist.instances[name][0])
        if kind == "ICG":
            return "gate " + name
        if kind in BUFFERS or kind in ("INV", "CKINVDC"):
            net = netlist.inputs(name)[0][1]
            continue
        return "logic " + name
    return "deep " + net


def endpoints(netlist, skipped_ports):
    """Map each register, clock gate and macro input and each output port to its net."""
    found = {}
    registers = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.sequential(name):
            continue
        key = register_key(name)
        if key in registers:
            fail("%s: two registers share the name %s" % (netlist.path, key))
        registers[key] = name
        for pin, net in pins.items():
            if netlist.direction(name, pin) == "OUTPUT" or netlist.clock_pin(name, pin):
                continue
            found[("pin", key, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(port.startswith(prefix + "[") or port == prefix for prefix in skipped_ports):
            found[("port", port, "")] = port
    return found, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cell functions")
    parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--layout", required=True, help="netlist written from the routed base database")
    parser.add_argument("--hold", nargs="*", default=[], help="inputs held at 0 in functional mode")
    parser.add_argument("--inserted", nargs="*", default=[], help="outputs and pins that only the layout has")
    parser.add_argument("--edits", required=True, help="edit list for the layout stage")
    parser.add_argument("--report", required=True, help="list of the changed registers and ports")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    functions = read_liberty(args.liberty, masters)
    print("eco cones: %d LEF masters, %d Liberty functions" % (len(masters), functions))
    base = Netlist(args.base, masters)
    eco = Netlist(args.eco, masters)
    layout = Netlist(args.layout, masters)
    for netlist in (base, eco, layout):
        print("eco cones: read %s, %d instances, %d nets" % (netlist.path, len(netlist.instances), len(netlist.drivers)))
    if set(base.ports.items()) != set(eco.ports.items()):
        fail("the ports differ between the two synthesized netlists")

    held = {port: 0 for port in args.hold}
    base_value = simulate(base, held)
    eco_value = simulate(eco, held)
    layout_value = simulate(layout, held)
    base_support = {}
    eco_support = {}
    layout_support = {}
    base_ends, base_registers = endpoints(base, args.inserted)
    eco_ends, eco_registers = endpoints(eco, args.inserted)
    layout_ends, layout_registers = endpoints(layout, args.inserted)

    # Check that the layout still does what the base netlist does
    # Pins that only the layout has (scan inputs) are left out.
    differ = [key for key in base_ends
              if key in layout_ends and base_value(base_ends[key]) != layout_value(layout_ends[key])]
    missing = [key for key in base_ends if key not in layout_ends]
    if differ or missing:
        fail("the layout does not match the base netlist at %d pins (%s) and lacks %d (%s)"
             % (len(differ), " ".join("/".join(key[1:]) for key in differ[:5]),
                len(missing), " ".join("/".join(key[1:]) for key in missing[:5])))
    print("eco cones: the layout matches the base netlist at all %d register inputs and outputs" % len(base_ends))

    # Compare the two synthesized netlists at every register input and output port
    # A pin is unchanged if it agrees on the patterns and depends on the same variables,
    # and, where those are few, agrees on every value of them.
    changed = []
    exact = 0
    for key in sorted(eco_ends):
        if key not in base_ends:
            changed.append((key, "new"))
            continue
        eco_net = eco_ends[key]
        base_net = base_ends[key]
        if eco_value(eco_net) != base_value(base_net):
            changed.append((key, "changed"))
            continue
        variables = support(eco, held, eco_net, eco_support)
        if variables != support(base, held, base_net, base_support):
            changed.append((key, "support"))
            continue
        if variables is not None and len(variables) <= EXACT_LIMIT:
            exact += 1
            if not exhaustive_equal((eco, eco_net), (base, base_net), held, variables):
                changed.append((key, "changed"))
    unchanged = len(eco_ends) - len(changed)
    print("eco cones: %d pins unchanged, %d of them tried on every value" % (unchanged, exact))
    added = sorted(set(eco_registers) - set(base_registers))
    removed = sorted(set(base_registers) - set(eco_registers))
    for key in sorted(set(base_ends) - set(eco_ends)):
        if key[1] not in removed:
            fail("%s %s lost input %s but is kept" % key)
    for key in added:
        master = eco.instances[eco_registers[key]][0]
        if cell_class(master) != "DFFHQN":
            fail("new register %s is a %s, and only plain flops can be added" % (key, master))

    # Check that every kept register keeps its clock
    for key in sorted(set(eco_registers) & set(base_registers)):
        base_name = base_registers[key]
        eco_name = eco_registers[key]
        for pin, net in eco.instances[eco_name][1].items():
            if eco.clock_pin(eco_name, pin):
                before = clock_root(base, base.instances[base_name][1].get(pin, ""))
                after = clock_root(eco, net)
                if before != after:
                    fail("%s changes its clock from %s to %s" % (key, before, after))

    # Index the layout's nets by value, for reuse
    by_value = defaultdict(list)
    for net in list(layout.drivers) + [port for port, direction in layout.ports.items() if direction == "input"]:
        if net in held:
            continue
        value = layout_value(net)
        ones = bin(value).count("1")
        if LEAST_ONES <= ones <= WIDTH - LEAST_ONES:
            by_value[value].append(net)

    # Take a layout net for an ECO net only where both depend on the same variables
    reuse_kinds = defaultdict(int)

    def equal_net(net):
        candidates = by_value.get(eco_value(net), [])
        if not candidates:
            return None
        variables = support(eco, held, net, eco_support)
        for candidate in candidates:
            if support(layout, held, candidate, layout_support) != variables:
                continue
            if variables is None or len(variables) > EXACT_LIMIT:
                reuse_kinds["patterns"] += 1
                return candidate
            if exhaustive_equal((eco, net), (layout, candidate), held, variables):
                reuse_kinds["every value"] += 1
                return candidate
        return None

    edits = []
    made = {}
    new_cells = {}
    counter = [0]
    reused = set()

    def fresh(prefix):
        counter[0] += 1
        return "conv_eco_%s_%d" % (prefix, counter[0])

    def output_net(name, pin, pins):
        # Net on an instance's output pin, made if the pin is open
        net = pins.get(pin)
        if net is None:
            net = fresh("net")
            edits.append("net %s" % net)
            edits.append("connect %s %s %s" % (name, pin, net))
            pins[pin] = net
        return net

    flop_pins = defaultdict(dict)

    def realize(net):
        """Give the layout net that carries the ECO net's logic, copying gates as needed."""
        if net in made:
            return made[net]
        if net.startswith("1'b") or net in held:
            fail("constant %s on a changed cone, which the copy takes from tie cells only" % net)
        driver = eco.drivers.get(net)
        if driver is None:
            if eco.ports.get(net) != "input":
                fail("ECO net %s has no driver" % net)
            made[net] = "port:" + net
            return made[net]
        name, pin = driver
        if eco.sequential(name):
            key = register_key(name)
            if key in added:
                made[net] = output_net(name, pin, flop_pins[name])
            else:
                layout_name = layout_registers[key]
                made[net] = output_net(layout_name, pin, layout.instances[layout_name][1])
            return made[net]
        source = equal_net(net)
        if source is not None:
            reused.add(source)
            made[net] = "port:" + source if layout.ports.get(source) == "input" else source
            return made[net]
        master, pins = eco.instances[name]
        if cell_class(master) in BUFFERS:
            made[net] = realize(eco.inputs(name)[0][1])
            return made[net]
        cell = new_cells.get(name)
        if cell is None:
            cell = fresh("cell")
            new_cells[name] = cell
            edits.append("cell %s %s" % (cell, master))
            for input_pin, source in eco.inputs(name):
                if source.startswith("1'b"):
                    fail("constant input on copied gate %s" % name)
                edits.append("connect %s %s %s" % (cell, input_pin, realize(source)))
        made[net] = fresh("net")
        edits.append("net %s" % made[net])
        edits.append("connect %s %s %s" % (cell, pin, made[net]))
        return made[net]

    # Make the new registers first, so that cones can read them
    for key in added:
        name = eco_registers[key]
        master, pins = eco.instances[name]
        clock = [net for pin, net in pins.items() if eco.clock_pin(name, pin)]
        root = clock_root(eco, clock[0])
        kind, source = root.split(" ", 1)
        if kind == "gate":
            if register_key(source) not in layout_registers:
                fail("clock gate %s of %s is missing from the layout" % (source, key))
            source = layout_registers[register_key(source)]
        elif kind != "port":
            fail("new register %s has clock %s" % (key, root))
        edits.append("flop %s %s %s %s" % (name, master, kind, source))

    # Rewire each changed pin and port to its new cone
    for (kind, owner, pin), reason in changed:
        if kind == "pin":
            target = realize(eco_ends[(kind, owner, pin)])
            if owner in added:
                edits.append("connect %s %s %s" % (eco_registers[owner], pin, target))
            else:
                edits.append("rewire %s %s %s" % (layout_registers[owner], pin, target))
        else:
            edits.append("port %s %s" % (owner, realize(owner)))

    for key in removed:
        edits.append("remove %s" % layout_registers[key])

    with open(args.edits, "w") as handle:
        for line in edits:
            handle.write(line + "\n")

    # Report the changes
    with open(args.report, "w") as handle:
        handle.write("# Register inputs and output ports whose logic differs between the synthesized netlists\n")
        for (kind, owner, pin), reason in changed:
            handle.write("%s %s %s %s\n" % (reason, kind, owner, pin))
        for key in added:
            handle.write("added_register %s\n" % key)
        for key in removed:
            handle.write("removed_register %s\n" % key)
        handle.write("copied_gates %d\n" % len(new_cells))
        handle.write("reused_nets %d\n" % len(reused))
        handle.write("reused_nets_every_value %d\n" % reuse_kinds["every value"])
        handle.write("reused_nets_patterns %d\n" % reuse_kinds["patterns"])
    registers = sorted({owner for (kind, owner, pin), reason in changed if kind == "pin"})
    ports = sorted({owner for (kind, owner, pin), reason in changed if kind == "port"})
    for (kind, owner, pin), reason in changed[:40]:
        print("eco cones: %s %s %s" % (reason, owner, pin))
    if len(changed) > 40:
        print("eco cones: %d more in %s" % (len(changed) - 40, args.report))
    print("eco cones: %d changed pins on %d registers, %d changed output ports"
          % (len(changed) - len(ports), len(registers), len(ports)))
    print("eco cones: %d registers added, %d removed, %d gates copied, %d layout nets reused"
          " (of the takes, %d checked on every value, %d on the patterns alone)"
          % (len(added), len(removed), len(new_cells), len(reused),
             reuse_kinds["every value"], reuse_kinds["patterns"]))


if __name__ == "__main__":
    main()
