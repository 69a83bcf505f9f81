#------------------------------------------------------------------------------
# interpreter.py  Classification by walking the table image
#------------------------------------------------------------------------------

from model.fields import (
    SA_HI, SA_LO, DA_HI, DA_LO, SP_TRIE, DP_TRIE, ADDR_PAIR, PORT_PAIR,
    FINAL0, ACTION, PROTOCOL, DSCP, FLAGS, PORT, MISC,
    Result, pack_result, unpack_key, control_split, control_policy, policy_action, parity)


class Walk:

    def __init__(self, image, trace):
        self.image = image
        self.trace = trace
        self.error = 0

    def read(self, table, index, position):
        if self.trace is not None:
            self.trace.append((table, index, position))
        return self.image.read(table, index)

    def entry(self, table, index, position, bits):
        word  = self.read(table, index, position)
        entry = (word >> (bits * position)) & ((1 << bits) - 1)
        self.error |= parity(entry)
        return entry

    def trie(self, tables, value, width):
        depth = width // 4
        node  = 0
        for level in range(depth):
            table   = tables[0] if level < 4 else tables[1]
            nibble  = (value >> (width - 4 - 4 * level)) & 0xF
            entry   = self.entry(table, ((level % 4) << 6) | node, nibble, 8)
            payload = entry & 0x3F
            if entry & 0x40 or level == depth - 1:
                return payload
            node = payload

    def flop(self, table, index):
        word = self.read(table, index >> 5, index & 31)
        return (word >> (4 * (index & 31))) & 0xF


def classify(image, key_value, trace=None):
    key  = unpack_key(key_value)
    walk = Walk(image, trace)
    control, default_action = image.registers()

    # Trie walks
    sa = walk.trie((SA_HI, SA_LO), key.source, 32)
    da = walk.trie((DA_HI, DA_LO), key.destination, 32)
    sp = walk.trie((SP_TRIE, SP_TRIE), key.source_port, 16) & 0x1F
    dp = walk.trie((DP_TRIE, DP_TRIE), key.destination_port, 16)

    # Flop tables and misc crossproduct
    pr = walk.flop(PROTOCOL, key.protocol)
    ds = walk.flop(DSCP, key.dscp)
    fl = walk.flop(FLAGS, key.flags)
    ip = walk.flop(PORT, key.ingress)
    mi = walk.flop(MISC, (pr << 6) | (ds << 4) | (fl << 2) | ip)

    # Pair tables
    ap_index = (sa << 6) | da
    pp_index = (sp << 6) | dp
    ap = walk.entry(ADDR_PAIR, ap_index >> 4, ap_index & 0xF, 8) & 0x7F
    pp = walk.entry(PORT_PAIR, pp_index >> 3, pp_index & 0x7, 8) & 0x7F

    # Final index
    a, p, m = control_split(control)
    index = ((ap & ((1 << a) - 1)) << (p + m)
             | (pp & ((1 << p) - 1)) << m
             | (mi & ((1 << m) - 1))) & 0xFFF
    final = walk.entry(FINAL0 + (index >> 11), (index >> 3) & 0xFF, index & 7, 16)
    match = (final >> 14) & 1
    rule  = final & 0x3FF

    # Action
    action = default_action
    if match:
        word        = walk.read(ACTION, rule >> 2, rule & 3)
        walk.error |= parity(word) ^ image.action_parity[rule >> 2]
        action      = (word >> (32 * (rule & 3))) & 0xFFFFFFFF

    if walk.error:
        result = Result(key.tag, 0, 0, policy_action(default_action, control_policy(control)), 1)
    elif match:
        result = Result(key.tag, 1, rule, action, 0)
    else:
        result = Result(key.tag, 0, 0, default_action, 0)
    return pack_result(result)
