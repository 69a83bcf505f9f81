#!/usr/bin/env python3
#------------------------------------------------------------------------------
# check_model.py  Self-check of compiler, interpreter and cases
#------------------------------------------------------------------------------

import argparse
import filecmp
import sys
import tempfile
from pathlib import Path

# No bytecode caches in the checkout
sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model import make_cases
from model.classbench import Profile, generate
from model.compiler import TableOverflow, compile_rules
from model.fields import FINAL0, FINAL1, TABLE_NAMES, with_parity
from model.image import Image, UnwrittenWord, read_commands, read_hex
from model.interpreter import classify
from model.keys import KeySampler, tagged
from model.rules import Rule, classify_linear

#------------------------------------------------------------------------------
# Rule sets under test
#------------------------------------------------------------------------------

MISC_PROFILE = Profile(
    rules                = 120,
    address_pairs        = 8,
    source_prefixes      = 6,
    destination_prefixes = 6,
    exact_ports          = (80, 443, 53),
    application_mix      = (((6,    None, None, None), 0.40),
                            ((17,   None, None, None), 0.20),
                            ((6,    None, 0x02, None), 0.08),
                            ((6,    None, 0x12, 5),    0.06),
                            ((17,   46,   None, None), 0.08),
                            ((17,   10,   None, 7),    0.06),
                            ((None, None, None, 5),    0.06),
                            ((1,    None, None, None), 0.06)))

PORT_PROFILE = Profile(
    rules                = 80,
    address_pairs        = 5,
    source_prefixes      = 4,
    destination_prefixes = 4,
    exact_ports          = (80, 443, 53, 8080),
    arbitrary_ranges     = ((6000, 6063), (137, 139), (33434, 33534)))

DEEP_PROFILE = Profile(
    rules                = 150,
    address_pairs        = 16,
    source_prefixes      = 12,
    destination_prefixes = 12,
    smoothing            = 4,
    nest_share           = 0.8,
    application_mix      = (((6,  None, None, None), 0.70),
                            ((17, None, None, None), 0.30)),
    port_pair_mix        = {6:  {("WC", "EM"): 0.8, ("WC", "WC"): 0.2},
                            17: {("WC", "EM"): 0.8, ("WC", "WC"): 0.2}})

PROFILES = (
    ("base",  make_cases.BASE_PROFILE,  2),
    ("small", make_cases.SMALL_PROFILE, 3),
    ("r8",    make_cases.R8_PROFILE,    2),
    ("misc",  MISC_PROFILE,             2),
    ("port",  PORT_PROFILE,             2),
    ("deep",  DEEP_PROFILE,             2),
)

SEED_LIMIT = 60


class Checker:

    def __init__(self):
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        print(f"FAIL {message}")

    def note(self, message):
        print(f"     {message}")

#------------------------------------------------------------------------------
# Table walk against linear search
#------------------------------------------------------------------------------

def break_image(image):
    # Point one matching final entry at a different rule, with its parity
    # put right, so that only the comparison can notice the change.
    for table in (FINAL0, FINAL1):
        for index in sorted(image.words[table]):
            word = image.words[table][index]
            for position in range(8):
                entry = (word >> (16 * position)) & 0xFFFF
                if entry & 0x4000:
                    rule  = (entry & 0x3FF) ^ 1
                    new   = with_parity(0x4000 | rule, 15)
                    image.words[table][index] = (word & ~(0xFFFF << (16 * position))
                                                 | (new << (16 * position)))
                    return (f"{TABLE_NAMES[table]} word {index} entry {position} "
                            f"to rule {rule}")
    return None


def compare(checker, name, rules, default_action, image, keys):
    mismatches = 0
    for key in keys:
        expected = classify_linear(rules, default_action, key)
        try:
            result = classify(image, key)
        except UnwrittenWord as error:
            checker.fail(f"{name}: key {key:032x}: {error}")
            return
        if result != expected:
            mismatches += 1
            if mismatches <= 3:
                checker.fail(f"{name}: key {key:032x} gives {result:013x}, "
                             f"linear search {expected:013x}")
    if mismatches:
        checker.fail(f"{name}: {mismatches} of {len(keys)} keys differ")


def check_rule_sets(checker, broken):
    for label, profile, wanted in PROFILES:
        found = 0
        for seed in range(SEED_LIMIT):
            if found == wanted:
                break
            rules, default_action = generate(profile, seed + 1000)
            try:
                compiled = compile_rules(rules, default_action)
            except TableOverflow:
                continue
            found += 1

            image = Image(compiled.commands)
            if broken:
                checker.note(f"image broken on purpose: {break_image(image)}")
                broken = False

            sampler = KeySampler(rules, seed)
            keys    = tagged(sampler.mixed(per_rule=3, edges=3, randoms=1000))
            name    = f"{label} seed {seed + 1000}"
            compare(checker, name, rules, default_action, image, keys)
            checker.note(f"{name}: {len(rules)} rules, split {compiled.split}, "
                         f"{len(compiled.commands)} commands, {len(keys)} keys")
        if found < wanted:
            checker.fail(f"{label}: {found} of {wanted} rule sets fit "
                         f"in {SEED_LIMIT} seeds")

#------------------------------------------------------------------------------
# Overflow rejection
#------------------------------------------------------------------------------

ANY_ADDRESS = (0, 0)
ANY_PORT    = (0, 65535)


def rule(number, source=ANY_ADDRESS, destination=ANY_ADDRESS, source_port=ANY_PORT,
         destination_port=ANY_PORT, protocol=None, dscp=None, flags=None, ingress=None):
    return Rule(source, destination, source_port, destination_port, protocol,
                dscp, flags, ingress, action=number)


def numbered(specs):
    return [rule(n, **spec) for n, spec in enumerate(specs)]


def overflow_sets():
    pairs_8x8   = [dict(source=(s << 24, 8), destination=(d << 24, 8))
                   for s in range(8) for d in range(8)]
    ports_16    = [dict(destination_port=(p, p)) for p in range(16)]
    misc_combos = ([dict(protocol=p, dscp=d) for p in (1, 6, 17, 47) for d in (10, 20, 30)]
                   + [dict(protocol=p) for p in (1, 6, 17, 47)])
    return (
        ("action",  numbered([dict(destination_port=(n % 65536, n % 65536))
                              for n in range(1025)])),
        ("sa_hi",   numbered([dict(source=(n << 24, 12)) for n in range(70)])),
        ("sa_lo",   numbered([dict(source=(n << 16, 20)) for n in range(70)])),
        ("da_hi",   numbered([dict(destination=(n << 24, 12)) for n in range(70)])),
        ("da_lo",   numbered([dict(destination=(n << 16, 20)) for n in range(70)])),
        ("sp_trie", numbered([dict(source_port=(n << 8, n << 8)) for n in range(70)])),
        ("dp_trie", numbered([dict(destination_port=(n << 8, n << 8)) for n in range(70)])),
        ("SA",      numbered([dict(source=(n << 24, 8)) for n in range(70)])),
        ("DA",      numbered([dict(destination=(n << 24, 8)) for n in range(70)])),
        ("SP",      numbered([dict(source_port=(n, n)) for n in range(33)])),
        ("DP",      numbered([dict(destination_port=(n, n)) for n in range(65)])),
        ("PR",      numbered([dict(protocol=n) for n in range(8)])),
        ("DS",      numbered([dict(dscp=n) for n in range(4)])),
        ("FL",      numbered([dict(flags=n) for n in range(4)])),
        ("IP",      numbered([dict(ingress=n) for n in range(4)])),
        ("MI",      numbered(misc_combos)),
        ("AP",      numbered([dict(source=(s << 24, 8), destination=(d << 24, 8))
                              for s in range(12) for d in range(12)])),
        ("PP",      numbered([dict(source_port=(s, s), destination_port=(d, d))
                              for s in range(12) for d in range(12)])),
        ("final",   numbered(pairs_8x8 + ports_16)),
    )


def check_overflows(checker):
    for expected, rules in overflow_sets():
        try:
            compile_rules(rules, 0xDEADBEEF)
        except TableOverflow as error:
            if error.name == expected:
                checker.note(f"rejected as expected: {error}")
            else:
                checker.fail(f"{expected} set rejected for {error.name}: {error}")
            continue
        checker.fail(f"{expected} set of {len(rules)} rules was accepted")

    # A forced split that cannot hold the set
    rules, default_action = generate(make_cases.R8_PROFILE, 0)
    try:
        compile_rules(rules, default_action, split=(6, 4, 2))
        checker.fail("r8 set accepted with split (6, 4, 2)")
    except TableOverflow as error:
        if error.name != "final":
            checker.fail(f"r8 set with split (6, 4, 2) rejected for {error.name}")
        else:
            checker.note(f"rejected as expected with split (6, 4, 2): {error}")

#------------------------------------------------------------------------------
# Case folders
#------------------------------------------------------------------------------

def case_image(folder):
    commands = read_commands(folder / "commands.hex")
    base     = folder / "base.txt"
    if base.exists():
        name     = base.read_text().strip()
        commands = read_commands(folder.parent / name / "commands.hex") + commands
    return Image(commands)


def check_case(checker, folder):
    sizes  = read_hex(folder / "sizes.hex", 8)
    keys   = read_hex(folder / "keys.hex", 32)
    expect = read_hex(folder / "expect.hex", 13)
    count  = len(read_commands(folder / "commands.hex"))

    if sizes != [count, len(keys)] or len(expect) != len(keys):
        checker.fail(f"{folder.name}: sizes.hex {sizes} against {count} commands, "
                     f"{len(keys)} keys, {len(expect)} results")
        return

    image = case_image(folder)
    bad   = 0
    for line, (key, result) in enumerate(zip(keys, expect)):
        if key & 0x3F != line % 64:
            checker.fail(f"{folder.name}: key on line {line + 1} has tag {key & 0x3F}")
            return
        try:
            if classify(image, key) != result:
                bad += 1
        except UnwrittenWord as error:
            checker.fail(f"{folder.name}: line {line + 1}: {error}")
            return
    if bad:
        checker.fail(f"{folder.name}: {bad} of {len(keys)} results differ from expect.hex")
    else:
        checker.note(f"{folder.name}: {count} commands, {len(keys)} keys agree")


def check_cases(checker, folder):
    if not folder.is_dir():
        checker.fail(f"case folder {folder} is missing")
        return

    try:
        cases = make_cases.build_cases()
    except (make_cases.CaseError, TableOverflow) as error:
        checker.fail(f"make_cases.py cannot build the cases: {error}")
        return

    with tempfile.TemporaryDirectory() as scratch:
        fresh = Path(scratch)
        for case in cases:
            make_cases.write_case(fresh / case.name, case)
        make_cases.write_readme(fresh, cases)

        for case in cases:
            if not (folder / case.name).is_dir():
                checker.fail(f"case {case.name} is missing from {folder}")
                continue
            check_case(checker, folder / case.name)
            made = sorted(p.name for p in (fresh / case.name).iterdir())
            kept = sorted(p.name for p in (folder / case.name).iterdir())
            _, differ, missing = filecmp.cmpfiles(fresh / case.name, folder / case.name,
                                                  made, shallow=False)
            stale = sorted(set(differ + missing) | (set(made) ^ set(kept)))
            if stale:
                checker.fail(f"{case.name}: files differ from a fresh run of "
                             f"make_cases.py: {stale}")
        if not filecmp.cmp(fresh / "README.rst", folder / "README.rst", shallow=False):
            checker.fail("README.rst differs from a fresh run of make_cases.py")

#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--cases", type=Path, default=make_cases.CASES,
                        help="case folder to check against a fresh run")
    parser.add_argument("--break-image", action="store_true",
                        help="corrupt one final entry of the first rule set")
    options = parser.parse_args()

    checker = Checker()
    print("Table walk against linear search")
    check_rule_sets(checker, options.break_image)
    print("Overflow rejection")
    check_overflows(checker)
    print("Case folders")
    check_cases(checker, options.cases)

    if checker.failures:
        print(f"check_model: FAIL, {checker.failures} failures")
        return 1
    print("check_model: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
