#------------------------------------------------------------------------------
# dense.py  Random table image and coverage-driven keys
#------------------------------------------------------------------------------

import random

from model.fields import (
    SA_HI, SA_LO, DA_HI, DA_LO, SP_TRIE, DP_TRIE, ADDR_PAIR, PORT_PAIR,
    FINAL0, ACTION, PROTOCOL, DSCP, FLAGS, PORT, MISC, FLOP_LABEL_BITS,
    TABLE_INDEX_BITS, TRIE_NODES_PER_LEVEL, REG_CONTROL, REG_DEFAULT_ACTION,
    Key, pack_key, table_command, register_command, control_value,
    control_split, parity, with_parity, TABLE_NAMES)
from model.image import Image
from model.interpreter import classify

#------------------------------------------------------------------------------
# Image shape
#------------------------------------------------------------------------------

DENSE_SPLIT    = (0, 3, 4)
SA_NODES       = (1, 2, 1, 1, 2, 1, 1, 1)
DA_NODES       = (1, 1, 2, 1, 1, 2, 1, 1)
SP_NODES       = (1, 2, 2, 2)
DP_NODES       = (1, 2, 2, 2)
SA_LABELS      = 6
DA_LABELS      = (3, 3)
SP_LABELS      = 8
DP_LABELS      = (4, 4)
FORCED_WORDS   = range(224, 240)
SPLIT_PATCH    = (0, 1, 4)
ACTION_SPLIT   = (2, 3, 4)
ACTION_WORDS   = 256
ACTION_PATTERN = 0xA5C30F96_3C5AF00F_0FF05AA5_00005A00
ENGINES        = 8
KEY_COUNT      = 4096
SPLIT_KEYS     = 512
CANDIDATES     = 24

TRIES = (
    ("SA", (SA_HI, SA_LO),     32, 6),
    ("DA", (DA_HI, DA_LO),     32, 6),
    ("SP", (SP_TRIE, SP_TRIE), 16, 5),
    ("DP", (DP_TRIE, DP_TRIE), 16, 6),
)

#------------------------------------------------------------------------------
# Random tries
#------------------------------------------------------------------------------

class RandomTrie:

    def __init__(self, rng, tables, width, nodes_per_level, labels, label_bits,
                 odd_split=False):
        self.tables   = tables
        self.width    = width
        self.depth    = width // 4
        self.entries  = {}
        self.prefixes = {(0, 0): 0}
        self.leaves   = []
        self.labels   = set()
        label_mask    = (1 << label_bits) - 1
        last          = self.depth - 1

        # Node numbers, root at node 0
        numbers = [[0]]
        for count in nodes_per_level[1:]:
            numbers.append(rng.sample(range(TRIE_NODES_PER_LEVEL), count))
        for level, nodes in enumerate(numbers):
            for node in nodes:
                self.entries[level, node] = [None] * 16

        # Child pointers
        for level in range(1, self.depth):
            for node in numbers[level]:
                parent = rng.choice(numbers[level - 1])
                slots  = self.entries[level - 1, parent]
                nibble = rng.choice([i for i in range(16) if slots[i] is None])
                slots[nibble] = node
                self.prefixes[level, node] = (self.prefixes[level - 1, parent] << 4) | nibble

        # Leaves
        # The last level ends the walk whatever its leaf bit, so that bit is
        # drawn at random there. Spare payload bits above the label (bit 5 of
        # an SP leaf) are random as well and must be ignored by the lookup.
        for (level, node), slots in self.entries.items():
            for nibble in range(16):
                if slots[nibble] is not None:
                    continue
                choices = labels
                if odd_split and level == last and nibble & 1:
                    choices = [other for other in labels if other != slots[nibble - 1] & label_mask]
                label   = rng.choice(choices)
                payload = label | (rng.getrandbits(6 - label_bits) << label_bits)
                leaf    = 1 if level < last else rng.getrandbits(1)
                slots[nibble] = (leaf << 6) | payload
                self.leaves.append((level, node, nibble))
                self.labels.add(label)

    def words(self):
        words = []
        for (level, node), slots in sorted(self.entries.items()):
            table = self.tables[0] if level < 4 else self.tables[1]
            word  = 0
            for nibble, entry in enumerate(slots):
                word |= with_parity(entry, 7) << (8 * nibble)
            words.append((table, ((level % 4) << 6) | node, word))
        return words

    def draw(self, rng):
        level, node, nibble = rng.choice(self.leaves)
        prefix = (self.prefixes[level, node] << 4) | nibble
        spare  = self.width - 4 * (level + 1)
        return (prefix << spare) | rng.getrandbits(spare)

#------------------------------------------------------------------------------
# Table image
#------------------------------------------------------------------------------

def blocked_labels(rng, counts, block):
    blocks = rng.sample(range(64 // block), len(counts))
    labels = []
    for base, count in zip(blocks, counts):
        labels += [base * block + offset for offset in rng.sample(range(block), count)]
    return labels


def entry_words(entries, entry_bits, per_word):
    words = {}
    for index, entry in entries.items():
        words[index // per_word] = (words.get(index // per_word, 0)
                                    | (entry << (entry_bits * (index % per_word))))
    return words


def flop_table(rng, table):
    entries = 32 << TABLE_INDEX_BITS[table]
    # Misc labels are never 0 or 15, so that a misc entry that a fault selects
    # wrongly changes the label it is ORed into, and the complemented table of
    # the dense_misc patch has every label bit at 1 in one of the two images.
    if table == MISC:
        labels = {e: rng.randrange(1, 15) for e in range(entries)}
    else:
        labels = {e: rng.getrandbits(FLOP_LABEL_BITS[table]) for e in range(entries)}
    return entry_words(labels, 4, 32)


def build_image(rng):
    words = []

    # Tries
    sa = RandomTrie(rng, (SA_HI, SA_LO), 32, SA_NODES, rng.sample(range(64), SA_LABELS), 6)
    da = RandomTrie(rng, (DA_HI, DA_LO), 32, DA_NODES, blocked_labels(rng, DA_LABELS, 16), 6)
    sp_labels = rng.sample(range(32), SP_LABELS)
    dp_labels = blocked_labels(rng, DP_LABELS, 8)
    sp = RandomTrie(rng, (SP_TRIE, SP_TRIE), 16, SP_NODES, sp_labels, 5, odd_split=True)
    dp = RandomTrie(rng, (DP_TRIE, DP_TRIE), 16, DP_NODES, dp_labels, 6, odd_split=True)
    for trie in (sa, da, sp, dp):
        words += trie.words()

    # Address pairs, every entry of a reachable word random
    ap_entries = {}
    for index in {((s << 6) | d) >> 4 for s in sa.labels for d in da.labels}:
        for position in range(16):
            ap_entries[(index << 4) | position] = with_parity(rng.getrandbits(7), 7)
    words += [(ADDR_PAIR, i, w) for i, w in entry_words(ap_entries, 8, 16).items()]

    # Port pairs
    # The low three PP bits form a Latin square over the SP and DP labels, so
    # a wrong SP or DP label always moves the key to another final entry.
    sp_offsets = rng.sample(range(8), SP_LABELS)
    dp_offsets = rng.sample(range(8), len(dp_labels))
    low_bits   = {(s, d): (sp_offsets[i] + dp_offsets[j]) % 8
                  for i, s in enumerate(sp_labels) for j, d in enumerate(dp_labels)}
    pp_entries = {}
    for index in {((s << 6) | d) >> 3 for s in sp.labels for d in dp.labels}:
        for position in range(8):
            pair  = divmod((index << 3) | position, 64)
            label = rng.getrandbits(7)
            if pair in low_bits:
                label = (label & ~7) | low_bits[pair]
            pp_entries[(index << 3) | position] = with_parity(label, 7)
    words += [(PORT_PAIR, i, w) for i, w in entry_words(pp_entries, 8, 8).items()]

    # Final entries, one rule in each forced action word
    size      = 1 << sum(DENSE_SPLIT)
    rules     = [rng.randrange(1024) for _ in range(size)]
    positions = rng.sample(range(size), len(FORCED_WORDS))
    for position, word in zip(positions, FORCED_WORDS):
        rules[position] = (word << 2) | rng.randrange(4)
    final_entries = {i: with_parity(0x4000 | rule, 15) for i, rule in enumerate(rules)}
    for i, word in entry_words(final_entries, 16, 8).items():
        words.append((FINAL0 + (i >> 8), i & 0xFF, word))

    # Actions and flop tables
    for index in sorted({rule >> 2 for rule in rules}):
        words.append((ACTION, index, rng.getrandbits(128)))
    for table in (PROTOCOL, DSCP, FLAGS, PORT, MISC):
        words += [(table, i, w) for i, w in flop_table(rng, table).items()]

    commands = [(register_command(REG_CONTROL), control_value(DENSE_SPLIT)),
                (register_command(REG_DEFAULT_ACTION), rng.getrandbits(32))]
    for table, index, word in sorted(words):
        bit = parity(word) if table == ACTION else 0
        commands.append((table_command(table, index, bit), word))
    return commands, (sa, da, sp, dp)

#------------------------------------------------------------------------------
# Keys
#------------------------------------------------------------------------------

SMALL_FIELDS = (
    # table     values  shift  width
    (PROTOCOL,  256,    0,     3),
    (DSCP,      64,     3,     2),
    (FLAGS,     64,     5,     2),
    (PORT,      64,     7,     2),
)


def label_groups(image):
    groups = {}
    for table, values, _, width in SMALL_FIELDS:
        groups[table] = [[] for _ in range(1 << width)]
        for value in range(values):
            label = (image.read(table, value >> 5) >> (4 * (value & 31))) & ((1 << width) - 1)
            groups[table][label].append(value)
        for label, members in enumerate(groups[table]):
            if not members:
                raise ValueError(f"{TABLE_NAMES[table]} table has no value with label {label}")
    return groups


def small_fields(groups, step):
    # The labels run through all 512 misc indices once every 512 steps. The
    # step bits left over choose among the values of a label, so each engine
    # still sees every protocol, DSCP, flags and ingress port value.
    fields = []
    for table, _, shift, width in SMALL_FIELDS:
        label   = (step >> shift) & ((1 << width) - 1)
        spare   = ((step >> (shift + width)) << shift) | (step & ((1 << shift) - 1))
        members = groups[table][label]
        fields.append(members[spare % len(members)])
    return fields


def field_value(rng, trie):
    if rng.random() < 0.5:
        return rng.getrandbits(trie.width)
    return trie.draw(rng)


def build_keys(rng, image, tries, count=KEY_COUNT):
    sa, da, sp, dp = tries
    covered = [set() for _ in range(ENGINES)]
    keys    = []
    groups  = label_groups(image)
    for n in range(count):
        reads = covered[n % ENGINES]
        best  = None
        protocol, dscp, flags, ingress = small_fields(groups, n >> 3)
        for _ in range(CANDIDATES):
            key = Key(source=field_value(rng, sa),
                      destination=field_value(rng, da),
                      source_port=field_value(rng, sp),
                      destination_port=field_value(rng, dp),
                      protocol=protocol,
                      dscp=dscp,
                      flags=flags,
                      ingress=ingress,
                      tag=n & 0x3F)
            trace = []
            classify(image, pack_key(key), trace)
            fresh = len(set(trace) - reads)
            if best is None or fresh > best[0]:
                best = (fresh, key, trace)
        reads |= set(best[2])
        keys.append(pack_key(best[1]))
    return keys


def pair_label(image, trace):
    for table, index, position in trace:
        if table == ADDR_PAIR:
            return (image.read(table, index) >> (8 * position)) & 0x7F
    raise ValueError("key trace holds no addr_pair read")


def build_split_keys(rng, image, tries, count=SPLIT_KEYS):
    # Three steps in four want an AP label with bit 6 set, which a final index
    # with a = 0 must drop. The rest keep bit 6 clear as a control group.
    sa, da, sp, dp = tries
    covered = [set() for _ in range(ENGINES)]
    keys    = []
    for n in range(count):
        reads  = covered[n % ENGINES]
        wanted = 0x40 if (n >> 3) & 3 != 3 else 0
        best   = None
        for _ in range(CANDIDATES):
            key = Key(source=field_value(rng, sa),
                      destination=field_value(rng, da),
                      source_port=field_value(rng, sp),
                      destination_port=field_value(rng, dp),
                      protocol=rng.getrandbits(8),
                      dscp=rng.getrandbits(6),
                      flags=rng.getrandbits(6),
                      ingress=rng.getrandbits(6),
                      tag=n & 0x3F)
            trace = []
            classify(image, pack_key(key), trace)
            score = (pair_label(image, trace) & 0x40 == wanted, len(set(trace) - reads))
            if best is None or score > best[0]:
                best = (score, key, trace)
        reads |= set(best[2])
        keys.append(pack_key(best[1]))
    return keys


def build(seed):
    rng             = random.Random(seed)
    commands, tries = build_image(rng)
    keys            = build_keys(rng, Image(commands), tries)
    return commands, keys, tries


def split_patch():
    return [(register_command(REG_CONTROL), control_value(SPLIT_PATCH))]


def misc_patch(image):
    control = (register_command(REG_CONTROL), control_value(DENSE_SPLIT))
    words   = [(table_command(MISC, index), ~image.read(MISC, index) & ((1 << 128) - 1))
               for index in range(16)]
    return [control] + words


def build_split(seed, image, tries):
    return build_split_keys(random.Random(seed), image, tries)

#------------------------------------------------------------------------------
# Reachable entries
#------------------------------------------------------------------------------

def trie_reach(image, tables, width, label_bits):
    depth   = width // 4
    entries = set()
    labels  = set()
    nodes   = {0}
    for level in range(depth):
        table     = tables[0] if level < 4 else tables[1]
        following = set()
        for node in sorted(nodes):
            index = ((level % 4) << 6) | node
            word  = image.read(table, index)
            for nibble in range(16):
                entry = (word >> (8 * nibble)) & 0xFF
                entries.add((table, index, nibble))
                if entry & 0x40 or level == depth - 1:
                    labels.add(entry & ((1 << label_bits) - 1))
                else:
                    following.add(entry & 0x3F)
        nodes = following
    return entries, labels


def flop_reach(image, table, values):
    entries = {(table, v >> 5, v & 31) for v in range(values)}
    labels  = {(image.read(table, v >> 5) >> (4 * (v & 31))) & 0xF for v in range(values)}
    return entries, labels


def pair_reach(image, table, left, right, per_word):
    entries = set()
    labels  = set()
    for index in sorted((high << 6) | low for high in left for low in right):
        word     = index // per_word
        position = index % per_word
        entry    = (image.read(table, word) >> (8 * position)) & 0xFF
        entries.add((table, word, position))
        labels.add(entry & 0x7F)
    return entries, labels


def final_index(split, ap, pp, mi):
    a, p, m = split
    return ((ap & ((1 << a) - 1)) << (p + m)
            | (pp & ((1 << p) - 1)) << m
            | (mi & ((1 << m) - 1))) & 0xFFF


def reachable(image):
    entries = {}
    labels  = {}
    for name, tables, width, label_bits in TRIES:
        entries[name], labels[name] = trie_reach(image, tables, width, label_bits)

    # Flop tables and misc crossproduct
    for name, table, values in (("PR", PROTOCOL, 256), ("DS", DSCP, 64),
                                ("FL", FLAGS, 64), ("IP", PORT, 64)):
        entries[name], labels[name] = flop_reach(image, table, values)
    misc = {(pr << 6) | (ds << 4) | (fl << 2) | ip
            for pr in labels["PR"] for ds in labels["DS"]
            for fl in labels["FL"] for ip in labels["IP"]}
    entries["MI"] = {(MISC, v >> 5, v & 31) for v in misc}
    labels["MI"]  = {(image.read(MISC, v >> 5) >> (4 * (v & 31))) & 0xF for v in misc}

    # Pair tables
    entries["AP"], labels["AP"] = pair_reach(image, ADDR_PAIR, labels["SA"], labels["DA"], 16)
    entries["PP"], labels["PP"] = pair_reach(image, PORT_PAIR, labels["SP"], labels["DP"], 8)

    # Final entries and actions
    split   = control_split(image.registers()[0])
    finals  = {final_index(split, ap, pp, mi)
               for ap in labels["AP"] for pp in labels["PP"] for mi in labels["MI"]}
    entries["final"] = {(FINAL0 + (i >> 11), (i >> 3) & 0xFF, i & 7) for i in finals}
    labels["final"]  = {(image.read(t, w) >> (16 * e)) & 0xFFFF for t, w, e in entries["final"]}
    rules = {entry & 0x3FF for entry in labels["final"] if entry & 0x4000}
    entries["action"] = {(ACTION, r >> 2, r & 3) for r in rules}
    return entries, labels

#------------------------------------------------------------------------------
# Action sweep
#------------------------------------------------------------------------------

def leaf_prefixes(trie, label_bits):
    prefixes = {}
    for level, node, nibble in trie.leaves:
        label  = trie.entries[level, node][nibble] & ((1 << label_bits) - 1)
        prefix = (trie.prefixes[level, node] << 4) | nibble
        prefixes.setdefault(label, []).append((prefix, trie.width - 4 * (level + 1)))
    return prefixes


def pair_choices(image, table, left, right, per_word, low_bits):
    choices = {}
    for high in sorted(left):
        for low in sorted(right):
            index = (high << 6) | low
            label = (image.read(table, index // per_word) >> (8 * (index % per_word))) & 0x7F
            choices.setdefault(label & ((1 << low_bits) - 1), []).append((high, low))
    return choices


def misc_choices(image, groups):
    choices = {}
    for pr in range(len(groups[PROTOCOL])):
        for ds in range(4):
            for fl in range(4):
                for ip in range(4):
                    index = (pr << 6) | (ds << 4) | (fl << 2) | ip
                    label = (image.read(MISC, index >> 5) >> (4 * (index & 31))) & 0xF
                    choices.setdefault(label, []).append((pr, ds, fl, ip))
    return choices


def action_targets(image, tries):
    # Final index of every reachable label combination under ACTION_SPLIT,
    # with the label pairs and flop labels that reach it.
    sa, da, sp, dp = tries
    a, p, m = ACTION_SPLIT
    groups  = label_groups(image)
    ap      = pair_choices(image, ADDR_PAIR, sa.labels, da.labels, 16, a)
    pp      = pair_choices(image, PORT_PAIR, {l & 0x1F for l in sp.labels}, dp.labels, 8, p)
    mi      = misc_choices(image, groups)
    targets = {}
    for ap_low in ap:
        for pp_low in pp:
            for mi_label in mi:
                index = final_index(ACTION_SPLIT, ap_low, pp_low, mi_label)
                targets[index] = (ap[ap_low], pp[pp_low], mi[mi_label])
    return targets, groups


def sweep_nibble(step):
    return 0 if step == 0 else 1 if step == 15 else step + 1


def action_writes():
    # Every action word with good parity equal to the parity of its index.
    # Both nibbles of the index run 0, 2, 3 to 15, then 1, so that the first
    # and last words written in every row and column of the parity flops
    # differ in parity, and so do the words one index bit apart. A decode
    # fault that loads a flop on another word's write then shows either here
    # or when the writes are replayed backwards with every bit inverted.
    commands = []
    for step in range(ACTION_WORDS):
        index = (sweep_nibble(step >> 4) << 4) | sweep_nibble(step & 15)
        word  = ACTION_PATTERN | (index << 24) | ((index ^ 0xFF) << 16)
        word ^= parity(word) ^ parity(index)
        commands.append((table_command(ACTION, index, parity(index)), word))
    return commands


def action_patch(rng, image, targets):
    # Every action word is the rule word of at least one reachable final
    # entry, with rule[1:0] = 0. The other entries of the words written get
    # random rules. The misc table goes back to that of the image, whatever
    # was written between.
    indices = rng.sample(sorted(targets), len(targets))
    if len(indices) < ACTION_WORDS:
        raise ValueError(f"only {len(indices)} final entries reachable under split {ACTION_SPLIT}")
    words   = rng.sample(range(ACTION_WORDS), ACTION_WORDS)
    rules   = {index: words[n % ACTION_WORDS] << 2 for n, index in enumerate(indices)}
    size    = 1 << sum(ACTION_SPLIT)
    entries = {i: with_parity(0x4000 | rules.get(i, rng.randrange(1024)), 15) for i in range(size)}

    commands  = [(table_command(MISC, i), image.read(MISC, i)) for i in range(16)]
    commands += [(register_command(REG_CONTROL), control_value(ACTION_SPLIT))]
    for i, word in sorted(entry_words(entries, 16, 8).items()):
        commands.append((table_command(FINAL0 + (i >> 8), i & 0xFF), word))
    return commands + action_writes(), rules


def draw_leaf(rng, prefixes, label):
    prefix, spare = rng.choice(prefixes[label])
    return (prefix << spare) | rng.getrandbits(spare)


def build_action_keys(rng, tries, targets, groups, rules):
    # Key n is meant for engine n mod 8 and hits action word n / 8, so every
    # engine looks up every word once. The engines reach a word through
    # different final entries where it has more than one.
    sa, da, sp, dp = tries
    addresses = (leaf_prefixes(sa, 6), leaf_prefixes(da, 6))
    ports     = (leaf_prefixes(sp, 5), leaf_prefixes(dp, 6))
    by_word   = {}
    for index, rule in sorted(rules.items()):
        by_word.setdefault(rule >> 2, []).append(index)

    keys = []
    for n in range(ENGINES * ACTION_WORDS):
        options = by_word[n // ENGINES]
        index   = options[(n % ENGINES) % len(options)]
        address_pairs, port_pairs, flop_labels = targets[index]
        source, destination = rng.choice(address_pairs)
        source_port, destination_port = rng.choice(port_pairs)
        labels = rng.choice(flop_labels)
        values = [rng.choice(groups[table][label])
                  for (table, _, _, _), label in zip(SMALL_FIELDS, labels)]
        key = Key(source=draw_leaf(rng, addresses[0], source),
                  destination=draw_leaf(rng, addresses[1], destination),
                  source_port=draw_leaf(rng, ports[0], source_port),
                  destination_port=draw_leaf(rng, ports[1], destination_port),
                  protocol=values[0],
                  dscp=values[1],
                  flags=values[2],
                  ingress=values[3],
                  tag=n & 0x3F)
        keys.append(pack_key(key))
    return keys


def build_action(seed, image, tries):
    rng             = random.Random(seed)
    targets, groups = action_targets(image, tries)
    patch, rules    = action_patch(rng, image, targets)
    keys            = build_action_keys(rng, tries, targets, groups, rules)
    return patch, keys, len(targets)
