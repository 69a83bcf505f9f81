#!/usr/bin/env python3
#------------------------------------------------------------------------------
# make_cases.py  Testbench case folder generator
#------------------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass
from pathlib import Path

# No bytecode caches in the checkout
sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import dense
from model.classbench import Profile, generate, with_action
from model.compiler import TableOverflow, compile_rules
from model.fields import (
    SA_HI, SA_LO, DA_HI, DA_LO, SP_TRIE, DP_TRIE, ADDR_PAIR, FINAL0, FINAL1,
    ACTION, MISC, FLOP_LABEL_BITS, TABLE_INDEX_BITS, TABLE_NAMES, table_command,
    control_split, parity, unpack_key, unpack_result)
from model.image import Image, UnwrittenWord, format_command
from model.interpreter import classify
from model.keys import KeySampler, tagged
from model.rules import classify_linear, format_rule

CASES = ROOT / "tests" / "cases"

#------------------------------------------------------------------------------
# Profiles
#------------------------------------------------------------------------------

BASE_PROFILE = Profile(
    rules                = 1000,
    address_pairs        = 28,
    source_prefixes      = 16,
    destination_prefixes = 16,
    exact_ports          = (80, 443, 53, 25, 22),
    arbitrary_ranges     = ((6000, 6063),),
    application_mix      = (((6,    None, None, None), 0.62),
                            ((17,   None, None, None), 0.26),
                            ((1,    None, None, None), 0.06),
                            ((None, None, None, None), 0.06)),
    port_pair_mix        = {6:  {("WC",  "EM"):  0.52,
                                 ("WC",  "AR"):  0.10,
                                 ("WC",  "WC"):  0.10,
                                 ("WC",  "WR1"): 0.04,
                                 ("WC",  "WR2"): 0.06,
                                 ("WR2", "EM"):  0.18},
                            17: {("WC",  "EM"):  0.60,
                                 ("WC",  "AR"):  0.08,
                                 ("WC",  "WC"):  0.12,
                                 ("WC",  "WR1"): 0.04,
                                 ("WC",  "WR2"): 0.06,
                                 ("WR2", "EM"):  0.10}})

SMALL_PROFILE = Profile(
    rules                = 45,
    address_pairs        = 5,
    source_prefixes      = 4,
    destination_prefixes = 4,
    exact_ports          = (80, 443, 53),
    arbitrary_ranges     = ((6000, 6063),),
    application_mix      = (((6,    None, None, None), 0.46),
                            ((17,   None, None, None), 0.22),
                            ((1,    None, None, None), 0.08),
                            ((6,    None, 0x02, None), 0.08),
                            ((17,   46,   None, None), 0.08),
                            ((6,    None, None, 3),    0.08)),
    port_pair_mix        = {6:  {("WC",  "EM"):  0.60,
                                 ("WC",  "AR"):  0.10,
                                 ("WC",  "WC"):  0.10,
                                 ("WR2", "EM"):  0.20},
                            17: {("WC",  "EM"):  0.70,
                                 ("WC",  "WC"):  0.15,
                                 ("WC",  "WR2"): 0.15}})

R8_PORTS = (20, 21, 22, 23, 25, 53, 69, 80, 110, 123, 143, 161, 443, 514,
            993, 3389, 8080)

R8_PROFILE = Profile(
    rules                = 160,
    address_pairs        = 6,
    source_prefixes      = 5,
    destination_prefixes = 5,
    exact_ports          = R8_PORTS,
    arbitrary_ranges     = (),
    application_mix      = (((6,  None, None, None), 0.50),
                            ((17, None, None, None), 0.30),
                            ((1,  None, None, None), 0.08),
                            ((47, None, None, None), 0.06),
                            ((50, None, None, None), 0.06)),
    port_pair_mix        = {6:  {("WC", "EM"):  0.90,
                                 ("WC", "WC"):  0.05,
                                 ("WC", "WR2"): 0.05},
                            17: {("WC", "EM"):  0.90,
                                 ("WC", "WC"):  0.05,
                                 ("WC", "WR1"): 0.05}})

BASE_COMMAND_LIMIT  = 640
SMALL_COMMAND_LIMIT = 150
SEED_LIMIT          = 200
PATCH_KEY_SEED      = 7
ACTION_ALL_ONES     = 0xFFFFFFFF
ACTION_CLEARED      = 0x80000001

DENSE_SEED_LIMIT    = 8
DENSE_COMMAND_LIMIT = 250
DENSE_KEY_MINIMUM   = 4096
DENSE_KEY_LIMIT     = 4200
DENSE_FINAL_LIMIT   = 512
DENSE_MISC_MINIMUM  = 512
SPLIT_BIT6_SHARE    = 0.5
SPLIT_CHANGED_SHARE = 0.5
ACTION_KEY_SEED     = 11

#------------------------------------------------------------------------------
# Case records
#------------------------------------------------------------------------------

class CaseError(Exception):
    pass


@dataclass
class Case:
    name:     str
    commands: list
    keys:     list
    expect:   list
    base:     str   = None
    rules:    list  = None
    split:    tuple = None
    summary:  str   = ""


def require(condition, message):
    if not condition:
        raise CaseError(message)


def interpret(image, keys):
    return [classify(image, key) for key in keys]


def readers(image, keys, wanted):
    hits = []
    for key in keys:
        trace = []
        classify(image, key, trace)
        hits.append(any(wanted(table, index, position) for table, index, position in trace))
    return hits

#------------------------------------------------------------------------------
# Rule-set cases
#------------------------------------------------------------------------------

def search(profile, accept):
    for seed in range(SEED_LIMIT):
        rules, default_action = generate(profile, seed)
        try:
            compiled = compile_rules(rules, default_action)
        except TableOverflow:
            continue
        if accept(rules, compiled):
            return seed, rules, default_action
    raise CaseError(f"no seed below {SEED_LIMIT} fits the profile")


def ruleset_case(name, rules, default_action, keys, summary):
    compiled = compile_rules(rules, default_action)
    image    = Image(compiled.commands)
    expect   = interpret(image, keys)
    for key, result in zip(keys, expect):
        require(result == classify_linear(rules, default_action, key),
                f"{name}: table walk and linear search differ for key {key:032x}")

    hit_rules = {unpack_result(r).rule for r in expect if unpack_result(r).hit}
    summary   = (f"{summary} {len(rules)} rules, split {compiled.split}, "
                 f"{len(hit_rules)} rules hit")
    return Case(name, compiled.commands, keys, expect, rules=rules,
                split=compiled.split, summary=summary)


def base_case():
    def accept(rules, compiled):
        return len(compiled.commands) <= BASE_COMMAND_LIMIT

    seed, rules, default_action = search(BASE_PROFILE, accept)
    require(any(r.action >> 31 for r in rules), "base: no action with bit 31 set")
    require(default_action not in {r.action for r in rules},
            "base: DEFAULT_ACTION equals a rule action")

    sampler = KeySampler(rules, seed)
    keys    = tagged(sampler.mixed(per_rule=2, edges=1, randoms=500, limit=2000))
    return ruleset_case("base", rules, default_action, keys,
                        f"ClassBench-style set, seed {seed},")


def small_case():
    def accept(rules, compiled):
        counts = compiled.counts
        return (20 <= len(rules) <= 40
                and len(compiled.commands) <= SMALL_COMMAND_LIMIT
                and counts["sa_lo"] + counts["da_lo"] > 0
                and counts["FL"] > 1 and counts["DS"] > 1 and counts["IP"] > 1)

    seed, rules, default_action = search(SMALL_PROFILE, accept)

    # One action of all ones, for the rewrite case
    winners = compile_rules(rules, default_action).winners
    rules   = with_action(rules, winners[len(winners) // 2], ACTION_ALL_ONES)
    require(default_action != ACTION_ALL_ONES, "small: DEFAULT_ACTION is all ones")

    sampler = KeySampler(rules, seed)
    keys    = tagged(sampler.mixed(per_rule=4, edges=4, randoms=150))
    return ruleset_case("small", rules, default_action, keys,
                        f"ClassBench-style set, seed {seed},")


def r8_case():
    def accept(rules, compiled):
        protocols = {r.protocol for r in rules}
        ports     = {r.destination_port[0] for r in rules
                     if r.destination_port[0] == r.destination_port[1]}
        if protocols != {1, 6, 17, 47, 50} or ports != set(R8_PORTS):
            return False
        try:
            compile_rules(rules, compiled.default_action, split=(6, 4, 2))
        except TableOverflow:
            return True
        return False

    seed, rules, default_action = search(R8_PROFILE, accept)
    sampler = KeySampler(rules, seed)
    keys    = tagged(sampler.mixed(per_rule=3, edges=2, randoms=200, limit=1200))
    return ruleset_case("r8", rules, default_action, keys,
                        f"five protocols and {len(R8_PORTS)} exact destination "
                        f"ports, seed {seed},")

#------------------------------------------------------------------------------
# Patch cases on small
#------------------------------------------------------------------------------

def entry_census(image, keys, tables, bits, keep=lambda entry: True):
    counts = {}
    for key in keys:
        trace = []
        classify(image, key, trace)
        for table, index, position in set(trace):
            if table in tables:
                entry = (image.words[table][index] >> (bits * position)) & ((1 << bits) - 1)
                if keep(entry):
                    counts[table, index, position] = counts.get((table, index, position), 0) + 1
    return counts


def pick(counts, total, share=0.2):
    target = share * total
    return min(sorted(counts), key=lambda k: abs(counts[k] - target))


def retagged(keys):
    return [key & ~0x3F | (line % 64) for line, key in enumerate(keys)]


def extra_readers(small, image, reads, wanted=40):
    sampler    = KeySampler(small.rules, PATCH_KEY_SEED)
    candidates = tagged(sampler.mixed(per_rule=24, edges=8))
    marks      = readers(image, candidates, reads)
    return [key for key, marked in zip(candidates, marks) if marked][:wanted]


def patch_case(name, small, image, patch, reads, summary):
    patched = image.copy()
    for command, data in patch:
        patched.apply(command, data)

    keys   = retagged(small.keys + extra_readers(small, image, reads))
    before = interpret(image, keys)
    expect = interpret(patched, keys)
    marks  = readers(image, keys, reads)
    for key, result, marked, old in zip(keys, expect, marks, before):
        fields = unpack_result(result)
        if marked:
            require(fields.parity_error == 1 and fields.hit == 0 and fields.rule == 0
                    and fields.action == patched.default_action,
                    f"{name}: key {key:032x} reads the bad entry but shows no error")
        else:
            require(result == old, f"{name}: key {key:032x} changed result")
    require(20 <= sum(marks) <= len(marks) - 20,
            f"{name}: {sum(marks)} of {len(marks)} keys read the bad entry")

    summary = f"{summary}, {sum(marks)} of {len(marks)} keys read it"
    return Case(name, patch, keys, expect, base="small", summary=summary)


def parity_cases(small, image):
    cases = []
    total = len(small.keys)

    # Trie entry, deep level preferred
    counts = entry_census(image, small.keys, (SA_LO, DA_LO), 8)
    if not counts:
        counts = entry_census(image, small.keys, (SA_HI, DA_HI, SP_TRIE, DP_TRIE), 8)
    table, index, position = pick(counts, total)
    word  = image.words[table][index] ^ (0x80 << (8 * position))
    cases.append(patch_case(
        "parity_trie", small, image, [(table_command(table, index), word)],
        lambda t, i, p: (t, i, p) == (table, index, position),
        f"{TABLE_NAMES[table]} word {index} entry {position} with odd parity"))

    # Address-pair entry
    counts = entry_census(image, small.keys, (ADDR_PAIR,), 8)
    _, pair_index, pair_position = pick(counts, total)
    word = image.words[ADDR_PAIR][pair_index] ^ (0x80 << (8 * pair_position))
    cases.append(patch_case(
        "parity_pair", small, image, [(table_command(ADDR_PAIR, pair_index), word)],
        lambda t, i, p: (t, i, p) == (ADDR_PAIR, pair_index, pair_position),
        f"addr_pair word {pair_index} entry {pair_position} with odd parity"))

    # Final entry with a match
    counts = entry_census(image, small.keys, (FINAL0, FINAL1), 16,
                          keep=lambda entry: entry & 0x4000)
    final_table, final_index, final_position = pick(counts, total)
    word = image.words[final_table][final_index] ^ (0x8000 << (16 * final_position))
    cases.append(patch_case(
        "parity_final", small, image,
        [(table_command(final_table, final_index), word)],
        lambda t, i, p: (t, i, p) == (final_table, final_index, final_position),
        f"{TABLE_NAMES[final_table]} word {final_index} entry {final_position} "
        f"with odd parity"))

    # Action word with the wrong stored bit
    counts = entry_census(image, small.keys, (ACTION,), 32)
    action_counts = {}
    for (_, word_index, _), count in counts.items():
        action_counts[word_index] = action_counts.get(word_index, 0) + count
    target      = 0.2 * total
    action_word = min(sorted(action_counts), key=lambda w: abs(action_counts[w] - target))
    data        = image.words[ACTION][action_word]
    bad_parity  = parity(data) ^ 1
    cases.append(patch_case(
        "parity_action", small, image,
        [(table_command(ACTION, action_word, bad_parity), data)],
        lambda t, i, p: (t, i) == (ACTION, action_word),
        f"action word {action_word} stored with parity bit {bad_parity}"))
    return cases


def cleared_entries(entry, is_leaf):
    payload = entry & 0x3F
    options = []
    for cleared in range(payload):
        if cleared & ~payload:
            continue
        new = (0x40 if is_leaf else 0) | cleared
        new |= parity(new) << 7
        if new & ~entry == 0:
            options.append(new)
    return options


def rewrite_case(small, image):
    total  = len(small.keys)
    patch  = []
    number = next(n for n, r in enumerate(small.rules) if r.action == ACTION_ALL_ONES)

    # Trie entries on the way to the all-ones rule stay as they are, so that
    # its rewritten action is still reached.
    kept = set()
    for key, result in zip(small.keys, small.expect):
        fields = unpack_result(result)
        if fields.hit and fields.rule == number:
            trace = []
            classify(image, key, trace)
            kept |= set(trace)

    # Address leaf and any pointer entry with bits cleared
    used          = set()
    address_tries = (SA_HI, SA_LO, DA_HI, DA_LO)
    all_tries     = address_tries + (SP_TRIE, DP_TRIE)
    for is_leaf, tables in ((True, address_tries), (False, all_tries)):
        counts = entry_census(image, small.keys, tables, 8,
                              keep=lambda e, leaf=is_leaf: bool(e & 0x40) == leaf
                              and cleared_entries(e, leaf))
        counts = {k: c for k, c in counts.items()
                  if k not in kept and k[:2] not in used and c >= 5}
        require(counts, f"rewrite: no {'leaf' if is_leaf else 'pointer'} entry to clear")
        table, index, position = pick(counts, total)
        word  = image.words[table][index]
        entry = (word >> (8 * position)) & 0xFF
        new   = cleared_entries(entry, is_leaf)[-1]
        word  = word & ~(0xFF << (8 * position)) | (new << (8 * position))
        patch.append((table_command(table, index), word))
        used.add((table, index))

    # Action word of all ones
    index = number >> 2
    shift = 32 * (number & 3)
    old   = image.words[ACTION][index]
    word  = old & ~(0xFFFFFFFF << shift) | (ACTION_CLEARED << shift)
    require(word & ~old == 0, "rewrite: action word sets a bit")
    patch.append((table_command(ACTION, index, parity(word)), word))

    patched = image.copy()
    for command, data in patch:
        patched.apply(command, data)

    # Keys through every rewritten entry
    slot    = (ACTION, index, number & 3)
    entries = {(c >> 16 & 0xF, c & 0xFF) for c, _ in patch[:2]}
    extra   = extra_readers(small, image, lambda t, i, p: (t, i) in entries)
    extra  += extra_readers(small, patched, lambda t, i, p: (t, i, p) == slot)
    keys    = retagged(small.keys + extra)

    before  = interpret(image, keys)
    expect  = interpret(patched, keys)
    changed = sum(a != b for a, b in zip(expect, before))
    require(changed >= 10, f"rewrite: only {changed} results change")
    require(not any(unpack_result(r).parity_error for r in expect),
            "rewrite: parity error after a whole-word rewrite")
    require(any(unpack_result(r).action == ACTION_CLEARED for r in expect),
            "rewrite: no key returns the rewritten action")

    names   = ", ".join(f"{TABLE_NAMES[(c >> 16) & 0xF]} word {c & 0xFF}" for c, _ in patch)
    summary = f"{names} rewritten with bits cleared, {changed} of {len(keys)} results change"
    return Case("rewrite", patch, keys, expect, base="small", summary=summary)

#------------------------------------------------------------------------------
# Dense random image
#------------------------------------------------------------------------------

def dense_image_checks(image, commands):
    a, p, m = control_split(image.control)
    require(a == 0 and a + p + m < 12,
            f"dense: split ({a}, {p}, {m}) needs a = 0 and a sum below 12")
    require(len(commands) <= DENSE_COMMAND_LIMIT,
            f"dense: {len(commands)} commands, limit {DENSE_COMMAND_LIMIT}")

    # Flop tables
    for table in FLOP_LABEL_BITS:
        require(len(image.words[table]) == 1 << TABLE_INDEX_BITS[table],
                f"dense: {TABLE_NAMES[table]} not written whole")
    misc = sum(1 for word in image.words[MISC].values() for e in range(32)
               if (word >> (4 * e)) & 0xF)
    require(misc >= DENSE_MISC_MINIMUM, f"dense: only {misc} of 512 misc labels non-zero")

    # Final entries and actions
    entries, labels = dense.reachable(image)
    finals = len(entries["final"])
    require(finals <= DENSE_FINAL_LIMIT, f"dense: {finals} reachable final entries")
    require(all(entry & 0x4000 for entry in labels["final"]),
            "dense: a reachable final entry has match 0")
    words = {index for _, index, _ in entries["action"]}
    require(set(dense.FORCED_WORDS) <= words,
            f"dense: action words {sorted(set(dense.FORCED_WORDS) - words)} not reached")
    require(all(parity(word) == image.action_parity[index]
                for index, word in image.words[ACTION].items()),
            "dense: an action word is stored with wrong parity")
    actions = [(word >> (32 * k)) & 0xFFFFFFFF
               for word in image.words[ACTION].values() for k in range(4)]
    denied  = sum(action >> 31 for action in actions)
    require(0.35 <= denied / len(actions) <= 0.65,
            f"dense: {denied} of {len(actions)} actions with bit 31 set")

    # Pair labels with bit 6 set
    for name in ("AP", "PP"):
        require(any(label & 0x40 for label in labels[name]),
                f"dense: no reachable {name} label with bit 6 set")

    # Odd port values split at the last level
    for name, table in (("SP", SP_TRIE), ("DP", DP_TRIE)):
        mask = 0x1F if name == "SP" else 0x3F
        for _, index, nibble in entries[name]:
            if index >> 6 == 3 and nibble & 1:
                word = image.read(table, index)
                odd  = (word >> (8 * nibble)) & mask
                even = (word >> (8 * (nibble - 1))) & mask
                require(odd != even, f"dense: {name} word {index} entry {nibble} "
                                     f"has the label of its even neighbour")
    return entries, labels


def dense_key_checks(image, keys, expect, entries):
    require(DENSE_KEY_MINIMUM <= len(keys) <= DENSE_KEY_LIMIT and len(keys) % dense.ENGINES == 0,
            f"dense: {len(keys)} keys")

    # Small fields seen by every engine
    values = [[set() for _ in range(4)] for _ in range(dense.ENGINES)]
    for n, key in enumerate(keys):
        fields = unpack_key(key)
        small  = (fields.protocol, fields.dscp, fields.flags, fields.ingress)
        for seen, value in zip(values[n % dense.ENGINES], small):
            seen.add(value)
    require(all([len(s) for s in seen] == [256, 64, 64, 64] for seen in values),
            "dense: an engine misses a protocol, DSCP, flags or ingress port value")

    # Entries read and walk depths per engine
    tries  = {name: set(tables) for name, tables, _, _ in dense.TRIES}
    ends   = {name: set() for name in tries}
    reads  = [set() for _ in range(dense.ENGINES)]
    for n, key in enumerate(keys):
        trace = []
        classify(image, key, trace)
        reads[n % dense.ENGINES] |= set(trace)
        for name, tables in tries.items():
            ends[name].add(sum(1 for table, _, _ in trace if table in tables) - 1)
    for name in ("SP", "DP"):
        require(ends[name] == {0, 1, 2, 3}, f"dense: {name} walks end at levels {sorted(ends[name])}")
    for name in ("SA", "DA"):
        require(min(ends[name]) < 4 <= max(ends[name]),
                f"dense: {name} walks end at levels {sorted(ends[name])}")

    require(len(entries["MI"]) == 512, f"dense: only {len(entries['MI'])} misc entries reachable")
    wanted = set().union(*entries.values())
    for engine, seen in enumerate(reads):
        missing = sorted(wanted - seen)
        require(not missing, f"dense: engine {engine} misses {len(missing)} entries, "
                             f"first {missing[:1]}")

    for key, result in zip(keys, expect):
        fields = unpack_result(result)
        require(fields.hit and not fields.parity_error,
                f"dense: key {key:032x} gives {result:013x}")


def dense_case():
    failure = None
    for seed in range(DENSE_SEED_LIMIT):
        try:
            commands, keys, tries = dense.build(seed)
        except ValueError as error:
            failure = error
            continue

        image  = Image(commands)
        expect = interpret(image, keys)
        try:
            entries, _ = dense_image_checks(image, commands)
            dense_key_checks(image, keys, expect, entries)
        except CaseError as error:
            failure = error
            continue

        words   = len({index for _, index, _ in entries["action"]})
        summary = (f"random image, seed {seed}, split {dense.DENSE_SPLIT}, "
                   f"{len(entries['final'])} final entries, {words} action words, "
                   f"{len(entries['MI'])} misc entries, all read in each engine")
        case = Case("dense", commands, keys, expect, split=dense.DENSE_SPLIT, summary=summary)
        return case, tries
    raise CaseError(f"no dense seed below {DENSE_SEED_LIMIT} fits: {failure}")


def dense_split_case(base, tries):
    patch   = dense.split_patch()
    image   = Image(base.commands)
    patched = Image(base.commands + patch)
    require(len(patch) == 1 and control_split(patched.control) == dense.SPLIT_PATCH,
            f"dense_split: patch is not one CONTROL write of {dense.SPLIT_PATCH}")

    # Final entries reachable under the new split
    try:
        entries, labels = dense.reachable(patched)
    except UnwrittenWord as error:
        raise CaseError(f"dense_split: {error}") from None
    require(all(entry & 0x4000 for entry in labels["final"]),
            "dense_split: a reachable final entry has match 0")

    keys = dense.build_split(PATCH_KEY_SEED, patched, tries)

    # Keys per engine with AP bit 6 set
    counts = [0] * dense.ENGINES
    for n, key in enumerate(keys):
        trace = []
        classify(patched, key, trace)
        counts[n % dense.ENGINES] += dense.pair_label(patched, trace) >> 6
    per_engine = len(keys) // dense.ENGINES
    require(min(counts) >= SPLIT_BIT6_SHARE * per_engine,
            f"dense_split: AP bit 6 set for {counts} keys per engine")

    expect  = interpret(patched, keys)
    before  = interpret(image, keys)
    changed = sum(a != b for a, b in zip(expect, before))
    require(changed >= SPLIT_CHANGED_SHARE * len(keys),
            f"dense_split: only {changed} of {len(keys)} results change")
    for key, result in zip(keys, expect):
        fields = unpack_result(result)
        require(fields.hit and not fields.parity_error,
                f"dense_split: key {key:032x} gives {result:013x}")

    spread  = f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)} to {max(counts)}"
    summary = (f"CONTROL split {dense.SPLIT_PATCH}, {len(entries['final'])} final entries, "
               f"AP bit 6 set in {spread} of {per_engine} keys per engine, "
               f"{changed} of {len(keys)} results change")
    return Case("dense_split", patch, keys, expect, base="dense", summary=summary)


def dense_misc_case(base):
    patch   = dense.misc_patch(Image(base.commands))
    image   = Image(base.commands)
    patched = Image(base.commands + patch)
    for index in range(16):
        before = image.read(MISC, index)
        after  = patched.read(MISC, index)
        require(before ^ after == (1 << 128) - 1, f"dense_misc: misc word {index} is not the complement")

    keys    = base.keys
    expect  = interpret(patched, keys)
    changed = sum(a != b for a, b in zip(expect, base.expect))
    require(changed >= SPLIT_CHANGED_SHARE * len(keys),
            f"dense_misc: only {changed} of {len(keys)} results change")
    summary = (f"misc table complemented, split {dense.DENSE_SPLIT} again, "
               f"{changed} of {len(keys)} results change")
    return Case("dense_misc", patch, keys, expect, base="dense", summary=summary)


def dense_action_case(base, tries):
    image   = Image(base.commands)
    patch, keys, reach = dense.build_action(ACTION_KEY_SEED, image, tries)
    patched = Image(base.commands + patch)
    require(control_split(patched.control) == dense.ACTION_SPLIT,
            f"dense_action: split is not {dense.ACTION_SPLIT}")
    require(sorted(patched.words[ACTION]) == list(range(dense.ACTION_WORDS)),
            "dense_action: action table not written whole")

    expect = interpret(patched, keys)
    for n, (key, result) in enumerate(zip(keys, expect)):
        fields = unpack_result(result)
        require(fields.hit and not fields.parity_error and fields.rule == (n // dense.ENGINES) << 2,
                f"dense_action: key {n} ({key:032x}) gives {result:013x}")

    finals  = sum(1 for command, _ in patch if (command >> 16) & 0xF in (FINAL0, FINAL1))
    summary = (f"CONTROL split {dense.ACTION_SPLIT}, {finals} final words, {reach} final entries "
               f"reachable, every action word written and hit once in each engine")
    return Case("dense_action", patch, keys, expect, base="dense", summary=summary)

#------------------------------------------------------------------------------
# Output
#------------------------------------------------------------------------------

def write_case(folder, case):
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "sizes.hex", [f"{len(case.commands):08x}", f"{len(case.keys):08x}"])
    write_lines(folder / "commands.hex", [format_command(c, d) for c, d in case.commands])
    write_lines(folder / "keys.hex", [f"{key:032x}" for key in case.keys])
    write_lines(folder / "expect.hex", [f"{result:013x}" for result in case.expect])
    if case.base:
        write_lines(folder / "base.txt", [case.base])
    if case.rules:
        write_lines(folder / "rules.txt",
                    [format_rule(n, r) for n, r in enumerate(case.rules)])


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_readme(folder, cases):
    lines = [
        "..",
        "   " + "-" * 75,
        "   README.rst  Testbench case folders",
        "   " + "-" * 75,
        "",
        "Test Cases",
        "==========",
        "",
        "Every folder here is written by ``model/make_cases.py`` and must not be",
        "edited by hand. Run the script again after a change to the model.",
        "",
        "A case holds ``sizes.hex`` (command count, key count), ``commands.hex``",
        "(COMMAND, WDATA3 to WDATA0 per line), ``keys.hex`` and ``expect.hex``.",
        "A patch case also holds ``base.txt``, which names the case whose",
        "commands are loaded first. A rule-set case holds ``rules.txt``, the",
        "rules in priority order.",
        "",
        "The dense case is a random table image without a rule set, so its",
        "results come from the table walk alone. Its keys are chosen so that",
        "every engine reads every reachable entry, all 512 misc entries",
        "included, assuming that key n is looked up by engine n mod 8. That",
        "holds when the count of keys since the core reset is a multiple of",
        "eight at its first key.",
        "",
        "The dense_split case is applied after the dense keys and writes only",
        "CONTROL, with a = 0 and p + m = 5. Most of its keys reach AP labels",
        "with bit 6 set, which must not reach the final index when a = 0.",
        "",
        "The dense_action case is applied after dense_misc and writes the misc",
        "table of dense again. It writes every action word with good parity",
        "equal to the parity of its index, in the order the testbench replays",
        "backwards with every bit inverted. Key n hits action word n / 8, so",
        "each engine looks up every action word once.",
        "",
    ]
    width = max(len(case.name) for case in cases)
    rule  = f"{'=' * width}  {'=' * 8}  {'=' * 5}  {'=' * 60}"
    lines += [rule, f"{'Case':<{width}}  Commands  Keys   Contents", rule]
    for case in cases:
        lines.append(f"{case.name:<{width}}  {len(case.commands):<8}  "
                     f"{len(case.keys):<5}  {case.summary}")
    lines += [rule]
    write_lines(folder / "README.rst", lines)

#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def build_cases():
    small = small_case()
    image = Image(small.commands)
    cases = [base_case(), small, r8_case()]
    cases += parity_cases(small, image)
    cases.append(rewrite_case(small, image))
    dense_full, tries = dense_case()
    cases += [dense_full, dense_split_case(dense_full, tries), dense_misc_case(dense_full),
              dense_action_case(dense_full, tries)]
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case folders.")
    parser.add_argument("--out", type=Path, default=CASES,
                        help="folder that receives the case folders")
    options = parser.parse_args()

    try:
        cases = build_cases()
    except (CaseError, TableOverflow) as error:
        print(f"make_cases: {error}", file=sys.stderr)
        return 1

    for case in cases:
        write_case(options.out / case.name, case)
        print(f"{case.name:14s} {len(case.commands):5d} commands "
              f"{len(case.keys):5d} keys  {case.summary}")
    write_readme(options.out, cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
