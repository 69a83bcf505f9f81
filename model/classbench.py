#------------------------------------------------------------------------------
# classbench.py  ClassBench-style rule set generator
#------------------------------------------------------------------------------

import random
from dataclasses import dataclass, field, replace

from model.rules import Rule, covers, normal_prefix

#------------------------------------------------------------------------------
# Statistics
#------------------------------------------------------------------------------

# Slides are those of "Towards a Packet Classification Benchmark". Port
# classes follow slide 18 (Parameter Files). The slide prints the lower bound
# of WR2 as 1023, and 1024 is used here because slide 8 (Understanding Filter
# Composition) puts the ephemeral range at 1024 to 65535. AR and EM take their
# values from the profile's pools of arbitrary ranges and exact ports.
PORT_CLASSES = {
    "WC":  (0, 65535),
    "WR1": (0, 1023),
    "WR2": (1024, 65535),
}

# Joint prefix lengths are drawn as in slide 13 (Joint Prefix Length
# Distributions (2)): a total length first, then the source length within
# that total. Slide 12 shows the spikes on the edges of the joint
# distribution, with /0 and /32 common. The talk gives the shape only, so
# the weights below are set for this design.
TOTAL_LENGTH = {
    64: 0.20,
    56: 0.14,
    48: 0.12,
    40: 0.10,
    32: 0.22,
    24: 0.10,
    16: 0.07,
    8:  0.03,
    0:  0.02,
}

SOURCE_LENGTH = {
    64: ((32, 1.00),),
    56: ((24, 0.50), (32, 0.50)),
    48: ((16, 0.40), (32, 0.40), (24, 0.20)),
    40: ((8,  0.35), (32, 0.35), (16, 0.15), (24, 0.15)),
    32: ((0,  0.40), (32, 0.40), (16, 0.20)),
    24: ((0,  0.45), (24, 0.45), (8,  0.05), (16, 0.05)),
    16: ((0,  0.45), (16, 0.45), (8,  0.10)),
    8:  ((0,  0.50), (8,  0.50)),
    0:  ((0,  1.00),),
}

# Protocol specifications after slide 18, which draws a protocol first and
# then a port pair class for that protocol. Slide 8 notes that TCP and UDP
# dominate. DSCP, TCP flags and ingress port are tied to a protocol here,
# because the misc crossproduct has room for 16 labels only. None stands for
# a wildcard.
APPLICATION_MIX = (
    ((6,    None, None, None), 0.58),
    ((17,   None, None, None), 0.25),
    ((1,    None, None, None), 0.06),
    ((None, None, None, None), 0.05),
    ((6,    None, 0x02, None), 0.03),
    ((17,   46,   None, None), 0.03),
)

# Port pair classes, (source class, destination class), per protocol after
# slide 18. Only 9 of the 25 pair classes are used, because every class that
# splits the source port space multiplies the port-pair labels.
PORT_PAIR_MIX = {
    6:  {("WC",  "EM"):  0.52,
         ("WC",  "AR"):  0.10,
         ("WC",  "WC"):  0.10,
         ("WC",  "WR1"): 0.04,
         ("WC",  "WR2"): 0.06,
         ("WR2", "EM"):  0.12,
         ("WR2", "WR2"): 0.02,
         ("EM",  "WR2"): 0.03,
         ("AR",  "WC"):  0.01},
    17: {("WC",  "EM"):  0.60,
         ("WC",  "AR"):  0.08,
         ("WC",  "WC"):  0.12,
         ("WC",  "WR1"): 0.04,
         ("WC",  "WR2"): 0.06,
         ("WR2", "EM"):  0.10},
}

# Action opcodes: permit, deny, trap and code 3
ACTION_MIX = (
    (0, 0.55),
    (1, 0.25),
    (2, 0.15),
    (3, 0.05),
)

#------------------------------------------------------------------------------
# Profile
#------------------------------------------------------------------------------

@dataclass
class Profile:
    rules:                int
    address_pairs:        int
    source_prefixes:      int
    destination_prefixes: int
    exact_ports:          tuple = (80, 443, 53, 22, 25, 123)
    arbitrary_ranges:     tuple = ((6000, 6063), (137, 139))
    application_mix:      tuple = APPLICATION_MIX
    port_pair_mix:        dict  = field(default_factory=lambda: PORT_PAIR_MIX)
    nest_share:           float = 0.6
    smoothing:            int   = 1
    order_jitter:         float = 3.0
    pair_skew:            float = 0.8

#------------------------------------------------------------------------------
# Address prefixes
#------------------------------------------------------------------------------

def weighted(rng, pairs):
    values, weights = zip(*pairs)
    return rng.choices(values, weights)[0]


def smoothed_lengths(rng, source, destination, smoothing):
    # Binomial spreading of a spike by up to `smoothing` bits of Manhattan
    # distance, after slide 22 (Smoothing Adjustment).
    steps = sum(rng.random() < 0.5 for _ in range(2 * smoothing)) - smoothing
    for _ in range(abs(steps)):
        delta = 1 if steps > 0 else -1
        if rng.random() < 0.5:
            source = min(32, max(0, source + delta))
        else:
            destination = min(32, max(0, destination + delta))
    return source, destination


class PrefixPool:

    def __init__(self, rng, capacity, nest_share):
        self.rng        = rng
        self.capacity   = capacity
        self.nest_share = nest_share
        self.prefixes   = []

    def draw(self, length):
        if length == 0:
            return (0, 0)

        same = [p for p in self.prefixes if p[1] == length]
        if same and (len(self.prefixes) >= self.capacity or self.rng.random() < 0.5):
            return self.rng.choice(same)

        if len(self.prefixes) >= self.capacity:
            nearest = min(abs(p[1] - length) for p in self.prefixes)
            return self.rng.choice([p for p in self.prefixes
                                    if abs(p[1] - length) == nearest])

        # Nesting under a shorter prefix gives the containment measured by
        # the skew metric of slides 14 and 15 (Skew Definition, Skew
        # Distributions).
        parents = [p for p in self.prefixes if 0 < p[1] < length]
        if parents and self.rng.random() < self.nest_share:
            parent = self.rng.choice(parents)
            value  = parent[0] | self.rng.getrandbits(32 - parent[1])
        else:
            value = self.rng.getrandbits(32)
        prefix = normal_prefix(value, length)
        if prefix not in self.prefixes:
            self.prefixes.append(prefix)
        return prefix

#------------------------------------------------------------------------------
# Rule fields
#------------------------------------------------------------------------------

def port_value(rng, profile, name):
    if name == "EM":
        port = rng.choice(profile.exact_ports)
        return (port, port)
    if name == "AR":
        return rng.choice(profile.arbitrary_ranges)
    return PORT_CLASSES[name]


def port_pair(rng, profile, protocol):
    if protocol not in profile.port_pair_mix:
        return PORT_CLASSES["WC"], PORT_CLASSES["WC"]
    source, destination = weighted(rng, profile.port_pair_mix[protocol].items())
    return port_value(rng, profile, source), port_value(rng, profile, destination)


def action_word(rng):
    return (weighted(rng, ACTION_MIX) << 30) | rng.getrandbits(30)


def scope(rule):
    # Scope after slide 10 (Scope Definition), log2 of the volume, with the
    # DSCP, flags and ingress port fields added to the 5-tuple.
    bits  = (32 - rule.source[1]) + (32 - rule.destination[1])
    bits += (rule.source_port[1] - rule.source_port[0] + 1).bit_length() - 1
    bits += (rule.destination_port[1] - rule.destination_port[0] + 1).bit_length() - 1
    bits += 8 if rule.protocol is None else 0
    bits += sum(6 for value in (rule.dscp, rule.flags, rule.ingress) if value is None)
    return bits

#------------------------------------------------------------------------------
# Generator
#------------------------------------------------------------------------------

def generate(profile, seed):
    rng          = random.Random(seed)
    sources      = PrefixPool(rng, profile.source_prefixes, profile.nest_share)
    destinations = PrefixPool(rng, profile.destination_prefixes, profile.nest_share)

    # Address pairs
    pairs = []
    for _ in range(profile.address_pairs * 4):
        if len(pairs) == profile.address_pairs:
            break
        total         = weighted(rng, TOTAL_LENGTH.items())
        source_length = weighted(rng, SOURCE_LENGTH[total])
        lengths       = smoothed_lengths(rng, source_length, total - source_length,
                                         profile.smoothing)
        pair = (sources.draw(lengths[0]), destinations.draw(lengths[1]))
        if pair not in pairs:
            pairs.append(pair)
    pair_weights = [1.0 / (rank + 1) ** profile.pair_skew for rank in range(len(pairs))]

    # Rules
    drafts = []
    for _ in range(profile.rules):
        source, destination = rng.choices(pairs, pair_weights)[0]
        protocol, dscp, flags, ingress = weighted(rng, profile.application_mix)
        source_port, destination_port  = port_pair(rng, profile, protocol)
        drafts.append(Rule(source=source,
                           destination=destination,
                           source_port=source_port,
                           destination_port=destination_port,
                           protocol=protocol,
                           dscp=dscp,
                           flags=flags,
                           ingress=ingress,
                           action=action_word(rng)))

    # Priority order and redundancy removal, after slide 20 (Synthetic
    # Database Generator), so the set may end up below its target size.
    order = sorted(drafts, key=lambda r: scope(r) + rng.uniform(0, profile.order_jitter))
    rules = []
    for rule in order:
        if not any(covers(kept, rule) for kept in rules):
            rules.append(rule)

    default_action = action_word(rng)
    actions        = {rule.action for rule in rules}
    while default_action in actions:
        default_action = action_word(rng)
    return rules, default_action


def with_action(rules, number, action):
    changed         = list(rules)
    changed[number] = replace(changed[number], action=action)
    return changed
