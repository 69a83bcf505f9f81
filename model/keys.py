#------------------------------------------------------------------------------
# keys.py  Key drawing for rule hits, edges and misses
#------------------------------------------------------------------------------

import random

from model.fields import Key, pack_key
from model.rules import first_match, prefix_bounds


class KeySampler:

    def __init__(self, rules, seed):
        self.rules = rules
        self.rng   = random.Random(seed)

        # Values named by any rule
        self.protocols = sorted({r.protocol for r in rules if r.protocol is not None})
        self.dscps     = sorted({r.dscp for r in rules if r.dscp is not None})
        self.flags     = sorted({r.flags for r in rules if r.flags is not None})
        self.ingresses = sorted({r.ingress for r in rules if r.ingress is not None})

    #--------------------------------------------------------------------------
    # Field values
    #--------------------------------------------------------------------------

    def address(self, prefix):
        low, high = prefix_bounds(prefix)
        return self.rng.randint(low, high)

    def port(self, port_range):
        return self.rng.randint(*port_range)

    def small_field(self, value, named, bits):
        if value is not None:
            return value
        if named and self.rng.random() < 0.5:
            return self.rng.choice(named)
        return self.rng.getrandbits(bits)

    def protocol(self, value):
        if value is not None:
            return value
        choices = self.protocols + [6, 17]
        if self.rng.random() < 0.7:
            return self.rng.choice(choices)
        return self.rng.getrandbits(8)

    #--------------------------------------------------------------------------
    # Keys
    #--------------------------------------------------------------------------

    def inside(self, rule):
        return Key(source=self.address(rule.source),
                   destination=self.address(rule.destination),
                   source_port=self.port(rule.source_port),
                   destination_port=self.port(rule.destination_port),
                   protocol=self.protocol(rule.protocol),
                   dscp=self.small_field(rule.dscp, self.dscps, 6),
                   flags=self.small_field(rule.flags, self.flags, 6),
                   ingress=self.small_field(rule.ingress, self.ingresses, 6),
                   tag=0)

    def winner(self, number, attempts=64):
        rule = self.rules[number]
        key  = self.inside(rule)
        for _ in range(attempts):
            if first_match(self.rules, key) == number:
                break
            key = self.inside(rule)
        return key

    def edge(self, rule):
        # Edge keys sit on the first or last value of a field, or just
        # outside it, so trie boundaries and range ends are exercised.
        key   = self.inside(rule)
        field = self.rng.choice(("source", "destination", "source_port",
                                 "destination_port"))
        if field in ("source", "destination"):
            low, high = prefix_bounds(getattr(rule, field))
            limit     = 0xFFFFFFFF
        else:
            low, high = getattr(rule, field)
            limit     = 0xFFFF
        value = self.rng.choice((low, high, low - 1, high + 1))
        value = min(max(value, 0), limit)
        return key._replace(**{field: value})

    def random_key(self):
        return Key(source=self.rng.getrandbits(32),
                   destination=self.rng.getrandbits(32),
                   source_port=self.rng.getrandbits(16),
                   destination_port=self.rng.getrandbits(16),
                   protocol=self.protocol(None),
                   dscp=self.small_field(None, self.dscps, 6),
                   flags=self.small_field(None, self.flags, 6),
                   ingress=self.small_field(None, self.ingresses, 6),
                   tag=0)

    def mixed(self, per_rule=1, edges=1, randoms=0, limit=None):
        keys = []
        for number in range(len(self.rules)):
            keys += [self.winner(number) for _ in range(per_rule)]
            keys += [self.edge(self.rules[number]) for _ in range(edges)]
        keys += [self.random_key() for _ in range(randoms)]
        self.rng.shuffle(keys)
        if limit is not None:
            keys = keys[:limit]
        return keys


def tagged(keys):
    return [pack_key(key._replace(tag=line % 64)) for line, key in enumerate(keys)]
