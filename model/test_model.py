import random
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import vpu_asm
from vpu_model import (
    ADD, CINT16, CINT8, COPY, INT16, INT8, LOOKUP, MAX, MUL, PRE_ABS, PRE_NEG, PRE_RESCALE, PRE_ZERO,
    REG_ACC_IM_HI, REG_ACC_IM_LO, REG_ACC_INDEX, REG_ACC_RE_HI, REG_ACC_RE_LO, REG_CYCLES, REG_FILL_LEN,
    REG_STATUS, SHIFT, SQMAG, SQR, SUM, AddressConfig, Engine, ModelError, check_case, downscale,
    finish, lane_result, lookup_index, pack_element, pack_word, preprocess, saturate, signed, unpack,
    unpack_word,
)

MASK64 = (1 << 64) - 1


def beats_of(words, last=True):
    beats = []
    for n in range(0, len(words), 2):
        beats.append((words[n] | words[n + 1] << 64, last and n + 2 >= len(words)))
    return beats


def words_of(beats):
    words = []
    for data, _ in beats:
        words += [data & MASK64, data >> 64]
    return words


def run(text, blocks=(), table=None, start_pc=0):
    beats = []
    for block in blocks:
        beats += beats_of(block)
    return Engine(vpu_asm.assemble(text), table, beats, start_pc).run()


def expect_error(text, blocks=()):
    try:
        run(text, blocks)
    except ModelError as error:
        return str(error)
    raise AssertionError("the model accepted a program that it must refuse")


# packing

def test_unpack_each_type():
    word = 0x8000_7FFF_0080_FF7F
    assert unpack_word(word, INT16) == [(-129, 0), (128, 0), (32767, 0), (-32768, 0)]
    assert unpack_word(word, INT8) == [(127, 0), (-1, 0), (-128, 0), (0, 0), (-1, 0), (127, 0),
                                       (0, 0), (-128, 0)]
    assert unpack_word(word, CINT8) == [(127, -1), (-128, 0), (-1, 127), (0, -128)]
    assert unpack_word(word, CINT16) == [(-129, 128), (32767, -32768)]


def test_pack_round_trip():
    source = random.Random(1)
    for type_code in (INT8, INT16, CINT8, CINT16):
        for _ in range(200):
            word = source.getrandbits(64)
            elements = unpack_word(word, type_code)
            assert pack_word([pack_element(r, i, type_code) for r, i in elements], type_code) == word


def test_pack_element_layout():
    assert pack_element(-1, 0, INT8) == 0xFF
    assert pack_element(-2, 5, CINT8) == 0x05FE
    assert pack_element(-32768, 1, CINT16) == 0x0001_8000
    assert pack_word([0x11, 0x22], CINT16) == 0x0000_0022_0000_0011
    assert pack_word([1, 2, 3, 4, 5, 6, 7, 8], INT8) == 0x0807060504030201


# downscale, rounding and saturation

def test_round_half_up():
    cases = [(3, 1, 2), (-3, 1, -1), (5, 2, 1), (6, 2, 2), (-6, 2, -1), (-5, 2, -1), (7, 0, 7),
             (-32768, 15, -1), (32767, 15, 1), (-16384, 15, 0), (1 << 31, 31, 1), (-(1 << 31), 31, -1)]
    for value, shift, result in cases:
        assert downscale(value, shift) == result, (value, shift)


def test_round_matches_exact_arithmetic():
    source = random.Random(2)
    for _ in range(5000):
        value = source.randrange(-(1 << 33), 1 << 33)
        shift = source.randrange(0, 32)
        exact = Fraction(value, 1 << shift) + Fraction(1, 2) if shift else Fraction(value)
        assert downscale(value, shift) == exact.__floor__(), (value, shift)


def test_saturation_both_ends():
    assert saturate(128, 8) == 127
    assert saturate(-129, 8) == -128
    assert saturate(40000, 16) == 32767
    assert saturate(-40000, 16) == -32768
    assert saturate(-32768, 16) == -32768
    assert finish(1 << 31, -(1 << 31), 0, CINT16) == pack_element(32767, -32768, CINT16)
    assert finish(300, -300, 0, CINT8) == pack_element(127, -128, CINT8)


def test_real_z_keeps_real_part():
    assert finish(5, 9, 0, INT16) == 5
    assert finish(-3, 100, 0, INT8) == 0xFD
    assert finish(5, 9, 0, CINT16) == 5 | 9 << 16


# pre-processing

def test_preprocess_order():
    assert preprocess(-128, 5, CINT8, PRE_RESCALE) == (-32768, 1280)
    assert preprocess(-128, 5, CINT8, PRE_RESCALE | PRE_ABS) == (32768, 1280)
    assert preprocess(-128, 5, CINT8, PRE_RESCALE | PRE_ABS | PRE_NEG) == (-32768, -1280)
    assert preprocess(-128, 5, CINT8, PRE_RESCALE | PRE_ZERO | PRE_NEG) == (32768, 0)
    assert preprocess(-32768, -32768, CINT16, PRE_NEG) == (32768, 32768)
    assert preprocess(-32768, 3, CINT16, PRE_ABS | PRE_NEG) == (-32768, -3)
    assert preprocess(100, 0, INT16, PRE_RESCALE) == (100, 0)
    assert preprocess(-7, 0, INT8, PRE_RESCALE) == (-1792, 0)


def test_preprocess_range_is_17_bits():
    for type_code in (INT8, INT16, CINT8, CINT16):
        low = -128 if type_code in (INT8, CINT8) else -32768
        high = -low - 1
        for pre in range(16):
            for value in (low, high, 0, -1):
                for part in preprocess(value, value, type_code, pre):
                    assert -32768 <= part <= 32768


# reference arithmetic against an independent formulation

def booth_product(multiplicand, multiplier, bits=18):
    # radix-4 Booth recoding of a 17-bit operand, sign-extended to an even width
    total = 0
    previous = 0
    for k in range(0, bits, 2):
        low = (multiplier >> k) & 1
        high = (multiplier >> (k + 1)) & 1
        digit = -2 * high + low + previous
        total += digit * multiplicand << k
        previous = high
    return total


def test_booth_free_product_matches_booth():
    corners = [-32768, -32767, -1, 0, 1, 32767, 32768, -12345, 23456]
    for a in corners:
        for c in corners:
            assert booth_product(a, c) == a * c
    source = random.Random(3)
    for _ in range(2000):
        a = source.randrange(-32768, 32769)
        c = source.randrange(-32768, 32769)
        assert booth_product(a, c) == a * c


def test_lane_results_against_numpy():
    source = numpy.random.default_rng(4)
    parts = source.integers(-32768, 32769, size=(4, 4000), dtype=numpy.int64)
    parts[:, :9] = numpy.array([-32768, 32768, -32768, 32768, 32767, -32768, 0, 1, -1])
    a, b, c, d = parts
    references = {
        ADD: (a + c, b + d),
        MUL: (a * c - b * d, a * d + b * c),
        SQMAG: (a * a + b * b, numpy.zeros_like(a)),
        SQR: (a * a - b * b, 2 * a * b),
        COPY: (a, b),
    }
    for op, (real, imaginary) in references.items():
        for i in range(a.size):
            got = lane_result(op, (int(a[i]), int(b[i])), (int(c[i]), int(d[i])), 0)
            assert got == (int(real[i]), int(imaginary[i])), (op, i)
            assert all(-(1 << 33) <= part < (1 << 33) for part in got)
    for left in range(17):
        got = lane_result(SHIFT, (-32768, 32768), (0, 0), left)
        assert got == (-32768 * 2 ** left, 32768 * 2 ** left)


def test_full_scale_products_fit_34_bits():
    extremes = (-32768, 32768)
    largest = 0
    for a in extremes:
        for b in extremes:
            for c in extremes:
                for d in extremes:
                    for part in lane_result(MUL, (a, b), (c, d), 0):
                        largest = max(largest, abs(part))
    assert largest == 1 << 31


# lookup

def test_lookup_index():
    assert lookup_index(-32768, INT16) == 0x400
    assert lookup_index(32767, INT16) == 0x3FF
    assert lookup_index(-1, INT16) == 0x7FF
    assert lookup_index(31, INT16) == 0
    assert lookup_index(32, INT16) == 1
    assert lookup_index(-128, INT8) == 0x400
    assert lookup_index(127, CINT8) == 0x3F8
    assert lookup_index(1, INT8) == 8


def test_lookup_ignores_preprocessing_and_scales_entry():
    table = {0x80: 0x12345678 << 32, 0x00: 0x7FFF8000}
    block = [0x0000_0000_0000_8020, 0]
    engine = run("ROT 2 0 0\nSETL 4 r=1 l=0\nVOP LOOKUP x=0 z=2 xt=int16 zt=cint16 xp=neg+abs\n"
                 "ROT 2 1 1\nHALT", [block], table)
    low, high = words_of(engine.outputs)
    zero_entry = pack_element(-16384, 16384, CINT16)
    assert low & 0xFFFFFFFF == pack_element(downscale(0x5678, 1), downscale(0x1234, 1), CINT16)
    assert low >> 32 == zero_entry
    assert high == zero_entry | zero_entry << 32
    assert engine.registers()[REG_CYCLES] == 4 + 12


# address generators

def addresses(config, words_per_group, groups):
    return [config.group_address(t, words_per_group) for t in range(groups)]


def test_address_stride_and_alignment():
    config = AddressConfig()
    config.write(0, 7)
    assert addresses(config, 4, 3) == [4, 8, 12]
    assert addresses(config, 1, 3) == [7, 8, 9]
    config.write(1, 3)
    assert addresses(config, 2, 3) == [6, 12, 18]
    config.write(1, 1023)
    config.write(0, 2)
    assert addresses(config, 1, 4) == [2, 1, 0, 1023]


def test_address_skip():
    config = AddressConfig()
    config.write(2, 3 << 10 | 2)
    assert addresses(config, 4, 7) == [0, 4, 8, 20, 24, 28, 40]
    config.write(2, 1 << 10 | 1)
    assert addresses(config, 2, 4) == [0, 4, 8, 12]


def test_address_repeat():
    config = AddressConfig()
    config.write(3, 2)
    assert addresses(config, 4, 7) == [0, 0, 0, 4, 4, 4, 8]


def test_address_wrap_regions():
    config = AddressConfig()
    config.write(0, 992)
    config.write(3, 1 << 4)
    assert addresses(config, 4, 10) == [992 + 4 * k for k in range(8)] + [512, 516]
    config.write(0, 1008)
    config.write(3, 2 << 4)
    assert addresses(config, 4, 6) == [1008, 1012, 1016, 1020, 768, 772]
    config.write(0, 760)
    config.write(3, 3 << 4)
    assert addresses(config, 2, 6) == [760, 762, 764, 766, 640, 642]
    config.write(0, 100)
    config.write(1, 1022)
    assert addresses(config, 1, 3) == [100, 98, 96]


def test_address_formula_exhaustive_against_spec_text():
    source = random.Random(5)
    for _ in range(3000):
        config = AddressConfig()
        base = source.randrange(1024)
        stride = source.randrange(1024)
        every = source.randrange(256)
        gap = source.randrange(1024)
        repeat = source.randrange(16)
        wrap = source.randrange(4)
        config.write(0, base)
        config.write(1, stride)
        config.write(2, every << 10 | gap)
        config.write(3, wrap << 4 | repeat)
        p = source.choice((1, 2, 4))
        size = 1024 >> wrap
        aligned = base - base % p
        for t in range(40):
            j = t // (repeat + 1)
            offset = (j * stride + ((j // every) * gap if every else 0)) * p
            address = (aligned - aligned % size) + (aligned + offset) % size
            assert config.group_address(t, p) == address
            assert address % p == 0


# rotation map

def test_two_rotations_place_first_block_in_logical_1():
    first = [0x1111 * (k + 1) for k in range(4)]
    second = [0x2222 * (k + 1) for k in range(4)]
    engine = run("ROT 1 0 0\nROT 1 0 0\n"
                 "SETL 8 r=0 l=0\nVOP COPY x=1 y=0 z=2 xt=int16 zt=int16\nROT 2 1 1\nHALT",
                 [first, second])
    assert words_of(engine.outputs) == first[:2]
    assert engine.map == [0, 3, 1, 2]


def test_rotation_permutations():
    engine = Engine([])
    engine.blocks.extend([[0, 0]] * 4)
    engine.rotate(0, vpu_asm.rot(2, 0, 0))
    assert engine.map == [3, 1, 0, 2]
    engine.rotate(0, vpu_asm.rot(1, 0, 0))
    assert engine.map == [2, 3, 0, 1]
    engine.rotate(0, vpu_asm.rot(0, 0, 0))
    assert engine.map == [1, 3, 0, 2]
    engine.rotate(0, vpu_asm.rot(2, 0, 0))
    assert engine.map == [2, 3, 1, 0]


def test_flush_rotation_keeps_drained_set_in_logical_0():
    first = [0x10 + k for k in range(4)]
    second = [0x20 + k for k in range(4)]
    text = ("ROT 2 0 0\nSETL 16 r=0 l=0\nVOP COPY x=0 z=2 xt=int16 zt=int16\nROT 2 0 2\n"
            "VOP COPY x=0 z=2 xt=int16 zt=int16 xp=neg\nROT 2 1 2\n"
            "VOP COPY x=0 z=2 xt=int16 zt=int16\nROT 2 1 2\nHALT")
    engine = run(text, [first, second])
    words = words_of(engine.outputs)
    negated = [pack_word([pack_element(-r, 0, INT16) for r, _ in unpack_word(w, INT16)], INT16)
               for w in second]
    assert words == first + negated + first
    assert engine.registers()[REG_FILL_LEN] == 0
    assert engine.last_rotation_flush


# streams

def test_beat_word_order_and_drain():
    block = [0xA0 + k for k in range(6)]
    engine = run("ROT 0 0 0\nROT 0 1 3\nHALT", [block])
    assert engine.outputs == [(0xA0 | 0xA1 << 64, False), (0xA2 | 0xA3 << 64, False),
                              (0xA4 | 0xA5 << 64, True)]
    assert engine.drains == [0, 3]


def test_fill_length_and_short_fill():
    long_block = [k for k in range(600)]
    short_block = [0xB0 + k for k in range(4)]
    engine = run("ROT 0 0 0\nROT 0 0 2\nHALT", [long_block, short_block])
    assert engine.registers()[REG_FILL_LEN] == 2
    assert words_of(engine.outputs) == long_block[:4]
    assert not engine.overflow


def test_overflow_keeps_first_512_beats():
    beats = [(n, n == 599) for n in range(600)]
    tail = beats_of([7, 8])
    engine = Engine(vpu_asm.assemble("ROT 0 0 0\nROT 0 0 512\nHALT"), None, beats + tail).run()
    assert engine.overflow
    assert engine.registers()[REG_STATUS] & (1 << 11)
    assert [data for data, _ in engine.outputs] == list(range(512))
    assert engine.outputs[-1][1] and not engine.outputs[-2][1]
    assert engine.registers()[REG_FILL_LEN] == 1


def test_fill_of_512_beats_is_no_overflow():
    engine = run("ROT 0 0 0\nHALT", [list(range(1024))])
    assert not engine.overflow
    assert engine.registers()[REG_FILL_LEN] == 512
    engine = run("ROT 0 0 0\nROT 0 1 0\nHALT", [list(range(1024))])
    assert engine.registers()[REG_FILL_LEN] == 0


def test_stream_faults_are_refused():
    assert "never comes" in expect_error("ROT 2 0 0\nROT 2 0 0\nHALT", [[1, 2]])
    assert "timing" in expect_error("ROT 2 1 0\nHALT", [[1, 2]])
    assert "never taken" in expect_error("HALT", [[1, 2]])
    assert "unknown word" in expect_error("ROT 2 1 1\nHALT")
    assert "unknown word" in expect_error("VOP COPY x=0 z=2\nHALT")
    assert "not load" in expect_error("NOP")


# vector instructions

def test_partial_group_words():
    block = [0x1111111111111111 * (k + 1) & MASK64 for k in range(8)]
    text = ("ROT 2 0 0\nSETL 16 r=0 l=0\nVOP COPY x=0 z=2 xt=int16 zt=int16\n"
            "SETL 5 r=0 l=0\nVOP COPY x=0 z=2 xt=cint16 zt=cint16 xp=neg\nROT 2 1 2\nHALT")
    words = words_of(run(text, [block]).outputs)
    negated = [pack_word([pack_element(-r, -i, CINT16) for r, i in unpack_word(w, CINT16)], CINT16)
               for w in block[:3]]
    assert words[:2] == negated[:2]
    assert words[2] == negated[2] & 0xFFFFFFFF
    assert words[3] == block[3]


def test_unused_words_choice():
    block = [0x0123456789ABCDEF] * 8
    text = ("ROT 2 0 0\nSETL 16 r=0 l=0\nVOP COPY x=0 z=2 xt=int16 zt=int16\n"
            "SETL 2 r=0 l=0\nVOP COPY x=0 z=2 xt=int16 zt=cint16\nROT 2 1 2\nHALT")
    program = vpu_asm.assemble(text)
    keep = Engine(program, None, beats_of(block)).run()
    zero = Engine(program, None, beats_of(block), unused_words="zero").run()
    assert words_of(keep.outputs)[1:] == block[1:4]
    assert words_of(zero.outputs)[1:] == [0, 0, 0]


def test_sum_and_registers():
    pairs = [(-32768, 5), (32767, -32768), (-5, 7), (7, -1), (-1, 1), (32767, 32767)]
    elements = [pack_element(re, im, CINT16) for re, im in pairs]
    block = [pack_word(elements[k:k + 2], CINT16) for k in range(0, 6, 2)] + [0x5555]
    engine = run("ROT 2 0 0\nSETL 4 r=0 l=0\nVOP COPY x=0 z=2\nSETL 5 r=1 l=0\n"
                 "VOP SUM x=0 z=2 xt=cint16 xp=neg\nROT 2 1 1\nHALT", [block])
    acc_re = -sum(re for re, _ in pairs[:5])
    acc_im = -sum(im for _, im in pairs[:5])
    registers = engine.registers()
    assert registers[REG_ACC_RE_LO] == acc_re & 0xFFFFFFFF
    assert registers[REG_ACC_RE_HI] == (acc_re >> 32) & 0xFF
    assert registers[REG_ACC_IM_LO] == acc_im & 0xFFFFFFFF
    assert registers[REG_ACC_IM_HI] == (acc_im >> 32) & 0xFF
    assert registers[REG_CYCLES] == 1 + 12
    word = words_of(engine.outputs)[0]
    assert word == pack_element(downscale(acc_re, 1), downscale(acc_im, 1), CINT16)


def test_sum_accumulator_negative_high_bits():
    block = [0x8000800080008000] * 32
    engine = run("ROT 2 0 0\nSETL 128 r=0 l=0\nVOP SUM x=0 z=2 xt=int16 xp=abs+neg\nHALT", [block])
    registers = engine.registers()
    assert registers[REG_ACC_RE_LO] == (-128 * 32768) & 0xFFFFFFFF
    assert registers[REG_ACC_RE_HI] == 0xFF
    assert registers[REG_ACC_IM_HI] == 0


def test_max_ties_and_invalid_lanes():
    minus_three = pack_word([pack_element(-3, 0, INT16)] * 4, INT16)
    block = [minus_three, minus_three, 0, 0]
    engine = run("ROT 2 0 0\nSETL 8 r=0 l=0\nVOP COPY x=0 z=2 xt=int16 zt=int16\n"
                 "SETL 5 r=0 l=0\nVOP MAX x=0 z=2 xt=int16 zt=int8\nROT 2 1 1\nHALT", [block])
    assert words_of(engine.outputs)[0] == pack_element(-3, 0, CINT16)
    assert engine.registers()[REG_ACC_INDEX] == 0
    assert engine.registers()[REG_ACC_RE_HI] == 0xFF

    values = [5, 9, -2, 9, 9, 1, 0, -32768]
    word_a = pack_word([pack_element(v, 0, INT16) for v in values[:4]], INT16)
    word_b = pack_word([pack_element(v, 0, INT16) for v in values[4:]], INT16)
    engine = run("ROT 2 0 0\nSETL 8 r=0 l=0\nVOP COPY x=0 z=2 xt=int16 zt=int16\n"
                 "VOP MAX x=0 z=2 xt=int16 xp=abs\nROT 2 1 1\nHALT", [[word_a, word_b]])
    assert engine.registers()[REG_ACC_INDEX] == 7
    assert engine.registers()[REG_ACC_RE_LO] == 32768
    assert words_of(engine.outputs) == [pack_element(32767, 7, CINT16), word_b]


def test_cycles_register():
    block = [0] * 1024
    engine = run("ROT 2 0 0\nSETL 2048 r=0 l=0\nVOP MUL x=0 y=0 z=2\nHALT", [block])
    assert engine.error == 2
    engine = run("ROT 2 0 0\nSETL 2048 r=0 l=0\nVOP COPY x=0 z=2\nHALT", [block])
    assert engine.registers()[REG_CYCLES] == 268
    engine = run("ROT 2 0 0\nSETL 4096 r=0 l=0\nVOP MAX x=0 z=2 xt=int16\nHALT", [block])
    assert engine.registers()[REG_CYCLES] == 524
    engine = run("ROT 2 0 0\nSETL 512 r=0 l=0\nVOP LOOKUP x=0 z=2 xt=int8\nHALT", [block], {0: 0})
    assert engine.registers()[REG_CYCLES] == 524


# errors

def status_of(text, blocks=()):
    engine = run(text, blocks)
    return engine.registers()[REG_STATUS], engine.error, engine.error_pc


def test_error_codes():
    block = [0] * 16
    prefix = "ROT 2 0 0\nNOP\n"
    assert status_of(prefix + "WORD 0xA0000000\nHALT", [block]) == (0x0002_0012, 1, 2)
    assert status_of(prefix + "VOP 9 x=0 z=2\nHALT", [block])[1:] == (1, 2)
    assert status_of(prefix + "AGEN 3 BASE 0\nHALT", [block])[1:] == (1, 2)
    assert status_of(prefix + "ROT 3 0 0\nHALT", [block])[1:] == (1, 2)
    assert status_of(prefix + "VOP ADD x=0 y=2 z=2\nHALT", [block]) == (0x0002_0022, 2, 2)
    assert status_of(prefix + "SETL 0\nVOP COPY x=0 z=2\nHALT", [block]) == (0x0003_0032, 3, 3)
    assert status_of(prefix + "SETL 4097\nVOP COPY x=0 z=2 xt=int8 zt=int8\nHALT", [block])[1] == 3
    assert status_of(prefix + "SETL 4096\nVOP COPY x=0 z=2 xt=cint8 zt=cint16\nHALT", [block])[1] == 3
    assert status_of(prefix + "SETL 4096\nVOP ADD x=0 y=1 z=2 xt=int8 yt=cint16 zt=int8\nHALT",
                     [block])[1] == 3
    assert status_of(prefix + "SETL 8 r=0 l=17\nVOP SHIFT x=0 z=2\nHALT", [block]) == (0x0003_0042, 4, 3)
    assert status_of(prefix + "SETL 8 r=0 l=17\nVOP COPY x=0 z=2\nHALT", [block]) == (0x0000_0002, 0, 0)


def test_reduction_z_fit_is_not_checked():
    block = [0] * 1024
    engine = run("ROT 2 0 0\nSETL 4096 r=0 l=0\nVOP SUM x=0 z=2 xt=int16 zt=cint16\nHALT", [block])
    assert engine.error == 0
    assert engine.sets[engine.map[2]][0] == 0


# sequencer

def test_loops_and_start_pc():
    blocks = [[k] * 4 for k in range(1, 5)]
    text = ("HALT\nLOOP 0 3\nagain: ROT 2 0 0\nDJNZ 0 again\nLOOP 1 2\nDJNZ 1 done\nHALT\n"
            "done: ROT 2 0 0\nHALT")
    engine = run(text, blocks, start_pc=1)
    assert engine.rotations == 4 and engine.executed == 11
    assert engine.registers()[REG_STATUS] == 2


def test_next_configuration_is_kept():
    block = list(range(16))
    engine = run("ROT 2 0 0\nSETL 64 r=0 l=0\nVOP COPY x=0 z=2 xt=int8 zt=int8\n"
                 "AGEN X BASE 4\nAGEN Z BASE 8\nSETL 8 r=0 l=0\n"
                 "VOP COPY x=0 z=2 xt=int8 zt=int8\nAGEN Z BASE 9\nVOP COPY x=0 z=2 xt=int8 zt=int8\n"
                 "AGEN X BASE 0\nAGEN Z BASE 10\nSETL 64 r=0 l=0\nVOP COPY x=0 z=2 xt=int8 zt=int8\n"
                 "ROT 2 1 9\nHALT", [block])
    words = words_of(engine.outputs)
    assert words == block[:8] + [4, 4] + block[:8]


# assembler

def test_encodings():
    assert vpu_asm.vop(1, 0, 1, 2, 3, 3, 3, 0, 0) == 0x811B_F000
    assert vpu_asm.rot(2, 1, 512) == 0x7000_2006
    assert vpu_asm.setl(4096, 16, 3) == 0x300E_1000
    assert vpu_asm.agen_skip(1, 3, 5) == 0x2600_0C05
    assert vpu_asm.agen_repeat(2, 15, 3) == 0x2B00_003F
    assert vpu_asm.loop(1, 4095) == 0x4800_0FFF
    assert vpu_asm.djnz(1, 1023) == 0x6800_03FF
    assert vpu_asm.jump(5) == 0x5000_0005
    assert vpu_asm.assemble("VOP MAX x=2 y=0 z=1 xt=int8 yt=cint8 zt=int16 xp=abs+neg yp=rescale") == [
        0x8800_0000 | 2 << 22 | 0 << 20 | 1 << 18 | 0 << 16 | 2 << 14 | 1 << 12 | 0xC << 8 | 1 << 4]


def test_assembler_round_trip():
    source = random.Random(6)
    for _ in range(3000):
        kind = source.randrange(9)
        word = kind << 28 | source.getrandbits(28)
        mask = vpu_asm.FIELD_MASKS[kind]
        word &= mask
        text = vpu_asm.disassemble(word)
        assert vpu_asm.assemble(text) == [word], text


def test_pad_bits_are_ignored():
    blocks = [[1, 2, 3, 4]]
    plain = run("ROT 2 0 0\nVOP COPY x=0 z=2\nROT 2 1 2\nHALT", blocks)
    padded = run("NOP pad=0x0fffffff\nROT 2 0 0 pad=0x0fffc008\nVOP COPY x=0 z=2 pad=0xf\n"
                 "ROT 2 1 2 pad=0x8\nHALT pad=0x0123\n", blocks)
    assert plain.outputs == padded.outputs


# case files

def test_generated_case_reads_back():
    with tempfile.TemporaryDirectory() as folder:
        status = gen_cases.main(["--out", folder, "--only", "smoke", "prog_loop", "err_shift", "--check"])
        assert status == 0
        for name in ("smoke", "prog_loop", "err_shift"):
            first_lines = [path.read_text().splitlines()[0] for path in (Path(folder) / name).iterdir()]
            assert all("generated by model/gen_cases.py" in line for line in first_lines)
            _, faults = check_case(Path(folder) / name)
            assert not faults


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
