import re
import sys
from pathlib import Path

from vpu_model import (
    CLASS_AGEN, CLASS_DJNZ, CLASS_HALT, CLASS_JUMP, CLASS_LOOP, CLASS_NAMES, CLASS_NOP, CLASS_ROT,
    CLASS_SETL, CLASS_VOP, FIELD_NAMES, GENERATOR_NAMES, OP_NAMES, TYPE_NAMES,
)

# bits that carry fields, by class
FIELD_MASKS = {
    CLASS_NOP: 0xF0000000,
    CLASS_HALT: 0xF0000000,
    CLASS_AGEN: 0xFF03FFFF,
    CLASS_SETL: 0xF07FFFFF,
    CLASS_LOOP: 0xF8000FFF,
    CLASS_JUMP: 0xF00003FF,
    CLASS_DJNZ: 0xF80003FF,
    CLASS_ROT: 0xF0003FF7,
    CLASS_VOP: 0xFFFFFFF0,
}

PRE_NAMES = ("rescale", "zero", "abs", "neg")
WRAP_NAMES = ("whole", "half", "quarter", "eighth")
HALT_WORD = CLASS_HALT << 28


class AsmError(Exception):
    pass


def field(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise AsmError(f"{name} = {value} does not fit {bits} bits")
    return value


def with_pad(word, pad):
    mask = FIELD_MASKS.get(word >> 28, 0xF0000000)
    if pad & mask:
        raise AsmError(f"pad {pad:#x} overlaps the fields of {word:#010x}")
    return word | pad


# instruction words

def nop(pad=0):
    return with_pad(CLASS_NOP << 28, pad)


def halt(pad=0):
    return with_pad(CLASS_HALT << 28, pad)


def agen(generator, field_code, value, pad=0):
    word = CLASS_AGEN << 28
    word |= field(generator, 2, "generator") << 26
    word |= field(field_code, 2, "field") << 24
    word |= field(value, 18, "value")
    return with_pad(word, pad)


def agen_base(generator, base):
    return agen(generator, 0, field(base, 10, "base"))


def agen_stride(generator, stride):
    return agen(generator, 1, field(stride, 10, "stride"))


def agen_skip(generator, every, gap):
    return agen(generator, 2, field(every, 8, "every") << 10 | field(gap, 10, "gap"))


def agen_repeat(generator, repeat, wrap=0):
    return agen(generator, 3, field(wrap, 2, "wrap") << 4 | field(repeat, 4, "repeat"))


def setl(length, right=0, left=0, pad=0):
    word = CLASS_SETL << 28
    word |= field(left, 5, "l") << 18
    word |= field(right, 5, "r") << 13
    word |= field(length, 13, "L")
    return with_pad(word, pad)


def loop(counter, count, pad=0):
    word = CLASS_LOOP << 28 | field(counter, 1, "counter") << 27 | field(count, 12, "count")
    return with_pad(word, pad)


def jump(target, pad=0):
    return with_pad(CLASS_JUMP << 28 | field(target, 10, "target"), pad)


def djnz(counter, target, pad=0):
    word = CLASS_DJNZ << 28 | field(counter, 1, "counter") << 27 | field(target, 10, "target")
    return with_pad(word, pad)


def rot(result, flush=0, beats=0, pad=0):
    word = CLASS_ROT << 28
    word |= field(beats, 10, "D") << 4
    word |= field(flush, 1, "flush") << 2
    word |= field(result, 2, "R")
    return with_pad(word, pad)


def vop(op, x=0, y=1, z=2, xtype=3, ytype=3, ztype=3, xpre=0, ypre=0, pad=0):
    word = CLASS_VOP << 28
    word |= field(op, 4, "operation") << 24
    word |= field(x, 2, "x") << 22
    word |= field(y, 2, "y") << 20
    word |= field(z, 2, "z") << 18
    word |= field(xtype, 2, "xt") << 16
    word |= field(ytype, 2, "yt") << 14
    word |= field(ztype, 2, "zt") << 12
    word |= field(xpre, 4, "xp") << 8
    word |= field(ypre, 4, "yp") << 4
    return with_pad(word, pad)


# text form

def number(text, labels=None):
    if labels is not None and text in labels:
        return labels[text]
    try:
        return int(text, 0)
    except ValueError:
        raise AsmError(f"'{text}' is neither a number nor a known label") from None


def type_code(text):
    if text.lower() in TYPE_NAMES:
        return TYPE_NAMES.index(text.lower())
    return number(text)


def pre_code(text):
    if text.lower() in ("0", "none", "-"):
        return 0
    code = 0
    for name in text.lower().split("+"):
        if name in PRE_NAMES:
            code |= 1 << PRE_NAMES.index(name)
        else:
            code |= number(name)
    return code


def generator_code(text):
    if text.upper() in GENERATOR_NAMES:
        return GENERATOR_NAMES.index(text.upper())
    return number(text)


def split_arguments(tokens):
    positional = []
    named = {}
    for token in tokens:
        if "=" in token:
            key, value = token.split("=", 1)
            named[key] = value
        else:
            positional.append(token)
    return positional, named


def encode(mnemonic, tokens, labels):
    positional, named = split_arguments(tokens)
    pad = number(named.pop("pad", "0"))

    def take(index, key, default=None):
        if key in named:
            return named.pop(key)
        if index is not None and index < len(positional):
            return positional[index]
        if default is None:
            raise AsmError(f"{mnemonic} needs {key}")
        return default

    if mnemonic == "WORD":
        word = number(take(0, "value"))
    elif mnemonic == "NOP":
        word = nop(pad)
    elif mnemonic == "HALT":
        word = halt(pad)
    elif mnemonic == "AGEN":
        generator = generator_code(take(0, "gen"))
        name = take(1, "field").upper()
        if name == "BASE":
            word = agen(generator, 0, field(number(take(2, "value")), 10, "base"), pad)
        elif name == "STRIDE":
            word = agen(generator, 1, field(number(take(2, "value")), 10, "stride"), pad)
        elif name == "SKIP":
            every = field(number(take(2, "every")), 8, "every")
            gap = field(number(take(3, "gap")), 10, "gap")
            word = agen(generator, 2, every << 10 | gap, pad)
        elif name == "REPEAT":
            repeat = field(number(take(2, "repeat")), 4, "repeat")
            wrap = take(3, "wrap", "0")
            wrap = WRAP_NAMES.index(wrap) if wrap in WRAP_NAMES else number(wrap)
            word = agen(generator, 3, field(wrap, 2, "wrap") << 4 | repeat, pad)
        else:
            word = agen(generator, number(name), number(take(2, "value")), pad)
    elif mnemonic == "SETL":
        word = setl(number(take(0, "L")), number(take(1, "r", "0")), number(take(2, "l", "0")), pad)
    elif mnemonic == "LOOP":
        word = loop(number(take(0, "counter")), number(take(1, "count")), pad)
    elif mnemonic == "JUMP":
        word = jump(number(take(0, "target"), labels), pad)
    elif mnemonic == "DJNZ":
        word = djnz(number(take(0, "counter")), number(take(1, "target"), labels), pad)
    elif mnemonic == "ROT":
        word = rot(number(take(0, "R")), number(take(1, "flush", "0")), number(take(2, "D", "0")), pad)
    elif mnemonic == "VOP":
        name = take(0, "op").upper()
        op = OP_NAMES.index(name) if name in OP_NAMES else number(name)
        word = vop(op,
                   number(take(None, "x", "0")), number(take(None, "y", "1")), number(take(None, "z", "2")),
                   type_code(take(None, "xt", "cint16")), type_code(take(None, "yt", "cint16")),
                   type_code(take(None, "zt", "cint16")),
                   pre_code(take(None, "xp", "0")), pre_code(take(None, "yp", "0")), pad)
    else:
        raise AsmError(f"unknown mnemonic {mnemonic}")
    if named:
        raise AsmError(f"{mnemonic} does not take {', '.join(sorted(named))}")
    return word


def parse(text):
    statements = []
    labels = {}
    for number_of_line, line in enumerate(text.splitlines(), 1):
        line = line.split("#")[0].strip()
        while True:
            match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s*:\s*(.*)$", line)
            if not match:
                break
            label = match.group(1)
            if label in labels:
                raise AsmError(f"line {number_of_line}: label {label} defined twice")
            labels[label] = len(statements)
            line = match.group(2)
        if line:
            tokens = line.split()
            statements.append((number_of_line, tokens[0].upper(), tokens[1:]))
    return statements, labels


def assemble(text):
    statements, labels = parse(text)
    words = []
    for number_of_line, mnemonic, tokens in statements:
        try:
            words.append(encode(mnemonic, tokens, labels))
        except AsmError as error:
            raise AsmError(f"line {number_of_line}: {error}") from None
    return words


def disassemble(word):
    kind = word >> 28
    if kind >= len(CLASS_NAMES):
        return f"WORD {word:#010x}"
    name = CLASS_NAMES[kind]
    pad = word & ~FIELD_MASKS[kind] & 0xFFFFFFFF
    suffix = f" pad={pad:#x}" if pad else ""
    if kind in (CLASS_NOP, CLASS_HALT):
        text = name
    elif kind == CLASS_AGEN:
        generator = (word >> 26) & 3
        field_code = (word >> 24) & 3
        value = word & 0x3FFFF
        gen = GENERATOR_NAMES[generator] if generator < 3 else str(generator)
        if field_code == 2:
            text = f"AGEN {gen} SKIP every={value >> 10 & 0xFF} gap={value & 0x3FF}"
        elif field_code == 3:
            text = f"AGEN {gen} REPEAT repeat={value & 0xF} wrap={value >> 4 & 3}"
        else:
            text = f"AGEN {gen} {FIELD_NAMES[field_code]} {value}"
        if value >> (18 if field_code == 2 else 6 if field_code == 3 else 10):
            text = f"AGEN {gen} {field_code} {value}"
    elif kind == CLASS_SETL:
        text = f"SETL {word & 0x1FFF} r={word >> 13 & 0x1F} l={word >> 18 & 0x1F}"
    elif kind == CLASS_LOOP:
        text = f"LOOP {word >> 27 & 1} {word & 0xFFF}"
    elif kind == CLASS_JUMP:
        text = f"JUMP {word & 0x3FF}"
    elif kind == CLASS_DJNZ:
        text = f"DJNZ {word >> 27 & 1} {word & 0x3FF}"
    elif kind == CLASS_ROT:
        text = f"ROT {word & 3} {word >> 2 & 1} {word >> 4 & 0x3FF}"
    else:
        op = word >> 24 & 0xF
        op_name = OP_NAMES[op] if op < len(OP_NAMES) else str(op)
        text = (f"VOP {op_name} x={word >> 22 & 3} y={word >> 20 & 3} z={word >> 18 & 3} "
                f"xt={TYPE_NAMES[word >> 16 & 3]} yt={TYPE_NAMES[word >> 14 & 3]} "
                f"zt={TYPE_NAMES[word >> 12 & 3]} xp={word >> 8 & 0xF} yp={word >> 4 & 0xF}")
    return text + suffix


def program_rows(words, filler=HALT_WORD):
    words = list(words)
    while len(words) % 4:
        words.append(filler)
    rows = []
    for r in range(0, len(words), 4):
        rows.append(sum(words[r + k] << (32 * k) for k in range(4)))
    return rows


def main(arguments):
    if not arguments:
        print("usage: vpu_asm.py SOURCE.asm  (prints one instruction word per line)")
        return 2
    for word in assemble(Path(arguments[0]).read_text()):
        print(f"{word:08x}  {disassemble(word)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
