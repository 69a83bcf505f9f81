#------------------------------------------------------------------------------
# image.py  Table image built from a command list
#------------------------------------------------------------------------------

from pathlib import Path

from model.fields import (
    ACTION, FLOP_LABEL_BITS, TABLE_NAMES, TABLE_INDEX_BITS,
    TABLE_WORD_BITS, OP_TABLE_WRITE, OP_REGISTER_WRITE, REG_CONTROL,
    REG_DEFAULT_ACTION, CONTROL_MASK, COMMAND_FIELDS_MASK)


class UnwrittenWord(Exception):
    pass


class Image:

    def __init__(self, commands=()):
        self.words          = {table: {} for table in TABLE_NAMES}
        self.action_parity  = {}
        self.control        = None
        self.default_action = None
        for command, data in commands:
            self.apply(command, data)

    def apply(self, command, data):
        if command & ~COMMAND_FIELDS_MASK:
            raise ValueError(f"reserved COMMAND bits set in {command:08x}")
        if data >> 128:
            raise ValueError("write data wider than 128 bits")

        op     = command >> 30
        parity = (command >> 20) & 1
        table  = (command >> 16) & 0xF
        index  = command & 0xFF

        if op == OP_TABLE_WRITE:
            index &= (1 << TABLE_INDEX_BITS[table]) - 1
            self.words[table][index] = self.stored(table, data)
            if table == ACTION:
                self.action_parity[index] = parity
        elif op == OP_REGISTER_WRITE:
            if index == REG_CONTROL:
                self.control = data & CONTROL_MASK
            elif index == REG_DEFAULT_ACTION:
                self.default_action = data & 0xFFFFFFFF
            else:
                raise ValueError(f"register write to unknown register {index}")
        else:
            raise ValueError(f"command {command:08x} is not a write")

    @staticmethod
    def stored(table, data):
        data &= (1 << TABLE_WORD_BITS[table]) - 1
        if table in FLOP_LABEL_BITS:
            field = (1 << FLOP_LABEL_BITS[table]) - 1
            mask  = sum(field << (4 * e) for e in range(32))
            data &= mask
        return data

    def read(self, table, index):
        try:
            return self.words[table][index]
        except KeyError:
            raise UnwrittenWord(f"{TABLE_NAMES[table]} word {index} read "
                                f"but never written") from None

    def registers(self):
        if self.control is None or self.default_action is None:
            raise UnwrittenWord("CONTROL or DEFAULT_ACTION never written")
        return self.control, self.default_action

    def copy(self):
        other = Image()
        other.words          = {t: dict(w) for t, w in self.words.items()}
        other.action_parity  = dict(self.action_parity)
        other.control        = self.control
        other.default_action = self.default_action
        return other

#------------------------------------------------------------------------------
# Case files
#------------------------------------------------------------------------------

def format_command(command, data):
    return f"{command:08x}{data:032x}"


def parse_command(line):
    text = line.strip()
    if len(text) != 40:
        raise ValueError(f"command line is not 40 hex digits: {text!r}")
    value = int(text, 16)
    return value >> 128, value & ((1 << 128) - 1)


def read_hex(path, digits):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if len(text) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits")
        values.append(int(text, 16))
    return values


def read_commands(path):
    return [parse_command(line) for line in Path(path).read_text().splitlines()]
