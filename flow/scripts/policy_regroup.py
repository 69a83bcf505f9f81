#!/usr/bin/env python3
#-------------------------------------------------------------------------------
# policy_regroup.py  Base grouping for the synthesis' parity trees
#-------------------------------------------------------------------------------
# A new synthesis groups a wide XOR tree anew after any change elsewhere in the
# design, and equivalence cannot match two groupings of one parity: the action
# parity over 128 SRAM bits left 45 registers undecided (R28). Each tree of the
# synthesis whose leaves form a tree of the base's synthesis is rebuilt here with
# the base's grouping, which the routed base still has.

import argparse
import glob
import re
import sys

import policy_patch as patch

MASK = patch.MASK

# A narrower tree is decided whatever its grouping: two random groupings of 20
# leaves were decided at once under the sign-off's 50,000 conflicts, and of 24
# leaves were left open.
LEAVES = 16


def fail(message):
    print(f"POLICY REGROUP FAIL: {message}")
    sys.exit(1)


#-------------------------------------------------------------------------------
# Parity trees
#-------------------------------------------------------------------------------
# A cell with inputs A and B whose output is their XOR or XNOR
def parity_masters(cells):
    kinds = {}
    for name, cell in cells.items():
        inputs = sorted(pin for pin, direction in cell.direction.items() if direction == "input")
        outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
        if cell.sequential or inputs != ["A", "B"] or outputs != ["Y"] or "Y" not in cell.function:
            continue
        compiled = patch.compile_function(cell, "Y")
        if compiled is None:
            continue
        order, function = compiled
        table = function(*[{"A": 0b1100, "B": 0b1010}[pin] for pin in order]) & 0b1111
        if table in (0b0110, 0b1001):
            kinds[name] = int(table == 0b1001)
    return kinds


def twin(master, kinds):
    """The master of the same drive and threshold with the other polarity."""
    other = master.replace("XNOR2", "XOR2") if "XNOR2" in master else master.replace("XOR2", "XNOR2")
    if other == master or kinds.get(other) != 1 - kinds[master]:
        fail(f"{master} has no twin of the other polarity")
    return other


class Tree:
    def __init__(self, root, cells, leaves, children):
        self.root     = root
        self.cells    = cells
        self.leaves   = leaves
        self.children = children


# A tree is a cone of parity cells whose inner nets each have one load, the
# next cell of the tree. Its root drives anything else, or more than one load.
def trees(design, kinds):
    netlist = design.netlist
    parity = {name for name, (master, _) in netlist.instances.items() if master in kinds}

    def inner(net):
        loads = design.loads.get(net, [])
        return len(loads) == 1 and loads[0][0] in parity and loads[0][1] in ("A", "B")

    found = []
    for name in sorted(parity):
        if inner(design.outputs[(name, "Y")]):
            continue
        cells, leaves, children, stack = [], [], {}, [name]
        while stack:
            cell = stack.pop()
            cells.append(cell)
            children[cell] = []
            for pin in ("A", "B"):
                net = design.inputs[(cell, pin)]
                driver = design.driver.get(net)
                if driver and driver[0] in parity and inner(net):
                    children[cell].append(("cell", driver[0]))
                    stack.append(driver[0])
                else:
                    children[cell].append(("leaf", net))
                    leaves.append(net)
        found.append(Tree(name, cells, leaves, children))
    return found


# Leaves are told apart by their value patterns, a leaf and its complement alike
def leaf_key(design, net):
    value = design.value(net)
    return min(value, ~value & MASK), int(value != min(value, ~value & MASK))


def grouping(design, tree):
    groups = set()

    def walk(cell):
        keys = set()
        for kind, item in tree.children[cell]:
            keys |= walk(item) if kind == "cell" else {leaf_key(design, item)[0]}
        groups.add(frozenset(keys))
        return keys

    walk(tree.root)
    return groups


#-------------------------------------------------------------------------------
# Rebuild
#-------------------------------------------------------------------------------
class Rebuild:
    def __init__(self, synth, kinds):
        self.synth   = synth
        self.kinds   = kinds
        self.removed = set()
        self.added   = []
        self.nets    = 0

    def new_net(self):
        self.nets += 1
        return f"regroup_net_{self.nets}"

    # The new tree reads each leaf of the synthesis once, as the old one did, so
    # the two roots differ at most by a constant, which the patterns settle.
    def tree(self, fresh, base_design, base):
        leaves = {}
        for net in fresh.leaves:
            key, polarity = leaf_key(self.synth, net)
            leaves[key] = (net, polarity)
        cells = []
        values = {}

        def build(cell):
            master = base_design.netlist.instances[cell][0]
            flip = 0
            pins = {}
            for pin, (kind, item) in zip(("A", "B"), base.children[cell]):
                if kind == "cell":
                    pins[pin] = build(item)
                else:
                    key, polarity = leaf_key(base_design, item)
                    net, fresh_polarity = leaves[key]
                    pins[pin] = ("net", net)
                    flip ^= polarity ^ fresh_polarity
            if flip:
                master = twin(master, self.kinds)
            output = ("new", self.new_net())
            cells.append([master, pins, output])
            first, second = (values[pins[pin]] if pins[pin][0] == "new" else self.synth.value(pins[pin][1])
                             for pin in ("A", "B"))
            values[output] = (first ^ second ^ (MASK if self.kinds[master] else 0)) & MASK
            return output

        root = build(base.root)
        wanted = self.synth.value(self.synth.outputs[(fresh.root, "Y")])
        if values[root] != wanted:
            if values[root] != ~wanted & MASK:
                fail(f"the tree at {fresh.root} is no parity of its leaves")
            cells[-1][0] = twin(cells[-1][0], self.kinds)
        cells[-1][2] = ("net", self.synth.outputs[(fresh.root, "Y")])
        self.removed |= set(fresh.cells)
        self.added += cells


#-------------------------------------------------------------------------------
# Netlist text
#-------------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN      = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


# Removed cells leave their pins' text, so that the new cells name every leaf
# and root as the synthesis wrote it.
def rewrite(path, synth, rebuild, out):
    with open(path) as handle:
        lines = handle.read().split("\n")
    kept, texts, pending, cell = [], {}, [], None
    for line in lines:
        if cell is not None:
            match = PIN.match(line)
            if match:
                net = synth.netlist.net(synth.netlist.instances[cell][1][match.group(1)][0])
                texts[net] = match.group(2)
            if line.strip() == ");":
                cell = None
            continue
        if line.strip().startswith("(*") and line.strip().endswith("*)"):
            pending.append(line)
            continue
        match = INSTANCE.match(line)
        if match and match.group(2).lstrip("\\") in rebuild.removed:
            cell = match.group(2).lstrip("\\")
            pending = []
            continue
        kept += pending + [line]
        pending = []
    kept += pending

    def text(source):
        kind, name = source
        return name if kind == "new" else texts[name]

    body = [f"  wire regroup_net_{number};" for number in range(1, rebuild.nets + 1)]
    for number, (master, pins, output) in enumerate(rebuild.added, 1):
        body += [f"  {master} regroup_gate_{number} (",
                 f"    .A({text(pins['A'])}),",
                 f"    .B({text(pins['B'])}),",
                 f"    .Y({text(output)})",
                 "  );"]
    end = max(index for index, line in enumerate(kept) if line.strip() == "endmodule")
    with open(out, "w") as handle:
        handle.write("\n".join(kept[:end] + body + kept[end:]))


#-------------------------------------------------------------------------------
# Check
#-------------------------------------------------------------------------------
def check(synth, written, cells, held):
    result = patch.Design(patch.Netlist(written), cells, held)
    ends = result.endpoints()
    wrong = [end for end, net in sorted(synth.endpoints().items())
             if end not in ends or synth.value(net) != result.value(ends[end])]
    if wrong:
        fail(f"{len(wrong)} endpoints of {written} differ from the synthesis, first {wrong[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Rebuilds the synthesis' parity trees with the base synthesis' grouping.")
    parser.add_argument("--synth", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--base", required=True, help="synthesis of the base RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or globs, one corner")
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE", help="input ports held at a constant")
    parser.add_argument("--out", required=True, help="netlist to write")
    options = parser.parse_args()

    cells = {}
    paths = sorted({path for item in options.liberty for path in glob.glob(item)})
    if not paths:
        fail("no Liberty file found")
    for path in paths:
        patch.read_liberty(path, cells)
    held = {}
    for item in options.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    kinds = parity_masters(cells)

    synth = patch.Design(patch.Netlist(options.synth), cells, held)
    base = patch.Design(patch.Netlist(options.base), cells, held)

    # Base trees by their leaves
    by_leaves = {}
    for tree in trees(base, kinds):
        keys = [leaf_key(base, net)[0] for net in tree.leaves]
        if len(tree.leaves) >= LEAVES and len(set(keys)) == len(keys):
            by_leaves[frozenset(keys)] = tree

    # Synthesis trees
    rebuild = Rebuild(synth, kinds)
    wide = [tree for tree in trees(synth, kinds) if len(tree.leaves) >= LEAVES]
    for tree in wide:
        keys = [leaf_key(synth, net)[0] for net in tree.leaves]
        match = by_leaves.get(frozenset(keys)) if len(set(keys)) == len(keys) else None
        if match is None:
            print(f"  {tree.root}: {len(tree.leaves)} leaves, no base tree on them")
        elif grouping(synth, tree) == grouping(base, match):
            print(f"  {tree.root}: {len(tree.leaves)} leaves, grouped as in the base")
        else:
            rebuild.tree(tree, base, match)
            print(f"  {tree.root}: {len(tree.leaves)} leaves, takes the grouping of {match.root} of the base")
    print(f"Parity trees of {LEAVES} leaves or more: {len(wide)}, {len(rebuild.removed)} cells replaced "
          f"by {len(rebuild.added)}")

    rewrite(options.synth, synth, rebuild, options.out)
    check(synth, options.out, cells, held)
    print(f"Check: every endpoint of {options.out} agrees with the synthesis")
    return 0


if __name__ == "__main__":
    sys.exit(main())
