#------------------------------------------------------------------------------
# compiler.py  Rule set to table image compiler
#------------------------------------------------------------------------------

from dataclasses import dataclass, field

from model.fields import (
    SA_HI, SA_LO, DA_HI, DA_LO, SP_TRIE, DP_TRIE, ADDR_PAIR, PORT_PAIR,
    FINAL0, ACTION, PROTOCOL, DSCP, FLAGS, PORT, MISC,
    REG_CONTROL, REG_DEFAULT_ACTION, LABEL_BITS, TRIE_NODES_PER_LEVEL,
    FINAL_INDEX_BITS, SPLIT_MIN, SPLIT_MAX, MAX_RULES, TABLE_NAMES,
    table_command, register_command, control_value, parity, with_parity)
from model.rules import range_to_prefixes


class TableOverflow(Exception):

    def __init__(self, name, needed, available):
        super().__init__(f"{name} exhausted: {needed} needed, "
                         f"{available} available")
        self.name      = name
        self.needed    = needed
        self.available = available


@dataclass
class Compiled:
    commands:       list
    split:          tuple
    default_action: int
    winners:        list = field(default_factory=list)
    counts:         dict = field(default_factory=dict)

#------------------------------------------------------------------------------
# Leaf-pushed 4-bit tries
#------------------------------------------------------------------------------

@dataclass
class Trie:
    levels:  list
    classes: list


def build_trie(prefix_masks, width, table_names, label_name):
    depth    = width // 4
    levels   = [[] for _ in range(depth)]
    current  = [(0, 0, sorted(prefix_masks.items()))]

    for level in range(depth):
        covered_bits = 4 * (level + 1)
        shift        = width - covered_bits
        following    = []

        for base, inherited, inside in current:
            entries = []
            for nibble in range(16):
                value  = (base << 4) | nibble
                mask   = inherited
                deeper = []
                for (prefix, length), rule_mask in inside:
                    if length <= covered_bits:
                        if (prefix >> (width - length)) == (value >> (covered_bits - length)):
                            mask |= rule_mask
                    elif (prefix >> shift) == value:
                        deeper.append(((prefix, length), rule_mask))
                if deeper:
                    entries.append((False, len(following)))
                    following.append((value, mask, deeper))
                else:
                    entries.append((True, mask))
            levels[level].append(entries)

        if len(following) > TRIE_NODES_PER_LEVEL:
            name = table_names[0] if level + 1 < 4 else table_names[1]
            raise TableOverflow(name, len(following), TRIE_NODES_PER_LEVEL)
        current = following

    # Labels in walk order
    labels  = {}
    classes = []
    for nodes in levels:
        for entries in nodes:
            for is_leaf, value in entries:
                if is_leaf and value not in labels:
                    labels[value] = len(classes)
                    classes.append(value)
    check_labels(label_name, len(classes))

    for nodes in levels:
        for entries in nodes:
            for i, (is_leaf, value) in enumerate(entries):
                if is_leaf:
                    entries[i] = (True, labels[value])

    return Trie(levels, classes)


def trie_words(trie, tables):
    words = []
    for level, nodes in enumerate(trie.levels):
        table = tables[0] if level < 4 else tables[1]
        for node, entries in enumerate(nodes):
            word = 0
            for i, (is_leaf, payload) in enumerate(entries):
                entry = (0x40 if is_leaf else 0) | payload
                word |= with_parity(entry, 7) << (8 * i)
            words.append((table, ((level % 4) << 6) | node, word))
    return words


def address_masks(rules, attribute):
    masks = {}
    for number, rule in enumerate(rules):
        key = getattr(rule, attribute)
        masks[key] = masks.get(key, 0) | (1 << number)
    return masks


def port_masks(rules, attribute):
    masks = {}
    for number, rule in enumerate(rules):
        low, high = getattr(rule, attribute)
        for prefix in range_to_prefixes(low, high):
            masks[prefix] = masks.get(prefix, 0) | (1 << number)
    return masks

#------------------------------------------------------------------------------
# Label helpers
#------------------------------------------------------------------------------

def check_labels(name, count):
    available = 1 << LABEL_BITS[name]
    if count > available:
        raise TableOverflow(name, count, available)


def label_width(count):
    return max(SPLIT_MIN, (count - 1).bit_length())


def value_labels(rules, attribute, values, name):
    wildcard = 0
    exact    = {}
    for number, rule in enumerate(rules):
        value = getattr(rule, attribute)
        if value is None:
            wildcard |= 1 << number
        else:
            exact[value] = exact.get(value, 0) | (1 << number)

    labels   = {}
    classes  = []
    by_value = []
    for value in range(values):
        mask = wildcard | exact.get(value, 0)
        if mask not in labels:
            labels[mask] = len(classes)
            classes.append(mask)
        by_value.append(labels[mask])
    check_labels(name, len(classes))
    return by_value, classes


def cross_labels(left, right, name):
    labels = {}
    table  = {}
    for i, left_mask in enumerate(left):
        for j, right_mask in enumerate(right):
            mask = left_mask & right_mask
            if mask not in labels:
                labels[mask] = len(labels)
            table[i, j] = labels[mask]
    check_labels(name, len(labels))
    classes = [0] * len(labels)
    for mask, label in labels.items():
        classes[label] = mask
    return table, classes

#------------------------------------------------------------------------------
# Final index split
#------------------------------------------------------------------------------

def choose_split(ap_count, pp_count, mi_count, forced=None):
    needed = [label_width(ap_count), label_width(pp_count), label_width(mi_count)]
    if forced is not None:
        for name, need, width in zip(("AP", "PP", "MI"), needed, forced):
            if need > width:
                raise TableOverflow("final", f"{name} {need} bits", f"{width} bits")
        return tuple(forced)

    spare = FINAL_INDEX_BITS - sum(needed)
    if spare < 0:
        raise TableOverflow("final", f"{sum(needed)} index bits",
                            f"{FINAL_INDEX_BITS} index bits")

    # Spare bits go to p first and then to a. Neither opens gaps inside the
    # (PP, MI) part of the index, so the final word count stays the same, and
    # a wider p moves part of the AP labels up into final1.
    split = list(needed)
    for i in (1, 0, 2):
        grant     = min(spare, SPLIT_MAX - split[i])
        split[i] += grant
        spare    -= grant
    return tuple(split)


def final_index(ap, pp, mi, split):
    a, p, m = split
    index = ((ap & ((1 << a) - 1)) << (p + m)
             | (pp & ((1 << p) - 1)) << m
             | (mi & ((1 << m) - 1)))
    return index & ((1 << FINAL_INDEX_BITS) - 1)

#------------------------------------------------------------------------------
# Word packing
#------------------------------------------------------------------------------

def pack_entries(entries, entry_bits, per_word):
    words = {}
    for index, entry in entries.items():
        word     = index // per_word
        position = index % per_word
        words[word] = words.get(word, 0) | (entry << (entry_bits * position))
    return words


def flop_words(labels_by_entry):
    return pack_entries(dict(enumerate(labels_by_entry)), 4, 32)

#------------------------------------------------------------------------------
# Compiler
#------------------------------------------------------------------------------

def compile_rules(rules, default_action, split=None):
    if len(rules) > MAX_RULES:
        raise TableOverflow("action", len(rules), MAX_RULES)

    # Tries
    sa = build_trie(address_masks(rules, "source"), 32, ("sa_hi", "sa_lo"), "SA")
    da = build_trie(address_masks(rules, "destination"), 32, ("da_hi", "da_lo"), "DA")
    sp = build_trie(port_masks(rules, "source_port"), 16, ("sp_trie", "sp_trie"), "SP")
    dp = build_trie(port_masks(rules, "destination_port"), 16, ("dp_trie", "dp_trie"), "DP")

    # Flop tables and misc crossproduct
    pr_by_value, pr_classes = value_labels(rules, "protocol", 256, "PR")
    ds_by_value, ds_classes = value_labels(rules, "dscp", 64, "DS")
    fl_by_value, fl_classes = value_labels(rules, "flags", 64, "FL")
    ip_by_value, ip_classes = value_labels(rules, "ingress", 64, "IP")

    mi_labels  = {}
    mi_classes = []
    mi_entries = {}
    for pr, pr_mask in enumerate(pr_classes):
        for ds, ds_mask in enumerate(ds_classes):
            for fl, fl_mask in enumerate(fl_classes):
                for ip, ip_mask in enumerate(ip_classes):
                    mask = pr_mask & ds_mask & fl_mask & ip_mask
                    if mask not in mi_labels:
                        mi_labels[mask] = len(mi_classes)
                        mi_classes.append(mask)
                    mi_entries[(pr << 6) | (ds << 4) | (fl << 2) | ip] = mi_labels[mask]
    check_labels("MI", len(mi_classes))

    # Pair tables
    ap_table, ap_classes = cross_labels(sa.classes, da.classes, "AP")
    pp_table, pp_classes = cross_labels(sp.classes, dp.classes, "PP")

    # Final tables
    split = choose_split(len(ap_classes), len(pp_classes), len(mi_classes), split)
    final_entries = {}
    for ap, ap_mask in enumerate(ap_classes):
        for pp, pp_mask in enumerate(pp_classes):
            both = ap_mask & pp_mask
            for mi, mi_mask in enumerate(mi_classes):
                mask  = both & mi_mask
                entry = 0
                if mask:
                    rule  = (mask & -mask).bit_length() - 1
                    entry = 0x4000 | rule
                final_entries[final_index(ap, pp, mi, split)] = with_parity(entry, 15)

    # Words by table
    words = []
    words += trie_words(sa, (SA_HI, SA_LO))
    words += trie_words(da, (DA_HI, DA_LO))
    words += trie_words(sp, (SP_TRIE, SP_TRIE))
    words += trie_words(dp, (DP_TRIE, DP_TRIE))

    ap_entries = {(s << 6) | d: with_parity(label, 7) for (s, d), label in ap_table.items()}
    pp_entries = {(s << 6) | d: with_parity(label, 7) for (s, d), label in pp_table.items()}
    words += [(ADDR_PAIR, i, w) for i, w in pack_entries(ap_entries, 8, 16).items()]
    words += [(PORT_PAIR, i, w) for i, w in pack_entries(pp_entries, 8, 8).items()]

    for i, word in pack_entries(final_entries, 16, 8).items():
        words.append((FINAL0 + (i >> 8), i & 0xFF, word))

    hit_rules    = {entry & 0x3FF for entry in final_entries.values() if entry & 0x4000}
    action_words = {}
    for rule in sorted(hit_rules):
        word = rule >> 2
        if word not in action_words:
            value = 0
            for k in range(4):
                number = (word << 2) | k
                if number < len(rules):
                    value |= rules[number].action << (32 * k)
            action_words[word] = value
    words += [(ACTION, i, w) for i, w in action_words.items()]

    words += [(PROTOCOL, i, w) for i, w in flop_words(pr_by_value).items()]
    words += [(DSCP, i, w) for i, w in flop_words(ds_by_value).items()]
    words += [(FLAGS, i, w) for i, w in flop_words(fl_by_value).items()]
    words += [(PORT, i, w) for i, w in flop_words(ip_by_value).items()]
    words += [(MISC, i, w) for i, w in pack_entries(mi_entries, 4, 32).items()]

    # Command list
    commands = [(register_command(REG_CONTROL), control_value(split)),
                (register_command(REG_DEFAULT_ACTION), default_action)]
    for table, index, word in sorted(words):
        bit = parity(word) if table == ACTION else 0
        commands.append((table_command(table, index, bit), word))

    counts = {
        "rules":    len(rules),
        "SA":       len(sa.classes),
        "DA":       len(da.classes),
        "SP":       len(sp.classes),
        "DP":       len(dp.classes),
        "PR":       len(pr_classes),
        "DS":       len(ds_classes),
        "FL":       len(fl_classes),
        "IP":       len(ip_classes),
        "MI":       len(mi_classes),
        "AP":       len(ap_classes),
        "PP":       len(pp_classes),
        "winners":  len(hit_rules),
    }
    for table in TABLE_NAMES:
        counts[TABLE_NAMES[table]] = sum(1 for t, _, _ in words if t == table)
    counts["sa_nodes"] = [len(nodes) for nodes in sa.levels]
    counts["da_nodes"] = [len(nodes) for nodes in da.levels]

    return Compiled(commands, split, default_action, sorted(hit_rules), counts)
