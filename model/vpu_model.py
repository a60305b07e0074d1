import collections
import sys
from pathlib import Path

# element types
INT8 = 0
INT16 = 1
CINT8 = 2
CINT16 = 3
TYPE_NAMES = ("int8", "int16", "cint8", "cint16")
ELEMENT_BITS = (8, 16, 16, 32)
ELEMENTS_PER_WORD = (8, 4, 4, 2)
WORDS_PER_GROUP = (1, 2, 2, 4)
PART_BITS = (8, 16, 8, 16)
IS_COMPLEX = (False, False, True, True)

# instruction classes
CLASS_NOP = 0x0
CLASS_HALT = 0x1
CLASS_AGEN = 0x2
CLASS_SETL = 0x3
CLASS_LOOP = 0x4
CLASS_JUMP = 0x5
CLASS_DJNZ = 0x6
CLASS_ROT = 0x7
CLASS_VOP = 0x8
CLASS_NAMES = ("NOP", "HALT", "AGEN", "SETL", "LOOP", "JUMP", "DJNZ", "ROT", "VOP")

# vector operations
ADD = 0
MUL = 1
SQMAG = 2
SQR = 3
COPY = 4
SHIFT = 5
LOOKUP = 6
SUM = 7
MAX = 8
OP_NAMES = ("ADD", "MUL", "SQMAG", "SQR", "COPY", "SHIFT", "LOOKUP", "SUM", "MAX")

# pre-processing bits
PRE_RESCALE = 1
PRE_ZERO = 2
PRE_ABS = 4
PRE_NEG = 8

# address generator fields
FIELD_BASE = 0
FIELD_STRIDE = 1
FIELD_SKIP = 2
FIELD_REPEAT = 3
GENERATOR_NAMES = ("X", "Y", "Z")
FIELD_NAMES = ("BASE", "STRIDE", "SKIP", "REPEAT")

# error codes
ERROR_NONE = 0
ERROR_ILLEGAL = 1
ERROR_SETS = 2
ERROR_LENGTH = 3
ERROR_SHIFT = 4

# registers
REG_ID = 0x0000
REG_CTRL = 0x0001
REG_STATUS = 0x0002
REG_START_PC = 0x0003
REG_PROG_ADDR = 0x0004
REG_PROG_DATA = 0x0005
REG_TABLE_ADDR = 0x0006
REG_TABLE_DATA = 0x0007
REG_SCRATCH = 0x0008
REG_CYCLES = 0x0010
REG_ACC_RE_LO = 0x0011
REG_ACC_RE_HI = 0x0012
REG_ACC_IM_LO = 0x0013
REG_ACC_IM_HI = 0x0014
REG_ACC_INDEX = 0x0015
REG_FILL_LEN = 0x0016
REG_BIST_FAIL = 0x0017
REGISTER_NAMES = {
    REG_ID: "ID",
    REG_CTRL: "CTRL",
    REG_STATUS: "STATUS",
    REG_START_PC: "START_PC",
    REG_PROG_ADDR: "PROG_ADDR",
    REG_PROG_DATA: "PROG_DATA",
    REG_TABLE_ADDR: "TABLE_ADDR",
    REG_TABLE_DATA: "TABLE_DATA",
    REG_SCRATCH: "SCRATCH",
    REG_CYCLES: "CYCLES",
    REG_ACC_RE_LO: "ACC_RE_LO",
    REG_ACC_RE_HI: "ACC_RE_HI",
    REG_ACC_IM_LO: "ACC_IM_LO",
    REG_ACC_IM_HI: "ACC_IM_HI",
    REG_ACC_INDEX: "ACC_INDEX",
    REG_FILL_LEN: "FILL_LEN",
    REG_BIST_FAIL: "BIST_FAIL",
}

# STATUS bits
STATUS_RUNNING = 1 << 0
STATUS_HALTED = 1 << 1
STATUS_OVERFLOW = 1 << 11
STATUS_BLOCK_OPEN = 1 << 12

# sizes
SET_WORDS = 1024
MAX_LENGTH = 4096
MAX_BEATS = 512
MAX_LEFT_SHIFT = 16
TRIP_CYCLES = 12
PROGRAM_SIZE = 1024
TABLE_ROWS = 256
ACCUMULATOR_BITS = 40

# a ring access, in core cycles, for the bench's timeout estimate only
RING_ACCESS_CYCLES = 400


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def downscale(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def ceil_groups(length):
    return (length + 7) // 8


def vector_words(length, type_code):
    return ceil_groups(length) * WORDS_PER_GROUP[type_code]


def fits(length, type_code):
    return vector_words(length, type_code) <= SET_WORDS


# packing

def unpack(word, type_code, position):
    bits = ELEMENT_BITS[type_code]
    raw = (word >> (bits * position)) & ((1 << bits) - 1)
    if type_code == INT8:
        return signed(raw, 8), 0
    if type_code == INT16:
        return signed(raw, 16), 0
    if type_code == CINT8:
        return signed(raw, 8), signed(raw >> 8, 8)
    return signed(raw, 16), signed(raw >> 16, 16)


def pack_element(real, imaginary, type_code):
    if type_code == INT8:
        return real & 0xFF
    if type_code == INT16:
        return real & 0xFFFF
    if type_code == CINT8:
        return (real & 0xFF) | (imaginary & 0xFF) << 8
    return (real & 0xFFFF) | (imaginary & 0xFFFF) << 16


def pack_word(elements, type_code):
    bits = ELEMENT_BITS[type_code]
    word = 0
    for position, raw in enumerate(elements):
        word |= raw << (bits * position)
    return word


def unpack_word(word, type_code):
    return [unpack(word, type_code, i) for i in range(ELEMENTS_PER_WORD[type_code])]


# lane arithmetic

def preprocess(real, imaginary, type_code, pre):
    if pre & PRE_RESCALE and PART_BITS[type_code] == 8:
        real *= 256
        imaginary *= 256
    if pre & PRE_ZERO:
        imaginary = 0
    if pre & PRE_ABS:
        real = abs(real)
        imaginary = abs(imaginary)
    if pre & PRE_NEG:
        real = -real
        imaginary = -imaginary
    return real, imaginary


def lane_result(op, x, y, left_shift):
    a, b = x
    c, d = y
    if op == ADD:
        return a + c, b + d
    if op == MUL:
        return a * c - b * d, a * d + b * c
    if op == SQMAG:
        return a * a + b * b, 0
    if op == SQR:
        return a * a - b * b, 2 * a * b
    if op == COPY:
        return a, b
    if op == SHIFT:
        return a << left_shift, b << left_shift
    raise ValueError(f"operation {op} has no lane result")


def finish(real, imaginary, right_shift, type_code):
    width = PART_BITS[type_code]
    real = saturate(downscale(real, right_shift), width)
    imaginary = saturate(downscale(imaginary, right_shift), width)
    if not IS_COMPLEX[type_code]:
        imaginary = 0
    return pack_element(real, imaginary, type_code)


def lookup_index(real, type_code):
    if PART_BITS[type_code] == 8:
        real *= 256
    return (real & 0xFFFF) >> 5


def table_entry(row, entry):
    raw = (row >> (32 * entry)) & 0xFFFFFFFF
    return signed(raw, 16), signed(raw >> 16, 16)


# address generators

class AddressConfig:
    def __init__(self):
        self.base = 0
        self.stride = 1
        self.every = 0
        self.gap = 0
        self.repeat = 0
        self.wrap = 0

    def copy(self):
        other = AddressConfig()
        other.__dict__.update(self.__dict__)
        return other

    def write(self, field, value):
        if field == FIELD_BASE:
            self.base = value & 0x3FF
        elif field == FIELD_STRIDE:
            self.stride = value & 0x3FF
        elif field == FIELD_SKIP:
            self.every = (value >> 10) & 0xFF
            self.gap = value & 0x3FF
        else:
            self.repeat = value & 0xF
            self.wrap = (value >> 4) & 0x3

    def address(self, step, words_per_group):
        base = self.base & ~(words_per_group - 1)
        offset = step * self.stride
        if self.every:
            offset += (step // self.every) * self.gap
        offset *= words_per_group
        size = SET_WORDS >> self.wrap
        return (base & ~(size - 1)) | ((base + offset) % size)

    def group_address(self, group, words_per_group):
        return self.address(group // (self.repeat + 1), words_per_group)

    def describe(self):
        return (f"base={self.base} stride={self.stride} every={self.every} gap={self.gap} "
                f"repeat={self.repeat} wrap={self.wrap}")


# input blocks

def split_blocks(beats):
    blocks = []
    current = []
    for data, last in beats:
        current.append(data)
        if last:
            blocks.append(current)
            current = []
    if current:
        raise ModelError("the input ends inside a block (no tlast on its last beat)")
    return blocks


class Engine:
    def __init__(self, program, table=None, beats=(), start_pc=0,
                 unused_words="keep", reduction_width="cint16", trace=False):
        self.program = list(program)
        self.table = dict(table or {})
        self.blocks = collections.deque(split_blocks(beats))
        self.input_beats = sum(len(block) for block in self.blocks)
        self.start_pc = start_pc & 0x3FF
        self.unused_words = unused_words
        self.reduction_width = reduction_width
        self.tracing = trace
        self.trace = []

        # core state after a core reset
        self.sets = [[None] * SET_WORDS for _ in range(4)]
        self.map = [0, 1, 2, 3]
        self.length = 8
        self.right_shift = 0
        self.left_shift = 0
        self.counters = [0, 0]
        self.next_config = [AddressConfig() for _ in range(3)]
        self.active_config = [AddressConfig() for _ in range(3)]
        self.halted = True
        self.error = ERROR_NONE
        self.error_pc = 0
        self.overflow = False
        self.fill_length = 0
        self.cycles = 0
        self.acc_re = 0
        self.acc_im = 0
        self.acc_index = 0
        self.outputs = []
        self.drains = []
        self.executed = 0
        self.vops = 0
        self.rotations = 0
        self.last_rotation_flush = False
        self.estimate = 0

    def log(self, pc, text):
        if self.tracing:
            self.trace.append(f"{pc:4d}  {text}")

    # sequencer

    def fetch(self, pc):
        if pc >= len(self.program):
            raise ModelError(f"fetch of instruction {pc}, which the program does not load")
        return self.program[pc]

    def run(self, limit=200000):
        self.halted = False
        pc = self.start_pc
        while not self.halted:
            if self.executed >= limit:
                raise ModelError(f"the program runs past {limit} instructions")
            word = self.fetch(pc)
            self.executed += 1
            self.estimate += 1
            pc = self.execute(pc, word)
        self.estimate += TRIP_CYCLES + 2
        leftover = len(self.blocks)
        if leftover:
            raise ModelError(f"{leftover} input blocks are never taken by a rotation, so the "
                             "final fill state depends on timing")
        return self

    def fail(self, pc, code, reason):
        self.error = code
        self.error_pc = pc
        self.halted = True
        self.log(pc, f"error {code}: {reason}")

    def execute(self, pc, word):
        kind = word >> 28
        following = (pc + 1) & 0x3FF
        if kind == CLASS_NOP:
            self.log(pc, "NOP")
        elif kind == CLASS_HALT:
            self.log(pc, "HALT")
            self.halted = True
        elif kind == CLASS_AGEN:
            generator = (word >> 26) & 3
            field = (word >> 24) & 3
            value = word & 0x3FFFF
            if generator == 3:
                self.fail(pc, ERROR_ILLEGAL, "AGEN names generator 3")
                return pc
            self.next_config[generator].write(field, value)
            self.log(pc, f"AGEN {GENERATOR_NAMES[generator]} {FIELD_NAMES[field]} {value:#x}")
        elif kind == CLASS_SETL:
            self.length = word & 0x1FFF
            self.right_shift = (word >> 13) & 0x1F
            self.left_shift = (word >> 18) & 0x1F
            self.log(pc, f"SETL L={self.length} r={self.right_shift} l={self.left_shift}")
        elif kind == CLASS_LOOP:
            counter = (word >> 27) & 1
            self.counters[counter] = word & 0xFFF
            self.log(pc, f"LOOP {counter} {self.counters[counter]}")
        elif kind == CLASS_JUMP:
            self.log(pc, f"JUMP {word & 0x3FF}")
            self.estimate += 2
            return word & 0x3FF
        elif kind == CLASS_DJNZ:
            counter = (word >> 27) & 1
            self.counters[counter] = (self.counters[counter] - 1) & 0xFFF
            taken = self.counters[counter] != 0
            self.log(pc, f"DJNZ {counter} -> {self.counters[counter]}, {'taken' if taken else 'falls through'}")
            if taken:
                self.estimate += 2
                return word & 0x3FF
        elif kind == CLASS_ROT:
            if not self.rotate(pc, word):
                return pc
        elif kind == CLASS_VOP:
            if not self.vector(pc, word):
                return pc
        else:
            self.fail(pc, ERROR_ILLEGAL, f"unknown class {kind:#x}")
            return pc
        return following

    # rotation and streams

    def rotate(self, pc, word):
        result = word & 3
        flush = (word >> 2) & 1
        beats = (word >> 4) & 0x3FF
        if result == 3:
            self.fail(pc, ERROR_ILLEGAL, "ROT with R = 3")
            return False
        if beats > MAX_BEATS:
            self.fail(pc, ERROR_ILLEGAL, f"ROT drains {beats} beats")
            return False
        stream = self.map[3]
        if self.blocks:
            if flush:
                raise ModelError(f"flush rotation at {pc} while input beats remain, so whether it "
                                 "waits depends on timing")
            block = self.blocks.popleft()
            kept = block[:MAX_BEATS]
            bank = self.sets[stream]
            for n, data in enumerate(kept):
                bank[2 * n] = data & ((1 << 64) - 1)
                bank[2 * n + 1] = data >> 64
            self.fill_length = len(kept)
            if len(block) > MAX_BEATS:
                self.overflow = True
            self.estimate += len(block)
        else:
            if not flush:
                raise ModelError(f"rotation at {pc} waits for an input block that never comes")
            self.fill_length = 0
        drained = self.map[result]
        self.map[result] = self.map[0]
        self.map[0] = stream
        self.map[3] = drained
        bank = self.sets[drained]
        beats_out = []
        for n in range(beats):
            low = bank[2 * n]
            high = bank[2 * n + 1]
            if low is None or high is None:
                raise ModelError(f"rotation at {pc} drains beat {n} of physical set {drained}, "
                                 "which holds an unknown word")
            beats_out.append((low | high << 64, n == beats - 1))
        self.outputs.extend(beats_out)
        self.drains.append(beats)
        self.rotations += 1
        self.last_rotation_flush = bool(flush)
        self.estimate += beats + TRIP_CYCLES
        self.log(pc, f"ROT {result} {flush} {beats}: map {self.map[:3]} stream {self.map[3]}, "
                     f"fill length {self.fill_length}")
        return True

    # vector instructions

    def check(self, op, sets, types):
        x_type, y_type, z_type = types
        if op > MAX:
            return ERROR_ILLEGAL, f"unknown operation {op}"
        if 3 in sets:
            return ERROR_ILLEGAL, "logical set 3 named"
        if len(set(self.map[s] for s in sets)) < 3:
            return ERROR_SETS, "a set named twice"
        length = self.length
        if length == 0 or length > MAX_LENGTH:
            return ERROR_LENGTH, f"length {length}"
        if not fits(length, x_type):
            return ERROR_LENGTH, "X does not fit"
        if op in (ADD, MUL) and not fits(length, y_type):
            return ERROR_LENGTH, "Y does not fit"
        if op not in (SUM, MAX) and not fits(length, z_type):
            return ERROR_LENGTH, "Z does not fit"
        if op == SHIFT and self.left_shift > MAX_LEFT_SHIFT:
            return ERROR_SHIFT, f"left shift {self.left_shift}"
        return ERROR_NONE, ""

    def read(self, physical, type_code, config, pc):
        bank = self.sets[physical]
        words_per_group = WORDS_PER_GROUP[type_code]
        per_word = ELEMENTS_PER_WORD[type_code]
        elements = []
        for group in range(ceil_groups(self.length)):
            address = config.group_address(group, words_per_group)
            for k in range(8):
                index = 8 * group + k
                if index >= self.length:
                    break
                word = bank[address + k // per_word]
                if word is None:
                    raise ModelError(f"VOP at {pc} reads unknown word {address + k // per_word} of "
                                     f"physical set {physical}")
                elements.append(unpack(word, type_code, k % per_word))
        return elements

    def write(self, physical, type_code, config, raws):
        bank = self.sets[physical]
        words_per_group = WORDS_PER_GROUP[type_code]
        per_word = ELEMENTS_PER_WORD[type_code]
        for group in range(ceil_groups(self.length)):
            address = config.group_address(group, words_per_group)
            for w in range(words_per_group):
                first = 8 * group + w * per_word
                if first >= self.length:
                    if self.unused_words == "zero":
                        bank[address + w] = 0
                    continue
                elements = [raws[i] if i < self.length else 0 for i in range(first, first + per_word)]
                bank[address + w] = pack_word(elements, type_code)

    def vector(self, pc, word):
        op = (word >> 24) & 0xF
        sets = ((word >> 22) & 3, (word >> 20) & 3, (word >> 18) & 3)
        types = ((word >> 16) & 3, (word >> 14) & 3, (word >> 12) & 3)
        x_pre = (word >> 8) & 0xF
        y_pre = (word >> 4) & 0xF
        code, reason = self.check(op, sets, types)
        if code:
            self.fail(pc, code, reason)
            return False

        self.active_config = [config.copy() for config in self.next_config]
        x_config, y_config, z_config = self.active_config
        x_type, y_type, z_type = types
        x_set, y_set, z_set = (self.map[s] for s in sets)
        length = self.length
        right = self.right_shift

        x_raw = self.read(x_set, x_type, x_config, pc)
        if op == LOOKUP:
            raws = []
            for real, _ in x_raw:
                index = lookup_index(real, x_type)
                row = self.table.get(index >> 3)
                if row is None:
                    raise ModelError(f"LOOKUP at {pc} reads table row {index >> 3}, which is not loaded")
                raws.append(finish(*table_entry(row, index & 7), right, z_type))
            self.write(z_set, z_type, z_config, raws)
            self.cycles = length + TRIP_CYCLES
        elif op in (SUM, MAX):
            x = [preprocess(real, imaginary, x_type, x_pre) for real, imaginary in x_raw]
            self.reduce(op, x, z_set, z_type, z_config, right)
            self.cycles = ceil_groups(length) + TRIP_CYCLES
        else:
            x = [preprocess(real, imaginary, x_type, x_pre) for real, imaginary in x_raw]
            if op in (ADD, MUL):
                y_raw = self.read(y_set, y_type, y_config, pc)
                y = [preprocess(real, imaginary, y_type, y_pre) for real, imaginary in y_raw]
            else:
                y = [(0, 0)] * length
            raws = []
            for i in range(length):
                real, imaginary = lane_result(op, x[i], y[i], self.left_shift)
                raws.append(finish(real, imaginary, right, z_type))
            self.write(z_set, z_type, z_config, raws)
            self.cycles = ceil_groups(length) + TRIP_CYCLES

        self.vops += 1
        self.estimate += self.cycles + 2
        self.log(pc, f"VOP {OP_NAMES[op]} L={length} r={right} l={self.left_shift} "
                     f"x={sets[0]}:{TYPE_NAMES[x_type]}/p{x_pre} y={sets[1]}:{TYPE_NAMES[y_type]}/p{y_pre} "
                     f"z={sets[2]}:{TYPE_NAMES[z_type]} physical {x_set},{y_set},{z_set} "
                     f"CYCLES {self.cycles}")
        return True

    def reduce(self, op, x, z_set, z_type, z_config, right):
        width = 16 if self.reduction_width == "cint16" else PART_BITS[z_type]
        if op == SUM:
            self.acc_re = sum(real for real, _ in x)
            self.acc_im = sum(imaginary for _, imaginary in x)
            real = saturate(downscale(self.acc_re, right), width)
            imaginary = saturate(downscale(self.acc_im, right), width)
        else:
            best = 0
            for index, (real, _) in enumerate(x):
                if real > x[best][0]:
                    best = index
            self.acc_re = x[best][0]
            self.acc_im = 0
            self.acc_index = best
            real = saturate(downscale(self.acc_re, right), width)
            imaginary = best
        address = z_config.group_address(0, WORDS_PER_GROUP[z_type])
        self.sets[z_set][address] = pack_element(real, imaginary, CINT16)

    # registers

    def status(self):
        value = STATUS_HALTED if self.halted else STATUS_RUNNING
        value |= self.error << 4
        if self.overflow:
            value |= STATUS_OVERFLOW
        value |= self.error_pc << 16
        return value

    def registers(self):
        mask = (1 << ACCUMULATOR_BITS) - 1
        acc_re = self.acc_re & mask
        acc_im = self.acc_im & mask
        return {
            REG_ID: 0x56500001,
            REG_STATUS: self.status(),
            REG_START_PC: self.start_pc,
            REG_CYCLES: self.cycles & 0xFFFF,
            REG_ACC_RE_LO: acc_re & 0xFFFFFFFF,
            REG_ACC_RE_HI: acc_re >> 32,
            REG_ACC_IM_LO: acc_im & 0xFFFFFFFF,
            REG_ACC_IM_HI: acc_im >> 32,
            REG_ACC_INDEX: self.acc_index,
            REG_FILL_LEN: self.fill_length,
            REG_BIST_FAIL: 0,
        }

    def load_estimate(self, program_rows, table_rows, checks):
        ring = program_rows * 4 + table_rows * 8 + checks + 16
        return self.estimate + self.input_beats + ring * RING_ACCESS_CYCLES


# case folders

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def load_case(folder):
    folder = Path(folder)
    info = read_hex(folder / "info.hex")
    rows = read_hex(folder / "prog.hex")
    program = []
    for row in rows:
        program.extend((row >> (32 * k)) & 0xFFFFFFFF for k in range(4))
    table = {}
    for value in read_hex(folder / "table.hex"):
        table[value >> 256] = value & ((1 << 256) - 1)
    beats = [(value & ((1 << 128) - 1), bool(value >> 128)) for value in read_hex(folder / "in.hex")]
    expected = [(value & ((1 << 128) - 1), bool(value >> 128)) for value in read_hex(folder / "out.hex")]
    checks = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(folder / "regs.hex")]
    return {"info": info, "program": program, "table": table, "beats": beats,
            "expected": expected, "checks": checks}


def check_case(folder, trace=False):
    case = load_case(folder)
    engine = Engine(case["program"], case["table"], case["beats"], case["info"][5], trace=trace)
    engine.run()
    faults = []
    if len(engine.outputs) != len(case["expected"]):
        faults.append(f"{len(engine.outputs)} output beats, file has {len(case['expected'])}")
    for n, (got, want) in enumerate(zip(engine.outputs, case["expected"])):
        if got != want:
            faults.append(f"beat {n}: model {got[1]:d}{got[0]:032x}, file {want[1]:d}{want[0]:032x}")
    registers = engine.registers()
    for address, value in case["checks"]:
        if registers.get(address) != value:
            faults.append(f"{REGISTER_NAMES.get(address, hex(address))}: model "
                          f"{registers.get(address, 0):#010x}, file {value:#010x}")
    return engine, faults


def main(arguments):
    trace = "--trace" in arguments
    folders = [a for a in arguments if not a.startswith("--")]
    if not folders:
        print("usage: vpu_model.py CASE_FOLDER... [--trace]")
        return 2
    failed = 0
    for folder in folders:
        engine, faults = check_case(folder, trace)
        if trace:
            print("\n".join(engine.trace))
        verdict = "agrees" if not faults else "DIFFERS"
        print(f"{folder}: {len(engine.outputs)} beats out, {engine.executed} instructions, {verdict}")
        for fault in faults[:20]:
            print(f"  {fault}")
        failed += bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
