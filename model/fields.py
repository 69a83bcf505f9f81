#------------------------------------------------------------------------------
# fields.py  Key, result, command and table constants
#------------------------------------------------------------------------------

from typing import NamedTuple

#------------------------------------------------------------------------------
# Table numbers
#------------------------------------------------------------------------------

SA_HI     = 0
SA_LO     = 1
DA_HI     = 2
DA_LO     = 3
SP_TRIE   = 4
DP_TRIE   = 5
ADDR_PAIR = 6
PORT_PAIR = 7
FINAL0    = 8
FINAL1    = 9
ACTION    = 10
PROTOCOL  = 11
DSCP      = 12
FLAGS     = 13
PORT      = 14
MISC      = 15

TABLE_NAMES = {
    SA_HI:     "sa_hi",
    SA_LO:     "sa_lo",
    DA_HI:     "da_hi",
    DA_LO:     "da_lo",
    SP_TRIE:   "sp_trie",
    DP_TRIE:   "dp_trie",
    ADDR_PAIR: "addr_pair",
    PORT_PAIR: "port_pair",
    FINAL0:    "final0",
    FINAL1:    "final1",
    ACTION:    "action",
    PROTOCOL:  "protocol",
    DSCP:      "dscp",
    FLAGS:     "flags",
    PORT:      "port",
    MISC:      "misc",
}

TABLE_INDEX_BITS = {
    SA_HI:     8,
    SA_LO:     8,
    DA_HI:     8,
    DA_LO:     8,
    SP_TRIE:   8,
    DP_TRIE:   8,
    ADDR_PAIR: 8,
    PORT_PAIR: 8,
    FINAL0:    8,
    FINAL1:    8,
    ACTION:    8,
    PROTOCOL:  3,
    DSCP:      1,
    FLAGS:     1,
    PORT:      1,
    MISC:      4,
}

TABLE_WORD_BITS = {table: 128 for table in TABLE_NAMES}
TABLE_WORD_BITS[PORT_PAIR] = 64

FLOP_LABEL_BITS = {
    PROTOCOL: 3,
    DSCP:     2,
    FLAGS:    2,
    PORT:     2,
    MISC:     4,
}

#------------------------------------------------------------------------------
# Commands and registers
#------------------------------------------------------------------------------

OP_TABLE_WRITE    = 0
OP_REGISTER_WRITE = 2

REG_CONTROL        = 0
REG_DEFAULT_ACTION = 1

CONTROL_MASK        = 0x3777
COMMAND_FIELDS_MASK = 0xC71F00FF

# Parity policy, CONTROL[13:12] of the policy revision
POLICY_OPEN  = 0
POLICY_DENY  = 1
POLICY_TRAP  = 2
POLICY_SPARE = 3

OPCODE_DENY  = 1
OPCODE_TRAP  = 2


def table_command(table, index, parity=0):
    return (OP_TABLE_WRITE << 30) | (parity << 20) | (table << 16) | index


def register_command(number):
    return (OP_REGISTER_WRITE << 30) | number


def control_value(split):
    a, p, m = split
    return a | (p << 4) | (m << 8)


def control_split(control):
    return control & 7, (control >> 4) & 7, (control >> 8) & 7


def control_policy(control):
    return (control >> 12) & 3


def policy_action(action, policy):
    # The spare code acts as deny, so that no code opens the filter by mistake.
    if policy == POLICY_OPEN:
        return action
    opcode = OPCODE_TRAP if policy == POLICY_TRAP else OPCODE_DENY
    return action & 0x3FFFFFFF | opcode << 30

#------------------------------------------------------------------------------
# Label spaces and limits
#------------------------------------------------------------------------------

LABEL_BITS = {
    "SA": 6,
    "DA": 6,
    "SP": 5,
    "DP": 6,
    "PR": 3,
    "DS": 2,
    "FL": 2,
    "IP": 2,
    "MI": 4,
    "AP": 7,
    "PP": 7,
}

TRIE_NODES_PER_LEVEL = 64
FINAL_INDEX_BITS     = 12
SPLIT_MIN            = 1
SPLIT_MAX            = 7
MAX_RULES            = 1024

#------------------------------------------------------------------------------
# Key and result formats
#------------------------------------------------------------------------------

class Key(NamedTuple):
    source:           int
    destination:      int
    source_port:      int
    destination_port: int
    protocol:         int
    dscp:             int
    flags:            int
    ingress:          int
    tag:              int


def pack_key(key):
    return ((key.source << 96)
            | (key.destination << 64)
            | (key.source_port << 48)
            | (key.destination_port << 32)
            | (key.protocol << 24)
            | (key.dscp << 18)
            | (key.flags << 12)
            | (key.ingress << 6)
            | key.tag)


def unpack_key(value):
    return Key(source=(value >> 96) & 0xFFFFFFFF,
               destination=(value >> 64) & 0xFFFFFFFF,
               source_port=(value >> 48) & 0xFFFF,
               destination_port=(value >> 32) & 0xFFFF,
               protocol=(value >> 24) & 0xFF,
               dscp=(value >> 18) & 0x3F,
               flags=(value >> 12) & 0x3F,
               ingress=(value >> 6) & 0x3F,
               tag=value & 0x3F)


class Result(NamedTuple):
    tag:          int
    hit:          int
    rule:         int
    action:       int
    parity_error: int


def pack_result(result):
    return ((result.tag << 44)
            | (result.hit << 43)
            | (result.rule << 33)
            | (result.action << 1)
            | result.parity_error)


def unpack_result(value):
    return Result(tag=(value >> 44) & 0x3F,
                  hit=(value >> 43) & 1,
                  rule=(value >> 33) & 0x3FF,
                  action=(value >> 1) & 0xFFFFFFFF,
                  parity_error=value & 1)

#------------------------------------------------------------------------------
# Parity
#------------------------------------------------------------------------------

def parity(value):
    return value.bit_count() & 1


def with_parity(value, parity_bit):
    return value | (parity(value) << parity_bit)
