#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# policy_patch.py  Changed cones of a synthesis as database edits
#-------------------------------------------------------------------------------

import argparse
import fnmatch
import glob
import gzip
import os
import random
import re
import sys

WIDTH = 16384
MASK  = (1 << WIDTH) - 1

# Nets of a layout are reused for a cone only where their value pattern is
# neither almost always 0 nor almost always 1, since two rare functions can
# share a pattern by chance.
RARE = WIDTH // 256


def fail(message):
    print(f"POLICY PATCH FAIL: {message}")
    sys.exit(1)


#-------------------------------------------------------------------------------
# Liberty
#-------------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*\(([^)]*)\)\s*;|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;|(\})',
                           re.S)


class Cell:
    def __init__(self, name):
        self.name      = name
        self.direction = {}
        self.function  = {}
        self.sequential = False
        self.bus_width = {}


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S).replace("\\\n", " ")
    stack = []
    cell = None
    pin = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, _, _, attribute, value, close = match.groups()
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "cell":
                cell = cells.setdefault(stack[-1][1], Cell(stack[-1][1]))
            elif cell and group in ("pin", "bus") and len(stack) == 3:
                pin = stack[-1][1]
            elif cell and group in ("ff", "latch", "statetable", "clock_gating_integrated_cell"):
                cell.sequential = True
        elif close:
            if not stack:
                fail(f"{path}: unbalanced braces")
            group, _ = stack.pop()
            if group == "cell":
                cell = None
            elif group in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif attribute and cell is not None:
            value = value.strip().strip('"')
            if attribute == "clock_gating_integrated_cell":
                cell.sequential = True
            if pin is None:
                continue
            if attribute == "direction":
                cell.direction[pin] = value
            elif attribute == "function":
                cell.function[pin] = value


def compile_function(cell, pin):
    text = cell.function[pin]
    inputs = sorted(name for name, direction in cell.direction.items() if direction == "input")
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    if not names <= set(inputs):
        return None
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    return inputs, eval(f"lambda {', '.join(inputs) if inputs else ''}: ({expression}) & MASK", {"MASK": MASK})


#-------------------------------------------------------------------------------
# Verilog netlists
#-------------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        self.path      = path
        self.widths    = {}
        self.ports     = {}
        self.instances = {}
        self.alias     = {}
        self.parse()

    def parse(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", " ", text), flags=re.S)
        tokens = VERILOG_TOKEN.findall(text)
        position = 0
        found = False

        def take(expected=None):
            nonlocal position
            token = tokens[position]
            if expected is not None and token != expected:
                fail(f"{self.path}: expected '{expected}', found '{token}'")
            position += 1
            return token

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def constant(token):
            size, value = token.split("'")
            base, digits = value[0].lower(), value[1:].replace("_", "").lower()
            digits = re.sub("[xz]", "0", digits)
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            size = int(size) if size else 32
            return [f"const{(number >> bit) & 1}" for bit in range(size - 1, -1, -1)]

        def bits():
            token = take()
            if token == "{":
                result = bits()
                while tokens[position] == ",":
                    take(",")
                    result += bits()
                take("}")
                return result
            if "'" in token:
                return constant(token)
            token = name(token)
            if tokens[position] == "[" and not token.endswith("]"):
                take("[")
                msb = int(take())
                if tokens[position] == ":":
                    take(":")
                    lsb = int(take())
                    take("]")
                    step = -1 if msb >= lsb else 1
                    return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
                take("]")
                return [f"{token}[{msb}]"]
            if token in self.widths:
                msb, lsb = self.widths[token]
                step = -1 if msb >= lsb else 1
                return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
            return [token]

        while position < len(tokens):
            if take() != "module":
                continue
            module = name(take())
            keep = module == "cls_engine"
            found |= keep
            while take() != ";":
                pass
            while tokens[position] != "endmodule":
                keyword = take()
                if keyword in ("input", "output", "inout", "wire"):
                    msb = lsb = None
                    if tokens[position] == "[":
                        take("[")
                        msb = int(take())
                        take(":")
                        lsb = int(take())
                        take("]")
                    while True:
                        signal = name(take())
                        if keep and msb is not None:
                            self.widths[signal] = (msb, lsb)
                        if keep and keyword != "wire":
                            self.ports[signal] = keyword
                        if take() == ";":
                            break
                elif keyword == "assign":
                    left = bits()
                    take("=")
                    right = bits()
                    take(";")
                    if keep:
                        for target, source in zip(left, right):
                            self.alias[target] = source
                else:
                    instance = name(take())
                    pins = {}
                    take("(")
                    while tokens[position] != ")":
                        take(".")
                        pin = take()
                        take("(")
                        pins[pin] = [] if tokens[position] == ")" else bits()
                        take(")")
                        if tokens[position] == ",":
                            take(",")
                    take(")")
                    take(";")
                    if keep:
                        self.instances[instance] = (keyword, pins)
            take("endmodule")
        if not found:
            fail(f"{self.path} holds no module cls_engine")

    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def port_bits(self, port):
        if port in self.widths:
            msb, lsb = self.widths[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [port]


#-------------------------------------------------------------------------------
# Random simulation
#-------------------------------------------------------------------------------
SALT = "patch"


# A pattern is uniform in its first quarter, and ones are rare or common in
# the others. Decoders of many one-hot selects, such as a read-back
# multiplexer, pick their default input only when every select is 0, which
# uniform patterns almost never give.
QUARTER = WIDTH // 4


def pattern(key):
    source = random.Random(f"{SALT} {key}")
    words = [source.getrandbits(QUARTER) for _ in range(10)]
    uniform = words[0]
    sparse = words[1] & words[2] & words[3]
    dense = words[4] | words[5] | words[6]
    rare = words[5] & words[6] & words[7] & words[8] & words[9]
    return uniform | (sparse << QUARTER) | (dense << 2 * QUARTER) | (rare << 3 * QUARTER)


class Design:
    """Nets of a netlist with their value patterns under random register states."""

    def __init__(self, netlist, cells, held):
        self.netlist  = netlist
        self.driver   = {}
        self.loads    = {}
        self.anchor   = {}
        self.inputs   = {}
        self.outputs  = {}
        self.values   = {}
        for port, direction in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    self.driver[netlist.net(bit)] = ("port", bit)
                    self.values[netlist.net(bit)] = held.get(bit, pattern(f"port {bit}"))
                else:
                    self.loads.setdefault(netlist.net(bit), []).append(("port", bit))
        for instance, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{netlist.path}: no Liberty cell {master} ({instance})")
            for pin, connected in pins.items():
                direction = cell.direction.get(pin)
                if direction is None:
                    fail(f"{netlist.path}: {master} has no pin {pin} ({instance})")
                for index, bit in enumerate(connected):
                    key = pin if len(connected) == 1 else f"{pin}[{len(connected) - 1 - index}]"
                    net = netlist.net(bit)
                    if direction == "output":
                        self.driver[net] = (instance, key)
                        self.outputs[(instance, key)] = net
                    else:
                        self.loads.setdefault(net, []).append((instance, key))
                        self.inputs[(instance, key)] = net
        for bit in ("const0", "const1"):
            self.values[bit] = MASK if bit == "const1" else 0
        self.cells = cells
        self.functions = {}

    def is_anchor(self, instance):
        master = self.netlist.instances[instance][0]
        cell = self.cells[master]
        return cell.sequential or not any(cell.function.get(pin) for pin, direction in cell.direction.items()
                                           if direction == "output")

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            self.functions[key] = compile_function(cell, pin) if pin in cell.function else None
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = driver
            master, pins = self.netlist.instances[instance]
            compiled = None if self.is_anchor(instance) else self.function(master, pin)
            if compiled is None:
                self.values[current] = pattern(f"{instance}/{pin}")
                stack.pop()
                continue
            inputs, evaluate = compiled
            missing = [self.inputs[(instance, name)] for name in inputs
                       if (instance, name) in self.inputs and self.inputs[(instance, name)] not in self.values]
            if missing:
                if len(stack) > 10 * len(self.driver) + 10:
                    fail(f"{self.netlist.path}: combinational loop through {instance}")
                stack.extend(missing)
                continue
            arguments = [self.values.get(self.inputs.get((instance, name)), 0) for name in inputs]
            self.values[current] = evaluate(*arguments)
            stack.pop()
        return self.values[net]

    def endpoints(self):
        """Input pins of registers, macros and clock gates, and output ports."""
        result = {}
        for (instance, pin), net in self.inputs.items():
            if self.is_anchor(instance):
                result[f"{instance}/{pin}"] = net
        for port, direction in self.netlist.ports.items():
            if direction == "output":
                for bit in self.netlist.port_bits(port):
                    result[f"port {bit}"] = self.netlist.net(bit)
        return result


#-------------------------------------------------------------------------------
# Patch
#-------------------------------------------------------------------------------
INVERTER = "INVx1_ASAP7_75t_L"
BUFFER   = "BUFx2_ASAP7_75t_L"


class Patch:
    def __init__(self, synth, layout, flops, avoid, slack, margin):
        self.synth     = synth
        self.layout    = layout
        self.flops     = flops
        self.avoid     = avoid
        self.slack     = slack
        self.margin    = margin
        self.buffered  = {}
        self.inverters = {}
        self.edits     = []
        self.mapped    = {}
        self.cells     = []
        self.nets      = 0
        self.flop_nets = {}
        self.reused    = {}
        self.avoid_pins = set()
        for net in layout.driver:
            value = layout.value(net)
            if net not in avoid and RARE <= bin(value).count("1") <= WIDTH - RARE:
                self.reused.setdefault(value, []).append(net)

    # A layout net with the same pattern: one with slack to spare before one
    # without, then the one driven by logic rather than by a buffer.
    def match(self, value):
        candidates = self.reused.get(value, [])
        if not candidates:
            return None
        def rank(net):
            kind, _ = self.layout.driver[net]
            master = "" if kind == "port" else self.layout.netlist.instances[kind][0]
            return (not self.spare(net), master.startswith(("BUF", "HB")), net)
        return sorted(candidates, key=rank)[0]

    # A register or port whose net has frozen wires is read from a free net
    # of the same pattern, or else through an inverter from a free net of the
    # complement, such as the output of the inverter that a register's QN
    # drives.
    def substitute(self, value, what):
        found = self.match(value)
        if found is not None:
            return ("layout", found)
        found = self.match(~value & MASK)
        if found is not None:
            return ("inverted", found)
        return ("blocked", what)

    def spare(self, net):
        return self.slack.get(net, float("inf")) >= self.margin

    def resolve(self, net):
        """How a net of the synthesis reaches the layout: a layout net, a new flop or a copied gate."""
        if net in ("const0", "const1"):
            fail(f"the cone reaches a constant ({net}); tie cells are not copied")
        driver = self.synth.driver.get(net)
        if driver is None:
            fail(f"net {net} of the synthesis has no driver")
        kind, pin = driver
        if kind == "port":
            layout_net = self.layout.netlist.net(pin)
            if layout_net in self.avoid:
                return self.substitute(self.synth.value(net), f"input port {pin}")
            return ("layout", layout_net)
        if self.synth.is_anchor(kind):
            if kind in self.layout.netlist.instances:
                layout_net = self.layout.outputs.get((kind, pin))
                if layout_net is None:
                    fail(f"register {kind} of the layout has no net at {pin}")
                if layout_net in self.avoid:
                    return self.substitute(self.synth.value(net), f"{kind}/{pin}")
                return ("layout", layout_net)
            if kind not in self.flops:
                fail(f"{kind} is new but is not a changed register")
            return ("flop", kind, pin)
        found = self.match(self.synth.value(net))
        if found is not None:
            return ("layout", found)
        return ("copy", kind)

    def cone_cost(self, net):
        """Gates that a copy of a net's cone adds, and the layout nets that it reads."""
        return self.cone_cost_of([net])

    def cone_cost_of(self, items):
        counted, leaves, stack = set(), set(), []
        for item in items:
            if isinstance(item, tuple) and item[0] == "layout":
                leaves.add(item[1])
                if not self.spare(item[1]) and item[1] not in self.buffered:
                    counted.add(("buffer", item[1]))
            else:
                stack.append(item[1] if isinstance(item, tuple) else item)
        while stack:
            current = stack.pop()
            if current in self.mapped:
                if self.mapped[current][0] == "layout":
                    leaves.add(self.mapped[current][1])
                continue
            how = self.resolve(current)
            if how[0] == "blocked":
                return float("inf"), leaves
            if how[0] in ("layout", "inverted"):
                leaves.add(how[1])
                if not self.spare(how[1]) and how[1] not in self.buffered:
                    counted.add(("buffer", how[1]))
            if how[0] == "inverted" and how[1] not in self.inverters:
                counted.add(("inverter", how[1]))
            if how[0] != "copy" or how[1] in counted:
                continue
            counted.add(how[1])
            master, pins = self.synth.netlist.instances[how[1]]
            for other, bits in pins.items():
                if bits and self.synth.cells[master].direction[other] == "input":
                    stack.append(self.synth.netlist.net(bits[0]))
        return len(counted), leaves

    def value(self, item):
        kind, net = item
        return self.layout.value(net) if kind == "layout" else self.synth.value(net)

    def source(self, item):
        return self.isolated(item) if item[0] == "layout" else self.copy(item[1])

    # A layout net with less slack than the margin feeds the new gates through
    # a buffer of its own, placed at its driver, so that it takes one small
    # load more rather than the gates and their wire.
    def isolated(self, source):
        net = source[1]
        if self.spare(net):
            return source
        if net not in self.buffered:
            name = f"policy_buffer_{len(self.buffered) + 1}"
            self.cells.append((name, BUFFER))
            self.edits.append(("cell", name, BUFFER))
            output = self.new_net()
            self.edits.append(("pin", name, "Y", output))
            self.edits.append(("pin", name, "A", source))
            self.buffered[net] = output
        return self.buffered[net]

    def new_net(self):
        self.nets += 1
        name = f"policy_net_{self.nets}"
        self.edits.append(("net", name))
        return ("new", name)

    def new_cell(self, master):
        name = f"policy_gate_{len(self.cells) + 1}"
        self.cells.append((name, master))
        self.edits.append(("cell", name, master))
        return name

    def copy(self, net):
        """Layout connection of a net of the synthesis, copying its driver when needed."""
        if net in self.mapped:
            return self.mapped[net]
        how = self.resolve(net)
        if how[0] == "blocked":
            fail(f"{how[1]} has only nets with frozen wires")
        if how[0] == "layout":
            self.mapped[net] = self.isolated(how)
            return self.mapped[net]
        if how[0] == "inverted":
            if how[1] not in self.inverters:
                self.inverters[how[1]] = self.invert(self.isolated(("layout", how[1])))
            self.mapped[net] = self.inverters[how[1]]
            return self.mapped[net]
        if how[0] == "flop":
            self.mapped[net] = self.flop_output(how[1], how[2])
            return self.mapped[net]
        instance = how[1]
        master, pins = self.synth.netlist.instances[instance]
        name = self.new_cell(master)
        for other, bits in pins.items():
            if bits and self.synth.cells[master].direction[other] == "output":
                output = self.new_net()
                self.edits.append(("pin", name, other, output))
                self.mapped[self.synth.netlist.net(bits[0])] = output
        for other, bits in pins.items():
            if bits and self.synth.cells[master].direction[other] == "input":
                self.edits.append(("pin", name, other, self.copy(self.synth.netlist.net(bits[0]))))
        return self.mapped[net]

    def invert(self, source):
        name = self.new_cell(INVERTER)
        output = self.new_net()
        self.edits.append(("pin", name, "Y", output))
        self.edits.append(("pin", name, "A", source))
        return output

    def join(self, master, first, second):
        name = self.new_cell(master)
        output = self.new_net()
        self.edits.append(("pin", name, "Y", output))
        self.edits.append(("pin", name, "A", first))
        self.edits.append(("pin", name, "B", second))
        return output

    def flop_output(self, instance, pin):
        key = (instance, pin)
        if key not in self.flop_nets:
            self.flop_nets[key] = self.new_net()
            self.edits.append(("pin", instance, pin, self.flop_nets[key]))
        return self.flop_nets[key]

    def reference(self, source):
        if source[0] == "new":
            return f"new {source[1]}"
        kind, pin = self.layout.driver[source[1]]
        return f"port {pin}" if kind == "port" else f"at {kind} {pin}"

    def text(self):
        lines = []
        for edit in self.edits:
            if edit[0] in ("pin", "move"):
                lines.append(f"{edit[0]} {edit[1]} {edit[2]} {self.reference(edit[3])}")
            else:
                lines.append(" ".join(edit))
        return lines


#-------------------------------------------------------------------------------
# Rectification
#-------------------------------------------------------------------------------
# A changed endpoint is mended at one input pin of its old cone in the layout,
# the pin whose new source costs the fewest gates. The pin's cell must reach no
# other endpoint, and the endpoint must follow the pin wherever the new
# function differs from the old one.
def cone(layout, net):
    """Logic cells in the fan-in of a layout net, leaves first."""
    order, seen, stack = [], set(), [(net, False)]
    while stack:
        current, done = stack.pop()
        driver = layout.driver.get(current)
        if driver is None or driver[0] == "port" or layout.is_anchor(driver[0]):
            continue
        instance = driver[0]
        if done:
            if instance not in seen:
                seen.add(instance)
                order.append(instance)
            continue
        if instance in seen:
            continue
        stack.append((current, True))
        for pin in layout.netlist.instances[instance][1]:
            if (instance, pin) in layout.inputs:
                stack.append((layout.inputs[(instance, pin)], False))
    return order


def fanout(layout, instance):
    """Logic cells, nets and endpoints that a logic cell reaches."""
    cells, nets, ends, stack = set(), set(), set(), [instance]
    while stack:
        current = stack.pop()
        if current in cells:
            continue
        cells.add(current)
        for pin in layout.netlist.instances[current][1]:
            net = layout.outputs.get((current, pin))
            if net is None:
                continue
            nets.add(net)
            for load, load_pin in layout.loads.get(net, []):
                if load == "port":
                    ends.add(f"port {load_pin}")
                elif layout.is_anchor(load):
                    ends.add(f"{load}/{load_pin}")
                else:
                    stack.append(load)
    return cells, nets, ends


def forced(layout, cells, instance, pin, value, net):
    """A net's pattern with one input pin of a cell held at a value."""
    overlay = {}
    def read(other):
        if other is None:
            return 0
        return overlay[other] if other in overlay else layout.value(other)
    for cell in cells:
        master, pins = layout.netlist.instances[cell]
        for output in pins:
            if (cell, output) not in layout.outputs:
                continue
            inputs, function = layout.function(master, output)
            arguments = [value if cell == instance and name == pin else read(layout.inputs.get((cell, name)))
                         for name in inputs]
            overlay[layout.outputs[(cell, output)]] = function(*arguments)
    return read(net)


def sources(patch, needed, care, downstream_nets, pairs):
    """The cheapest source of a pattern where it matters: a net of the
    synthesis, its complement, or a gate of two nets of the endpoint's new cone."""
    best = None
    def offer(cost, source):
        nonlocal best
        if best is None or cost < best[0]:
            best = (cost, source)
    for net, value in patch.synth.values.items():
        if net not in patch.synth.driver:
            continue
        if not (value ^ needed) & care:
            invert = 0
        elif not (~value ^ needed) & care & MASK:
            invert = 1
        else:
            continue
        cost, leaves = patch.cone_cost(net)
        if not leaves & downstream_nets:
            offer(cost + invert, ("net", net, invert))
    if best is not None and best[0] <= 1:
        return best
    values = [(item, patch.value(item)) for item in pairs
              if not (item[0] == "layout" and (item[1] in downstream_nets or item[1] in patch.avoid))]
    for index, (first, first_value) in enumerate(values):
        for second, second_value in values[index + 1:]:
            for gate, value in (("and", first_value & second_value), ("or", first_value | second_value)):
                if not (value ^ needed) & care:
                    invert = 0
                elif not (~value ^ needed) & care & MASK:
                    invert = 1
                else:
                    continue
                cost, leaves = patch.cone_cost_of([first, second])
                if not leaves & downstream_nets:
                    offer(cost + 1 + invert, ("pair", gate, first, second, invert))
    return best


# The pin takes either a net of the synthesis, or its old net joined to one by
# an OR or an AND gate, as when a read-back multiplexer gains an input.
JOINS = {"or": "OR2x2_ASAP7_75t_L", "and": "AND2x2_ASAP7_75t_L"}


#
# A register's own data pin is a candidate too, where the endpoint is one: the
# endpoint then follows it everywhere. A pin listed as avoided (--avoid-pins)
# takes no new source: the policy route of R44 found no way into pin C of an
# AO221 between the frozen wires of its four other pins, and left a short
# there.
def rectify(patch, endpoint, layout_net, wanted, pairs):
    layout = patch.layout
    order = cone(layout, layout_net)
    candidates = []
    for instance in order:
        downstream, downstream_nets, ends = fanout(layout, instance)
        if ends != {endpoint}:
            continue
        cells = [cell for cell in order if cell in downstream]
        master, pins = layout.netlist.instances[instance]
        for pin in pins:
            candidates.append((instance, pin, cells, downstream_nets))
    if not endpoint.startswith("port "):
        instance, pin = endpoint.rsplit("/", 1)
        candidates.append((instance, pin, [], set()))
    best = None
    for instance, pin, cells, downstream_nets in candidates:
            if (instance, pin) not in layout.inputs or layout.inputs[(instance, pin)] in patch.avoid:
                continue
            if (instance, pin) in patch.avoid_pins:
                continue
            if cells:
                low = forced(layout, cells, instance, pin, 0, layout_net)
                high = forced(layout, cells, instance, pin, MASK, layout_net)
            else:
                low, high = 0, MASK
            care = low ^ high
            if (wanted ^ low) & ~care & MASK or bin(care).count("1") < RARE:
                continue
            needed = ~(wanted ^ high) & care
            old = layout.value(layout.inputs[(instance, pin)])
            forms = [("direct", care, 0)]
            if not care & ~needed & old:
                forms.append(("or", care & ~(needed & old), 1))
            if not care & needed & ~old & MASK:
                forms.append(("and", care & ~(~needed & ~old) & MASK, 1))
            for join, target_care, extra in forms:
                if bin(target_care).count("1") < RARE:
                    continue
                found = sources(patch, needed, target_care, downstream_nets, pairs)
                if found is None:
                    continue
                # A pin on a net without slack to spare takes the new logic
                # into a tight path, so it comes last.
                penalty = 0 if patch.spare(layout.inputs[(instance, pin)]) else 10
                option = (found[0] + extra + penalty, instance, pin, join, found[1])
                if best is None or option[0] < best[0]:
                    best = option
    return best


def synth_cone(synth, net):
    """Nets in the fan-in of a net of the synthesis, up to registers and ports."""
    found, stack = set(), [net]
    while stack:
        current = stack.pop()
        if current in found or current not in synth.driver:
            continue
        found.add(current)
        kind, _ = synth.driver[current]
        if kind == "port" or synth.is_anchor(kind):
            continue
        master, pins = synth.netlist.instances[kind]
        for pin, bits in pins.items():
            if bits and synth.cells[master].direction[pin] == "input":
                stack.append(synth.netlist.net(bits[0]))
    return sorted(found)


# The layout pin that takes a changed port's new net. An output port keeps its
# port buffers: the one nearest the logic whose input net may be rewired takes
# the net.
def port_target(layout, port, avoid):
    net = layout.netlist.net(port)
    target = None if net in avoid else ("port", port)
    while net in layout.driver:
        instance, _ = layout.driver[net]
        if instance == "port":
            break
        master, pins = layout.netlist.instances[instance]
        if not master.startswith("BUF") or len(layout.loads.get(net, [])) != 1:
            break
        net = layout.netlist.net(pins["A"][0])
        if net not in avoid:
            target = (instance, "A")
    if target is None:
        fail(f"every net between port {port} and its logic has frozen wires")
    return target


#-------------------------------------------------------------------------------
# Check
#-------------------------------------------------------------------------------
# The patched layout is simulated again on patterns of another seed and must
# agree with the synthesis at every endpoint.
def patched(netlist, patch):
    result = Netlist.__new__(Netlist)
    result.path      = f"{netlist.path} (patched)"
    result.widths    = dict(netlist.widths)
    result.ports     = dict(netlist.ports)
    result.alias     = dict(netlist.alias)
    result.instances = {name: (master, {pin: list(bits) for pin, bits in pins.items()})
                        for name, (master, pins) in netlist.instances.items()}
    renamed = {}
    def net_of(source):
        if source[0] == "new":
            return f"policy:{source[1]}"
        return renamed.get(source[1], source[1])

    # A port that names its own net leaves that net to its drivers and loads
    # under another name, or they would follow the port to its new net.
    def release(port):
        old = result.net(port)
        if old != port:
            return
        renamed[port] = f"policy_old:{port}"
        for _, pins in result.instances.values():
            for pin, bits in pins.items():
                pins[pin] = [renamed[port] if bit == port else bit for bit in bits]
        for target, source in list(result.alias.items()):
            if source == port:
                result.alias[target] = renamed[port]

    for edit in patch.edits:
        if edit[0] == "cell":
            result.instances[edit[1]] = (edit[2], {})
        elif edit[0] == "flop":
            result.instances[edit[1]] = (edit[2], {})
        elif edit[0] == "clock":
            sibling = edit[2]
            result.instances[edit[1]][1]["CLK"] = list(result.instances[sibling][1]["CLK"])
        elif edit[0] in ("pin", "move"):
            if edit[1] == "port":
                release(edit[2])
                result.alias[edit[2]] = net_of(edit[3])
                result.alias.pop(net_of(edit[3]), None)
                continue
            result.instances[edit[1]][1][edit[2]] = [net_of(edit[3])]
    return result


# Slack file
# A net may have several drivers' lines, and keeps its worst. A line that
# does not read as a name and a number stops the patch.
def read_slack(path):
    slack = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                fail(f"{path}:{number}: expected a net and its slack, found '{line.strip()}'")
            try:
                value = float("inf") if fields[1] in ("INF", "inf") else float(fields[1])
            except ValueError:
                fail(f"{path}:{number}: slack '{fields[1]}' is no number")
            name = fields[0].replace("\\", "")
            slack[name] = min(value, slack.get(name, float("inf")))
    if not slack:
        fail(f"{path} holds no slack")
    print(f"Slack: {len(slack)} nets, {sum(value < float('inf') for value in slack.values())} of them timed")
    return slack


def main():
    parser = argparse.ArgumentParser(description="Copies the changed cones of a synthesis into a layout netlist as edits.")
    parser.add_argument("--layout", required=True, help="Verilog of the routed database")
    parser.add_argument("--synth", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or globs, one corner")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE", help="input ports held at a constant")
    parser.add_argument("--inserted", nargs="*", default=[], metavar="ENDPOINT",
                        help="endpoints that the layout changed on purpose, such as 'port scan_out*'")
    parser.add_argument("--avoid", help="file of layout nets whose wires must stay, one a line")
    parser.add_argument("--avoid-pins", help="file of layout pins that take no new source, 'instance pin' a line")
    parser.add_argument("--slack", help="file of layout nets and their setup slack in ps, one a line")
    parser.add_argument("--margin", type=float, default=100.0,
                        help="slack in ps below which a layout net is not loaded directly")
    parser.add_argument("--out", required=True, help="patch file to write")
    options = parser.parse_args()

    cells = {}
    paths = sorted({path for item in options.liberty for path in glob.glob(item)})
    if not paths:
        fail("no Liberty file found")
    for path in paths:
        read_liberty(path, cells)
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0

    synth_netlist = Netlist(options.synth)
    layout_netlist = Netlist(options.layout)
    synth = Design(synth_netlist, cells, held)
    layout = Design(layout_netlist, cells, held)
    print(f"Synthesis: {len(synth_netlist.instances)} cells, layout: {len(layout_netlist.instances)} cells")

    # Changed endpoints
    synth_ends = synth.endpoints()
    layout_ends = layout.endpoints()
    changed = []
    new_flops = []
    for endpoint, net in sorted(synth_ends.items()):
        instance = endpoint.rsplit("/", 1)[0]
        if not endpoint.startswith("port ") and instance not in layout_netlist.instances:
            if instance not in new_flops:
                new_flops.append(instance)
            continue
        if endpoint not in layout_ends:
            fail(f"endpoint {endpoint} of the synthesis is missing in the layout")
        if any(fnmatch.fnmatchcase(endpoint, item) for item in options.inserted):
            continue
        if synth.value(net) != layout.value(layout_ends[endpoint]):
            changed.append(endpoint)
    for instance in new_flops:
        master = synth_netlist.instances[instance][0]
        if not master.startswith("DFF"):
            fail(f"new cell {instance} ({master}) is no flop")
    removed = sorted({end.rsplit("/", 1)[0] for end in layout_ends if not end.startswith("port ")}
                     - {end.rsplit("/", 1)[0] for end in synth_ends if not end.startswith("port ")})
    if removed:
        fail(f"registers or macros of the layout missing in the synthesis: {removed[:5]}")
    clock_pins = [end for end in changed if end.endswith("/CLK")]
    if clock_pins:
        fail(f"clock pins change: {clock_pins[:5]}")
    print(f"Changed endpoints: {len(changed)}, new flops: {len(new_flops)}")
    for endpoint in changed:
        print(f"  changed {endpoint}")
    for instance in new_flops:
        print(f"  new     {instance}")
    for net in synth.driver:
        synth.value(net)

    # New flops
    avoid = set()
    if options.avoid:
        with open(options.avoid) as handle:
            avoid = {line.strip().replace("\\", "") for line in handle if line.strip()}
    slack = read_slack(options.slack) if options.slack else {}
    patch = Patch(synth, layout, new_flops, avoid, slack, options.margin)
    if options.avoid_pins:
        with open(options.avoid_pins) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if len(words) != 2:
                    fail(f"{options.avoid_pins}: '{line.strip()}' is not 'instance pin'")
                instance = words[0].replace("\\", "")
                if (instance, words[1]) not in layout.inputs:
                    fail(f"{options.avoid_pins}: {instance}/{words[1]} is no input pin of the layout")
                patch.avoid_pins.add((instance, words[1]))
    for instance in new_flops:
        master, pins = synth_netlist.instances[instance]
        siblings = sorted(other for other, (_, other_pins) in synth_netlist.instances.items()
                          if other != instance and other in layout_netlist.instances
                          and other_pins.get("CLK") == pins["CLK"])
        if not siblings:
            fail(f"{instance} shares its clock with no register of the layout")
        patch.edits.append(("flop", instance, master))
        patch.edits.append(("clock", instance, *siblings))
    for instance in new_flops:
        master, pins = synth_netlist.instances[instance]
        for pin, bits in pins.items():
            if pin == "CLK" or not bits:
                continue
            if cells[master].direction[pin] == "output":
                patch.flop_output(instance, pin)
            else:
                patch.edits.append(("pin", instance, pin, patch.copy(synth_netlist.net(bits[0]))))

    # Changed endpoints, each at its cheapest pin
    for endpoint in changed:
        layout_net = layout_ends[endpoint]
        wanted = synth.value(synth_ends[endpoint])
        pairs = [("synth", net) for net in synth_cone(synth, synth_ends[endpoint])] + \
                [("layout", layout.outputs[(cell, pin)]) for cell in cone(layout, layout_net)
                 for pin in layout_netlist.instances[cell][1] if (cell, pin) in layout.outputs]
        best = rectify(patch, endpoint, layout_net, wanted, pairs)
        if endpoint.startswith("port "):
            target = port_target(layout, endpoint[5:], patch.avoid)
        else:
            target = tuple(endpoint.rsplit("/", 1))
        whole = patch.cone_cost(synth_ends[endpoint])[0]
        if best is not None and best[0] < whole:
            cost, instance, pin, join, found = best
            if found[0] == "net":
                _, net, invert = found
                source = patch.copy(net)
            else:
                _, gate, first, second, invert = found
                source = patch.join(JOINS[gate], patch.source(first), patch.source(second))
            if invert:
                source = patch.invert(source)
            if join != "direct":
                source = patch.join(JOINS[join], ("layout", layout.inputs[(instance, pin)]), source)
            patch.edits.append(("move", instance, pin, source))
            print(f"  {endpoint}: {instance}/{pin} takes a new source ({join}), {cost} gates")
        else:
            patch.edits.append(("move", *target, patch.copy(synth_ends[endpoint])))
            print(f"  {endpoint}: whole cone, {whole} gates")

    # Check on fresh patterns
    global SALT
    SALT = "check"
    check_synth = Design(synth_netlist, cells, held)
    check_layout = Design(patched(layout_netlist, patch), cells, held)
    ends = check_layout.endpoints()
    wrong = []
    for endpoint, net in sorted(check_synth.endpoints().items()):
        if any(fnmatch.fnmatchcase(endpoint, item) for item in options.inserted):
            continue
        if endpoint not in ends or check_synth.value(net) != check_layout.value(ends[endpoint]):
            wrong.append(endpoint)
    if wrong:
        fail(f"{len(wrong)} endpoints of the patched layout differ from the synthesis, first {wrong[:3]}")
    print(f"Check: every endpoint of the patched layout agrees with the synthesis")

    with open(options.out, "w") as handle:
        handle.write("# Edits of the policy ECO, written by policy_patch.py\n")
        handle.write("\n".join(patch.text()) + "\n")
    print(f"Added {len(patch.cells)} gates and {len(new_flops)} flops, {patch.nets} new nets, "
          f"{len(patch.buffered)} buffers on nets with less than {options.margin:g} ps of slack")
    by_master = {}
    for _, master in patch.cells:
        by_master[master] = by_master.get(master, 0) + 1
    for master, count in sorted(by_master.items()):
        print(f"  {count:3d} {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
