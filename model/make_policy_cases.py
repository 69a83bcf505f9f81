#!/usr/bin/env python3
#------------------------------------------------------------------------------
# make_policy_cases.py  Parity policy case folder generator
#------------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

# No bytecode caches in the checkout
sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import make_cases
from model.fields import (
    OPCODE_DENY, OPCODE_TRAP, POLICY_OPEN, POLICY_DENY, POLICY_TRAP, POLICY_SPARE,
    REG_CONTROL, REG_DEFAULT_ACTION, TABLE_NAMES, control_policy,
    register_command, unpack_result)
from model.image import Image, format_command
from model.interpreter import classify
from model.make_cases import CaseError, require, retagged, write_lines

CASES = ROOT / "tests" / "policy"

ENGINES         = 8
KEYS_PER_ENGINE = 32
KIND_KEYS       = 2
POLICIES        = (POLICY_OPEN, POLICY_DENY, POLICY_TRAP, POLICY_SPARE)
KINDS           = ("trie", "pair", "final", "action")

# The default action's opcode is set to deny in one folder and to trap in the
# other, so that every policy that closes changes both opcode bits in one of
# them.
DEFAULT_OPCODES = (("default_deny", OPCODE_DENY), ("default_trap", OPCODE_TRAP))

#------------------------------------------------------------------------------
# Key choice
#------------------------------------------------------------------------------

def kinds_met(small, corruptions, keys):
    """For each key, the set of corruption kinds whose entry it reads."""
    met = [set() for _ in keys]
    for kind, command in zip(KINDS, corruptions):
        image = Image(small.commands + [command])
        for n, key in enumerate(keys):
            if unpack_result(classify(image, key)).parity_error:
                met[n].add(kind)
    return met


def engine_keys(pool, met, clean, engine):
    errors = []
    for kind in KINDS:
        alone = [key for key, kinds in zip(pool, met) if kinds == {kind}]
        require(len(alone) >= KIND_KEYS * ENGINES,
                f"policy: only {len(alone)} keys meet the {kind} error alone")
        errors += alone[engine * KIND_KEYS:(engine + 1) * KIND_KEYS]
    rest   = KEYS_PER_ENGINE - len(errors)
    others = [clean[(engine * rest + i) % len(clean)] for i in range(rest)]

    # Keys with an error are spread over the case, a quarter of every eight
    # lines, so that a policy change under traffic meets some of them.
    spacing = KEYS_PER_ENGINE // len(errors)
    return [errors.pop(0) if (i + engine) % spacing == 0 else others.pop(0)
            for i in range(KEYS_PER_ENGINE)]


def choose_keys(small, corruptions):
    pool = []
    seen = set()
    for key in small.keys + [key for case in corruptions.values() for key in case.keys]:
        if key & ~0x3F not in seen:
            seen.add(key & ~0x3F)
            pool.append(key)
    met   = kinds_met(small, [case.commands[0] for case in corruptions.values()], pool)
    clean = [key for key, kinds in zip(pool, met) if not kinds]
    require(len(clean) >= KEYS_PER_ENGINE, f"policy: only {len(clean)} keys meet no error")

    # Key n is looked up by engine n mod 8 when the deal count is a multiple of
    # eight at the first key.
    lists = [engine_keys(pool, met, clean, engine) for engine in range(ENGINES)]
    keys  = [lists[n % ENGINES][n // ENGINES] for n in range(ENGINES * KEYS_PER_ENGINE)]
    return retagged(keys)

#------------------------------------------------------------------------------
# Cases
#------------------------------------------------------------------------------

def control_with(control, policy):
    return control & ~(3 << 12) | policy << 12


def policy_case(name, opcode, small, corruptions, keys):
    base_image = Image(small.commands)
    default    = base_image.default_action & 0x3FFFFFFF | opcode << 30
    commands   = [(register_command(REG_DEFAULT_ACTION), default)]
    commands  += [case.commands[0] for case in corruptions.values()]
    require(control_policy(base_image.control) == POLICY_OPEN,
            f"{name}: the small case's CONTROL already sets a policy")

    expects = {}
    for policy in POLICIES:
        image = Image(small.commands + commands
                      + [(register_command(REG_CONTROL), control_with(base_image.control, policy))])
        expects[policy] = [classify(image, key) for key in keys]

    # Only the opcode of a result with a parity error follows the policy.
    errors = [unpack_result(result).parity_error for result in expects[POLICY_OPEN]]
    for policy in POLICIES:
        opcode_wanted = {POLICY_OPEN: opcode, POLICY_TRAP: OPCODE_TRAP}.get(policy, OPCODE_DENY)
        for key, result, open_result, error in zip(keys, expects[policy], expects[POLICY_OPEN], errors):
            fields = unpack_result(result)
            if not error:
                require(result == open_result, f"{name}: key {key:032x} without an error changes "
                                               f"with policy {policy}")
                continue
            require(fields.hit == 0 and fields.rule == 0 and fields.parity_error == 1
                    and fields.action == default & 0x3FFFFFFF | opcode_wanted << 30,
                    f"{name}: key {key:032x} with an error gives {result:013x} under policy {policy}")

    # Every engine meets every kind of error, and sees hits and misses.
    met = kinds_met(small, [case.commands[0] for case in corruptions.values()], keys)
    for engine in range(ENGINES):
        lines = range(engine, len(keys), ENGINES)
        for kind in KINDS:
            require(sum(met[n] == {kind} for n in lines) >= KIND_KEYS,
                    f"{name}: engine {engine} meets the {kind} error alone in fewer than {KIND_KEYS} keys")
        fields = [unpack_result(expects[POLICY_OPEN][n]) for n in lines]
        require(any(f.hit for f in fields) and any(not f.hit and not f.parity_error for f in fields),
                f"{name}: engine {engine} sees no hit or no miss")

    flips  = sum(a != b for a, b in zip(expects[POLICY_DENY], expects[POLICY_TRAP]))
    where  = ", ".join(f"{TABLE_NAMES[(c >> 16) & 0xF]} word {c & 0xFF}"
                       for c, _ in commands[1:])
    summary = (f"DEFAULT_ACTION opcode {opcode}, errors in {where}, "
               f"{sum(errors)} of {len(keys)} keys meet one, {flips} differ between deny and trap")
    return make_cases.Case(name, commands, keys, expects[POLICY_OPEN], base="small", summary=summary), expects


def build_cases():
    small = make_cases.small_case()
    image = Image(small.commands)
    corruptions = {kind: case for kind, case in zip(KINDS, make_cases.parity_cases(small, image))}
    keys  = choose_keys(small, corruptions)
    return [policy_case(name, opcode, small, corruptions, keys) for name, opcode in DEFAULT_OPCODES]

#------------------------------------------------------------------------------
# Output
#------------------------------------------------------------------------------

def write_case(folder, case, expects):
    make_cases.write_case(folder, case)
    for policy in POLICIES[1:]:
        write_lines(folder / f"expect{policy}.hex", [f"{result:013x}" for result in expects[policy]])


def write_readme(folder, cases):
    lines = [
        "..",
        "   " + "-" * 75,
        "   README.rst  Parity policy case folders",
        "   " + "-" * 75,
        "",
        "Parity Policy Cases",
        "===================",
        "",
        "Every folder here is written by ``model/make_policy_cases.py`` and must",
        "not be edited by hand. The cases test the parity policy of CONTROL[13:12]",
        "in the policy revision and are read by its testbench only.",
        "",
        "A folder is a patch case on ``small`` in the format of ``tests/cases``.",
        "Its commands write DEFAULT_ACTION with a chosen opcode and the four",
        "entries with bad parity of the cases ``parity_trie``, ``parity_pair``,",
        "``parity_final`` and ``parity_action``. ``expect.hex`` holds the results",
        "with the policy at fail-open, and ``expect1.hex`` to ``expect3.hex`` those",
        "with CONTROL[13:12] at 1 to 3 and the split of ``small``. The testbench",
        "writes CONTROL itself.",
        "",
        f"Both folders hold the same {ENGINES * KEYS_PER_ENGINE} keys. Key n is looked up by engine n mod 8",
        "when the count of keys since the core reset is a multiple of eight at its",
        f"first key, and each engine then meets each kind of error alone in {KIND_KEYS} keys.",
        "The keys with an error are two of every eight lines, so that a policy",
        "change under traffic meets some of them.",
        "",
    ]
    width = max(len(case.name) for case, _ in cases)
    rule  = f"{'=' * width}  {'=' * 8}  {'=' * 5}  {'=' * 60}"
    lines += [rule, f"{'Case':<{width}}  Commands  Keys   Contents", rule]
    for case, _ in cases:
        lines.append(f"{case.name:<{width}}  {len(case.commands):<8}  "
                     f"{len(case.keys):<5}  {case.summary}")
    lines += [rule]
    write_lines(folder / "README.rst", lines)


def main():
    parser = argparse.ArgumentParser(description="Write the parity policy case folders.")
    parser.add_argument("--out", type=Path, default=CASES,
                        help="folder that receives the case folders")
    options = parser.parse_args()

    try:
        cases = build_cases()
    except CaseError as error:
        print(f"make_policy_cases: {error}", file=sys.stderr)
        return 1

    for case, expects in cases:
        write_case(options.out / case.name, case, expects)
        print(f"{case.name:14s} {len(case.commands):5d} commands "
              f"{len(case.keys):5d} keys  {case.summary}")
    write_readme(options.out, cases)
    return 0


if __name__ == "__main__":
    sys.exit(main())
