#------------------------------------------------------------------------------
# rules.py  Rule records and linear priority search
#------------------------------------------------------------------------------

from dataclasses import dataclass
from typing import Optional

from model.fields import Result, pack_result, unpack_key

#------------------------------------------------------------------------------
# Rule record
#------------------------------------------------------------------------------

@dataclass(frozen=True)
class Rule:
    source:           tuple
    destination:      tuple
    source_port:      tuple
    destination_port: tuple
    protocol:         Optional[int]
    dscp:             Optional[int]
    flags:            Optional[int]
    ingress:          Optional[int]
    action:           int

    def box(self):
        return (self.source, self.destination, self.source_port,
                self.destination_port, self.protocol, self.dscp, self.flags,
                self.ingress)


def prefix_bounds(prefix, width=32):
    value, length = prefix
    span = 1 << (width - length)
    low = value & ~(span - 1) & ((1 << width) - 1)
    return low, low + span - 1


def normal_prefix(value, length, width=32):
    low, _ = prefix_bounds((value, length), width)
    return low, length

#------------------------------------------------------------------------------
# Matching
#------------------------------------------------------------------------------

def in_prefix(prefix, address, width=32):
    value, length = prefix
    shift = width - length
    return (address >> shift) == (value >> shift)


def in_range(port_range, port):
    low, high = port_range
    return low <= port <= high


def field_matches(value, key_value):
    return value is None or value == key_value


def rule_matches(rule, key):
    return (in_prefix(rule.source, key.source)
            and in_prefix(rule.destination, key.destination)
            and in_range(rule.source_port, key.source_port)
            and in_range(rule.destination_port, key.destination_port)
            and field_matches(rule.protocol, key.protocol)
            and field_matches(rule.dscp, key.dscp)
            and field_matches(rule.flags, key.flags)
            and field_matches(rule.ingress, key.ingress))


def covers(outer, inner):
    if outer.source[1] > inner.source[1]:
        return False
    if outer.destination[1] > inner.destination[1]:
        return False
    if not in_prefix(outer.source, inner.source[0]):
        return False
    if not in_prefix(outer.destination, inner.destination[0]):
        return False
    if not (outer.source_port[0] <= inner.source_port[0]
            and inner.source_port[1] <= outer.source_port[1]):
        return False
    if not (outer.destination_port[0] <= inner.destination_port[0]
            and inner.destination_port[1] <= outer.destination_port[1]):
        return False
    for outer_value, inner_value in ((outer.protocol, inner.protocol),
                                     (outer.dscp, inner.dscp),
                                     (outer.flags, inner.flags),
                                     (outer.ingress, inner.ingress)):
        if outer_value is not None and outer_value != inner_value:
            return False
    return True

#------------------------------------------------------------------------------
# Linear priority search
#------------------------------------------------------------------------------

def first_match(rules, key):
    for number, rule in enumerate(rules):
        if rule_matches(rule, key):
            return number
    return None


def classify_linear(rules, default_action, key_value):
    key = unpack_key(key_value)
    number = first_match(rules, key)
    if number is None:
        result = Result(key.tag, 0, 0, default_action, 0)
    else:
        result = Result(key.tag, 1, number, rules[number].action, 0)
    return pack_result(result)

#------------------------------------------------------------------------------
# Port range expansion
#------------------------------------------------------------------------------

def range_to_prefixes(low, high, width=16):
    prefixes = []
    while low <= high:
        size = low & -low if low else 1 << width
        while low + size - 1 > high:
            size >>= 1
        prefixes.append((low, width - size.bit_length() + 1))
        low += size
    return prefixes

#------------------------------------------------------------------------------
# Text format
#------------------------------------------------------------------------------

def dotted(address):
    return ".".join(str((address >> shift) & 0xFF) for shift in (24, 16, 8, 0))


def format_rule(number, rule):
    def exact(value, width):
        if value is None:
            return "0x00/0x00"
        return f"0x{value:02X}/0x{(1 << width) - 1:02X}"

    return (f"@{dotted(rule.source[0])}/{rule.source[1]}"
            f"\t{dotted(rule.destination[0])}/{rule.destination[1]}"
            f"\t{rule.source_port[0]} : {rule.source_port[1]}"
            f"\t{rule.destination_port[0]} : {rule.destination_port[1]}"
            f"\t{exact(rule.protocol, 8)}"
            f"\t{exact(rule.dscp, 6)}"
            f"\t{exact(rule.flags, 6)}"
            f"\t{exact(rule.ingress, 6)}"
            f"\t0x{rule.action:08X}"
            f"\t# {number}")
