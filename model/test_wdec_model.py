# ==============================================================================
# test_wdec_model.py  Directed tests of the reference model
# ==============================================================================

import math

import numpy as np
import pytest

import wdec_model as wm

# ==============================================================================
# Additions
# ==============================================================================

# a, b, a + b
ADD_CASES = [
    # ties to even
    (0x3C00, 0x1000, 0x3C00),   # 1 + 2^-11 stays 1
    (0x3C01, 0x1000, 0x3C02),   # (1 + 2^-10) + 2^-11 goes up to even
    (0x3C00, 0x1001, 0x3C01),   # just above the tie
    (0x6800, 0x3C00, 0x6800),   # 2048 + 1
    (0x6801, 0x3C00, 0x6802),   # 2050 + 1
    (0xBC00, 0x9000, 0xBC00),   # -1 - 2^-11
    # overflow
    (0x7BFF, 0x4C00, 0x7C00),   # 65504 + 16 is a tie, rounds to infinity
    (0x7BFF, 0x4B80, 0x7BFF),   # 65504 + 15
    (0x7BFF, 0x7BFF, 0x7C00),
    (0xFBFF, 0xCC00, 0xFC00),   # -65504 - 16
    (0x7BFF, 0xFBFF, 0x0000),
    # subnormals
    (0x0001, 0x0001, 0x0002),
    (0x03FF, 0x0001, 0x0400),   # largest subnormal to smallest normal
    (0x0400, 0x8001, 0x03FF),
    (0x0200, 0x0200, 0x0400),
    (0x83FF, 0x8001, 0x8400),
    (0x0400, 0x83FF, 0x0001),
    (0x3C01, 0xBC00, 0x1400),   # cancellation leaves 2^-10
    # zeros
    (0x8000, 0x8000, 0x8000),
    (0x8000, 0x0000, 0x0000),
    (0x0000, 0x8000, 0x0000),
    (0x0000, 0x0000, 0x0000),
    (0x0001, 0x8001, 0x0000),
    (0x8001, 0x0001, 0x0000),
    (0x3C00, 0xBC00, 0x0000),
    (0xBC00, 0x3C00, 0x0000),
    (0x8000, 0x3C00, 0x3C00),
    (0x8000, 0x8001, 0x8001),
    # infinities
    (0x7C00, 0xFC00, 0x7E00),
    (0xFC00, 0x7C00, 0x7E00),
    (0x7C00, 0x7C00, 0x7C00),
    (0xFC00, 0xFC00, 0xFC00),
    (0x7C00, 0xFBFF, 0x7C00),
    (0x3C00, 0xFC00, 0xFC00),
    # NaN operands of any payload
    (0x7C01, 0x3C00, 0x7E00),
    (0x3C00, 0xFFFF, 0x7E00),
    (0xFE00, 0x0000, 0x7E00),
    (0x7E00, 0x7C00, 0x7E00),
    (0x7DFF, 0xFC01, 0x7E00),
    (0x8000, 0x7FFF, 0x7E00),
]


@pytest.mark.parametrize("a, b, expected", ADD_CASES)
def test_add_known(a, b, expected):
    assert wm.fp16_add(a, b) == expected


# ==============================================================================
# E4M3 scales
# ==============================================================================

# code, value (None for NaN)
E4M3_CASES = [
    (0x00, 0.0),
    (0x80, -0.0),
    (0x01, 2.0 ** -9),
    (0x07, 7 * 2.0 ** -9),
    (0x08, 2.0 ** -6),
    (0x30, 0.5),
    (0x38, 1.0),
    (0x3C, 1.5),
    (0x40, 2.0),
    (0x77, 240.0),
    (0x78, 256.0),
    (0x7E, 448.0),
    (0xFE, -448.0),
    (0xB8, -1.0),
    (0x81, -(2.0 ** -9)),
    (0x7F, None),
    (0xFF, None),
]


@pytest.mark.parametrize("code, value", E4M3_CASES)
def test_e4m3_decode(code, value):
    decoded = wm.e4m3_to_float(code)
    if value is None:
        assert math.isnan(decoded)
        assert wm.e4m3_is_nan(code)
    else:
        assert decoded == value
        assert math.copysign(1.0, decoded) == math.copysign(1.0, value)


def test_e4m3_only_two_nans():
    assert [code for code in range(256) if wm.e4m3_is_nan(code)] == [0x7F, 0xFF]


# ==============================================================================
# Products
# ==============================================================================

# FP16 sum, E4M3 scale, product
SCALE_CASES = [
    (0x3C00, 0x38, 0x3C00),   # 1 x 1
    (0x3C00, 0x7E, 0x5F00),   # 1 x 448
    (0x3C00, 0xFE, 0xDF00),
    (0x3C00, 0x01, 0x1800),   # 2^-9 is normal in FP16
    (0x0400, 0x01, 0x0002),   # 2^-14 x 2^-9
    (0x0400, 0x08, 0x0010),   # 2^-14 x 2^-6
    (0x0200, 0x40, 0x0400),   # subnormal times 2 becomes normal
    (0x0001, 0x38, 0x0001),
    (0x0001, 0x30, 0x0000),   # 2^-25 is a tie, rounds to even zero
    (0x0003, 0x30, 0x0002),   # 1.5 x 2^-24 rounds up to even
    (0x0001, 0x34, 0x0001),   # 0.75 x 2^-24
    (0x8001, 0x30, 0x8000),   # negative underflow keeps its sign
    (0x3C01, 0x3C, 0x3E02),   # (1 + 2^-10) x 1.5 is a tie, up to even
    (0x3C03, 0x3C, 0x3E04),   # (1 + 3 x 2^-10) x 1.5 is a tie, down to even
    (0x3C01, 0x39, 0x3C81),
    (0x5892, 0x7E, 0x7C00),   # 146.25 x 448 = 65520 ties up
    (0x5891, 0x7E, 0x7BFE),   # 146.125 x 448 = 65464
    (0x7BFF, 0x7E, 0x7C00),
    (0xFBFF, 0x7E, 0xFC00),
    (0x5C00, 0x78, 0x7C00),   # 256 x 256
    (0x0000, 0xB8, 0x8000),
    (0x8000, 0xB8, 0x0000),
    (0x8000, 0x00, 0x8000),
    (0x0000, 0x80, 0x8000),
    (0x8000, 0x80, 0x0000),
    (0x3C00, 0x00, 0x0000),
    (0xBC00, 0x00, 0x8000),
    (0x7C00, 0x00, 0x7E00),   # infinity x 0
    (0x7C00, 0x80, 0x7E00),
    (0xFC00, 0x80, 0x7E00),
    (0x7C00, 0xB8, 0xFC00),
    (0xFC00, 0xB8, 0x7C00),
    (0x7C00, 0x01, 0x7C00),
    (0x3C00, 0x7F, 0x7E00),   # NaN scale
    (0x0000, 0xFF, 0x7E00),
    (0x7C00, 0x7F, 0x7E00),
    (0x7C01, 0x38, 0x7E00),   # NaN sum of any payload
    (0xFFFF, 0x00, 0x7E00),
    (0x7E00, 0x80, 0x7E00),
]


@pytest.mark.parametrize("value, code, expected", SCALE_CASES)
def test_scale_known(value, code, expected):
    assert wm.fp16_scale(value, code) == expected


# stage values, scale, weight
WEIGHT_CASES = [
    ((0x8000, 0x8000, 0x8000, 0x8000), 0x38, 0x8000),
    ((0x8000, 0x8000, 0x8000, 0x8000), 0xB8, 0x0000),
    ((0x0000, 0x8000, 0x8000, 0x8000), 0x38, 0x0000),
    ((0x3C00, 0xBC00, 0x8000, 0x8000), 0xB8, 0x8000),   # +0 after cancellation
    ((0x3C00, 0x1000, 0x1000, 0x8000), 0x38, 0x3C00),   # stage order, not the exact sum
    ((0x7BFF, 0x7BFF, 0xFBFF, 0xFBFF), 0x38, 0x7C00),
    ((0x7BFF, 0xFBFF, 0x7BFF, 0x7BFF), 0x38, 0x7C00),
    ((0x7C00, 0xFC00, 0x0000, 0x0000), 0x38, 0x7E00),
    ((0x7C01, 0x0000, 0x0000, 0x0000), 0x38, 0x7E00),
    ((0x3C00, 0x4000, 0x4400, 0x4800), 0x38, 0x4B80),   # 1 + 2 + 4 + 8
    ((0x3C00, 0x4000, 0x4400, 0x4800), 0x40, 0x4F80),   # 15 x 2
    ((0x4000, 0x3C00, 0xC200, 0x8000), 0x7E, 0x0000),   # 2 + 1 - 3
]


@pytest.mark.parametrize("values, code, expected", WEIGHT_CASES)
def test_weight_known(values, code, expected):
    assert wm.fp16_weight(values, code) == expected


# ==============================================================================
# Cross-check against NumPy
# ==============================================================================

def canonical(bits):
    bits = bits.astype(np.uint16)
    nan = ((bits & 0x7C00) == 0x7C00) & ((bits & 0x03FF) != 0)
    bits[nan] = wm.FP16_NAN
    return bits


ALL_FP16 = np.arange(65536, dtype=np.uint32).astype(np.uint16)

ADD_PARTNERS = [0x0000, 0x8000, 0x0001, 0x8001, 0x03FF, 0x0400, 0x3C00, 0xBC00,
                0x1000, 0x3C01, 0x6800, 0x7BFF, 0xFBFF, 0x7C00, 0xFC00, 0x7C01]


# NumPy adds binary16 in binary32 and rounds again, which is exact for a
# binary16 sum (24 >= 2 x 11 + 2), so it stands as an independent reference.
@pytest.mark.parametrize("partner", ADD_PARTNERS)
def test_add_exhaustive_against_numpy(partner):
    with np.errstate(all="ignore"):
        reference = canonical((ALL_FP16.view(np.float16)
                               + np.array([partner], np.uint16).view(np.float16)).view(np.uint16))
    model = np.array([wm.fp16_add(int(value), partner) for value in ALL_FP16], np.uint16)
    assert np.array_equal(model, reference)


def test_add_random_against_numpy():
    generator = np.random.default_rng(11)
    a = generator.integers(0, 65536, 200000).astype(np.uint16)
    b = generator.integers(0, 65536, 200000).astype(np.uint16)
    with np.errstate(all="ignore"):
        reference = canonical((a.view(np.float16) + b.view(np.float16)).view(np.uint16))
    model = np.array([wm.fp16_add(int(x), int(y)) for x, y in zip(a, b)], np.uint16)
    assert np.array_equal(model, reference)


def e4m3_reference(code):
    # E4M3 decoded from its fields as a plain float, written apart from the model
    if code & 0x7F == 0x7F:
        return np.float32(np.nan)
    sign = -1.0 if code & 0x80 else 1.0
    exponent = (code >> 3) & 0x0F
    fraction = code & 0x07
    if exponent == 0:
        return np.float32(sign * fraction / 8 * 2.0 ** -6)
    return np.float32(sign * (1 + fraction / 8) * 2.0 ** (exponent - 7))


def test_scale_all_codes_against_numpy():
    generator = np.random.default_rng(12)
    values = generator.integers(0, 65536, 4096).astype(np.uint16)
    for code in range(256):
        with np.errstate(all="ignore"):
            # the 11 x 4 bit product is exact in binary32, so one rounding remains
            product = values.view(np.float16).astype(np.float32) * e4m3_reference(code)
            reference = canonical(product.astype(np.float16).view(np.uint16))
        model = np.array([wm.fp16_scale(int(value), code) for value in values], np.uint16)
        assert np.array_equal(model, reference), f"scale 0x{code:02x}"


@pytest.mark.parametrize("code", [0x00, 0x80, 0x01, 0x81, 0x07, 0x08, 0x30, 0x38,
                                  0x3C, 0x77, 0x7E, 0xFE, 0x7F, 0xB8])
def test_scale_exhaustive_against_numpy(code):
    with np.errstate(all="ignore"):
        product = ALL_FP16.view(np.float16).astype(np.float32) * e4m3_reference(code)
        reference = canonical(product.astype(np.float16).view(np.uint16))
    model = np.array([wm.fp16_scale(int(value), code) for value in ALL_FP16], np.uint16)
    assert np.array_equal(model, reference)


# ==============================================================================
# Framing
# ==============================================================================

def centroid(values):
    word = 0
    for position, value in enumerate(values):
        word |= value << (16 * position)
    return word


def uniform(value):
    return centroid([value] * 8)


# Test codebook, all eight values of an entry equal
STAGE_VALUES = [
    [0x3C00, 0x4000, 0x4200, 0x4400],   # 1, 2, 3, 4
    [0x8000, 0x4C00, 0x3800, 0xBC00],   # -0, 16, 0.5, -1
    [0x8000, 0x5000, 0x0000, 0x7C00],   # -0, 32, +0, +inf
    [0x8000, 0x5400, 0x7E01, 0xFC00],   # -0, 64, NaN, -inf
]

LOAD_PAIR0_FIRST0_4 = 0x20000003 << 224
LOAD_PAIR1_FIRST0_4 = 0x28000003 << 224


def codebook_beats():
    beats = [(LOAD_PAIR0_FIRST0_4, True)]
    beats += [(uniform(STAGE_VALUES[0][e]) | (uniform(STAGE_VALUES[1][e]) << 128), False)
              for e in range(4)]
    beats += [(LOAD_PAIR1_FIRST0_4, True)]
    beats += [(uniform(STAGE_VALUES[2][e]) | (uniform(STAGE_VALUES[3][e]) << 128), False)
              for e in range(4)]
    return beats


def group_beats(codes):
    """Two code beats with one code per stage for every vector."""
    first = 0
    second = 0
    for vector in range(16):
        first |= codes[0] << (8 * vector) | codes[1] << (128 + 8 * vector)
        second |= codes[2] << (8 * vector) | codes[3] << (128 + 8 * vector)
    return [(first, False), (second, False)]


def weights(beat):
    return {(beat.data >> (16 * position)) & 0xFFFF for position in range(32)}


def run(stream, load_enable=True):
    model = wm.WdecModel()
    model.load_enable = load_enable
    outputs = []
    for data, first in stream:
        outputs.extend(model.accept(data, first))
    return model, outputs


DECODE_ONE_GROUP_SCALE_1 = (0x10 << 248) | 0x38
DECODE_TWO_GROUPS = (0x11 << 248) | 0x4038
DECODE_EIGHT_GROUPS = (0x17 << 248) | 0x3838383838383838


def test_codebook_load_counts():
    model, outputs = run(codebook_beats())
    assert outputs == []
    assert model.counts() == (0, 2, 0)
    assert model.codebooks[1][1] == (0x4C00,) * 8
    assert model.codebooks[3][3] == (0xFC00,) * 8
    assert model.codebooks[0][4] is None


def test_decode_values_and_sources():
    stream = codebook_beats() + [(DECODE_TWO_GROUPS, True)]
    stream += group_beats([1, 1, 1, 1]) + group_beats([0, 2, 2, 0])
    model, outputs = run(stream)
    assert model.counts() == (2, 2, 0)
    assert len(outputs) == 8
    assert [beat.source for beat in outputs] == [12] * 4 + [14] * 4
    # 2 + 16 + 32 + 64 = 114 at scale 1, then 1 + 0.5 + 0 - 0 = 1.5 at scale 2
    assert all(weights(beat) == {0x5720} for beat in outputs[:4])
    assert all(weights(beat) == {0x4200} for beat in outputs[4:])


def test_decode_special_chains():
    stream = codebook_beats() + [(DECODE_TWO_GROUPS, True)]
    stream += group_beats([0, 0, 3, 3]) + group_beats([3, 3, 2, 2])
    model, outputs = run(stream)
    # inf + -inf, then a NaN entry
    assert all(weights(beat) == {0x7E00} for beat in outputs)


def test_output_beat_layout():
    # stage 0 entry l holds 8l + w at value w, the other stages -0
    integers = [0x0000, 0x3C00, 0x4000, 0x4200, 0x4400, 0x4500, 0x4600, 0x4700,
                0x4800, 0x4880, 0x4900, 0x4980, 0x4A00, 0x4A80, 0x4B00, 0x4B80,
                0x4C00, 0x4C40, 0x4C80, 0x4CC0, 0x4D00, 0x4D40, 0x4D80, 0x4DC0,
                0x4E00, 0x4E40, 0x4E80, 0x4EC0, 0x4F00, 0x4F40, 0x4F80, 0x4FC0]
    stream = [(0x20000003 << 224, True)]
    stream += [(centroid(integers[8 * l:8 * l + 8]) | (uniform(0x8000) << 128), False)
               for l in range(4)]
    stream += [(0x28000000 << 224, True), (uniform(0x8000) | (uniform(0x8000) << 128), False)]
    first = 0
    for vector in range(16):
        first |= (vector % 4) << (8 * vector)
    stream += [(DECODE_ONE_GROUP_SCALE_1, True), (first, False), (0, False)]
    model, outputs = run(stream)
    expected = sum(value << (16 * position) for position, value in enumerate(integers))
    assert [beat.data for beat in outputs] == [expected] * 4
    assert [beat.source for beat in outputs] == [9] * 4


def test_stray_beats_before_any_header():
    stream = [(LOAD_PAIR0_FIRST0_4, False), (DECODE_ONE_GROUP_SCALE_1, False), (0, False)]
    model, outputs = run(stream)
    assert outputs == []
    assert model.counts() == (0, 0, 0)
    assert model.discarded == [0, 1, 2]
    assert all(entry is None for entry in model.codebooks[0])


@pytest.mark.parametrize("kind", [0x0, 0x3, 0x7, 0xF])
def test_unknown_kind_dropped(kind):
    stream = codebook_beats() + [(kind << 252, True)]
    stream += [(LOAD_PAIR0_FIRST0_4, False)] + group_beats([1, 1, 1, 1])
    stream += [(DECODE_ONE_GROUP_SCALE_1, True)] + group_beats([0, 0, 0, 0])
    model, outputs = run(stream)
    assert model.counts() == (1, 2, 1)
    assert model.drops == [(10, "kind")]
    assert model.discarded == [11, 12, 13]
    assert all(weights(beat) == {0x3C00} for beat in outputs)


def test_load_disabled_dropped():
    stream = codebook_beats()
    model, _ = run(stream)
    model.load_enable = False
    model.accept(0x20000000 << 224, True)
    model.accept(uniform(0x7BFF) | (uniform(0x7BFF) << 128), False)
    assert model.counts() == (0, 2, 1)
    assert model.drops == [(10, "disabled")]
    assert model.codebooks[0][0] == (0x3C00,) * 8
    assert model.codebooks[1][0] == (0x8000,) * 8


def test_load_disabled_at_reset():
    model = wm.WdecModel()
    model.accept(0x20000000 << 224, True)
    assert model.drops == [(0, "disabled")]


@pytest.mark.parametrize("header, beats", [
    (0x28FF0001 << 224, None),   # 256 + 255 + 1 = 512
    (0x28FF0000 << 224, 1),      # entry 511 alone
    (0x200101FF << 224, None),   # 0 + 1 + 511
    (0x200001FF << 224, 512),    # full reload
    (0x28FFFE00 << 224, 1),      # reserved bits [239:233] set
])
def test_load_range(header, beats):
    model = wm.WdecModel()
    model.load_enable = True
    model.accept(header, True)
    if beats:
        assert model.drops == []
        assert model.packet.beats == beats
    else:
        assert model.drops == [(0, "range")]
        assert model.packet is None


def test_load_crosses_pair_boundary():
    model = wm.WdecModel()
    model.load_enable = True
    model.accept(0x20FE0003 << 224, True)   # PAIR 0, FIRST 254, 4 beats
    for number in range(4):
        model.accept(uniform(0x3C00 + number) | (uniform(0x4000 + number) << 128), False)
    assert model.counts() == (0, 1, 0)
    assert model.codebooks[0][254] == (0x3C00,) * 8
    assert model.codebooks[1][255] == (0x4001,) * 8
    assert model.codebooks[2][0] == (0x3C02,) * 8
    assert model.codebooks[3][1] == (0x4003,) * 8
    assert model.codebooks[2][254] is None
    assert model.codebooks[0][0] is None


def test_decode_cut_after_three_and_a_half_groups():
    stream = codebook_beats() + [(DECODE_EIGHT_GROUPS, True)]
    for group in range(3):
        stream += group_beats([1, 1, 1, 1])
    stream += group_beats([1, 1, 1, 1])[:1]
    stream += [(DECODE_ONE_GROUP_SCALE_1, True)] + group_beats([0, 0, 0, 0])
    model, outputs = run(stream)
    assert model.counts() == (4, 2, 1)
    assert model.drops == [(18, "cut")]
    assert [beat.source for beat in outputs] == [12] * 4 + [14] * 4 + [16] * 4 + [20] * 4
    assert all(weights(beat) == {0x3C00} for beat in outputs[12:])


def test_load_cut_short():
    stream = codebook_beats()
    stream += [(0x20000009 << 224, True)]   # 10 beats planned
    stream += [(uniform(0x3800) | (uniform(0x3800) << 128), False)] * 2
    stream += [(DECODE_ONE_GROUP_SCALE_1, True)] + group_beats([1, 1, 2, 0])
    model, outputs = run(stream)
    assert model.counts() == (1, 2, 1)
    assert model.drops == [(13, "cut")]
    assert model.codebooks[0][1] == (0x3800,) * 8
    assert model.codebooks[0][2] == (0x4200,) * 8
    # 0.5 + 0.5 + 0 - 0 with the new entries, 18 with the old ones
    assert all(weights(beat) == {0x3C00} for beat in outputs)


def test_header_directly_after_header():
    stream = codebook_beats() + [(DECODE_TWO_GROUPS, True), (0x20000000 << 224, True)]
    model, _ = run(stream)
    assert model.drops == [(11, "cut")]
    assert isinstance(model.packet, wm.LoadPacket)


def test_cut_by_unknown_kind_counts_twice():
    stream = codebook_beats() + [(DECODE_TWO_GROUPS, True)] + group_beats([0, 0, 0, 0])[:1]
    stream += [(0x5 << 252, True)] + group_beats([0, 0, 0, 0])
    model, outputs = run(stream)
    assert outputs == []
    assert model.counts() == (0, 2, 2)
    assert model.drops == [(12, "cut"), (12, "kind")]


def test_extra_payload_after_complete_packet():
    stream = codebook_beats() + [(DECODE_ONE_GROUP_SCALE_1, True)] + group_beats([0, 0, 0, 0])
    stream += group_beats([1, 1, 1, 1]) + [(LOAD_PAIR0_FIRST0_4, False)]
    model, outputs = run(stream)
    assert len(outputs) == 4
    assert model.counts() == (1, 2, 0)
    assert model.discarded == [13, 14, 15]


def test_reserved_header_bits_ignored():
    # decode: bits [247:128] set and group 1 scale NaN, which is not used
    decode = (0x10FFFFFF << 224) | (((1 << 96) - 1) << 128) | 0x7F38
    # load: bits [250:248], [239:233] and [223:0] set
    load = (0x2700FE00 << 224) | ((1 << 224) - 1)
    stream = codebook_beats() + [(load, True), (uniform(0x4000) | (uniform(0x8000) << 128), False)]
    stream += [(decode, True)] + group_beats([0, 0, 0, 0])
    model, outputs = run(stream)
    assert model.counts() == (1, 3, 0)
    assert all(weights(beat) == {0x4000} for beat in outputs)


def test_core_reset_mid_packet():
    stream = codebook_beats() + [(DECODE_TWO_GROUPS, True)] + group_beats([0, 0, 0, 0])
    model, _ = run(stream)
    assert model.counts() == (1, 2, 0)
    model.core_reset()
    assert model.counts() == (0, 0, 0)
    assert model.accept(group_beats([0, 0, 0, 0])[0][0], False) == []
    assert model.accept(group_beats([0, 0, 0, 0])[1][0], False) == []
    assert model.codebooks[2][1] == (0x5000,) * 8
    assert model.discarded == [13, 14]


def test_counter_wrap():
    stream = codebook_beats() + [(DECODE_ONE_GROUP_SCALE_1, True)]
    model, _ = run(stream)
    model.group_count = 0xFFFFFFFF
    for data, first in group_beats([0, 0, 0, 0]):
        model.accept(data, first)
    assert model.group_count == 0


# ==============================================================================
# Revisions: saturating counters and load beats in STALL_COUNT
# ==============================================================================

LOAD_PAIR0_FIRST8_40 = 0x20080027 << 224
LOAD_PAIR1_FIRST250_3 = 0x28FA0002 << 224
LOAD_PAIR1_FIRST254_3 = 0x28FE0002 << 224
UNKNOWN_KIND = 0x7 << 252


def run_revision(stream, revision, load_enable=True):
    model = wm.WdecModel(revision)
    model.load_enable = load_enable
    for data, first in stream:
        model.accept(data, first)
    return model


def payload(count):
    return [(uniform(0x3C00) | (uniform(0x4000) << 128), False)] * count


def test_unknown_revision():
    with pytest.raises(ValueError):
        wm.WdecModel("d")
    with pytest.raises(ValueError):
        wm.counter_next(0, 1, revision="revc")


@pytest.mark.parametrize("revision", ["a", "b"])
def test_counters_wrap_before_rev_c(revision):
    assert wm.counter_next(0xFFFFFFFF, 1, revision=revision) == 0
    assert wm.counter_next(0xFFFFFFFE, 2, revision=revision) == 0
    assert wm.counter_next(0xFFFFFFFF, 2, revision=revision) == 1
    assert wm.counter_next(0xFFFFFFFF, 1, clear=True, revision=revision) == 0


# value, increment, clear, rev C result
SATURATION_CASES = [
    (0xFFFFFFFE, 1, False, 0xFFFFFFFF),
    (0xFFFFFFFF, 1, False, 0xFFFFFFFF),
    (0xFFFFFFFE, 2, False, 0xFFFFFFFF),   # DROP_COUNT's two drops in one cycle
    (0xFFFFFFFD, 2, False, 0xFFFFFFFF),
    (0xFFFFFFFC, 2, False, 0xFFFFFFFE),
    (0xFFFFFFFF, 0, False, 0xFFFFFFFF),
    (0xFFFFFFFF, 1, True, 0),              # clear wins over an event
    (0xFFFFFFFF, 2, True, 0),
    (0x00000005, 0, True, 0),
]


@pytest.mark.parametrize("value, increment, clear, expected", SATURATION_CASES)
def test_counters_saturate_in_rev_c(value, increment, clear, expected):
    assert wm.counter_next(value, increment, clear, "c") == expected


def test_load_beats_counted_as_stalls():
    stream = codebook_beats() + [(LOAD_PAIR0_FIRST8_40, True)] + payload(40)
    for revision in ("a", "b"):
        model = run_revision(stream, revision)
        model.hold(7)
        assert model.stall_count == 7
    model = run_revision(stream, "c")
    assert model.stall_count == 48
    model.hold(7)
    assert model.stall_count == 55
    assert model.counts() == (0, 3, 0)


def test_only_written_beats_counted():
    # a load past entry 511, a cut load, a disabled load and surplus beats
    stream = codebook_beats() + [(LOAD_PAIR1_FIRST254_3, True)] + payload(3)
    stream += [(LOAD_PAIR1_FIRST250_3, True)] + payload(2) + [(UNKNOWN_KIND, True)]
    stream += [(LOAD_PAIR0_FIRST8_40, True)] + payload(40) + payload(5)
    model = run_revision(stream, "c")
    assert model.stall_count == 8 + 2 + 40
    assert model.counts() == (0, 3, 3)
    model = run_revision(codebook_beats(), "c", load_enable=False)
    assert model.stall_count == 0
    assert model.counts() == (0, 0, 2)


def test_counters_stop_at_maximum():
    stream = codebook_beats() + [(DECODE_TWO_GROUPS, True)]
    model = run_revision(stream, "c")
    model.group_count = 0xFFFFFFFE
    model.load_count = 0xFFFFFFFF
    model.stall_count = 0xFFFFFFF0
    for data, first in group_beats([0, 0, 0, 0]) + group_beats([1, 1, 1, 1]):
        model.accept(data, first)
    for data, first in [(LOAD_PAIR0_FIRST8_40, True)] + payload(40):
        model.accept(data, first)
    assert model.group_count == 0xFFFFFFFF
    assert model.load_count == 0xFFFFFFFF
    assert model.stall_count == 0xFFFFFFFF
    model.hold(3)
    assert model.stall_count == 0xFFFFFFFF
    model.clear("STALL_COUNT")
    model.hold(3)
    assert model.stall_count == 3
    assert model.group_count == 0xFFFFFFFF


def test_drop_count_two_at_once_saturates():
    stream = codebook_beats() + [(DECODE_TWO_GROUPS, True)] + group_beats([0, 0, 0, 0])[:1]
    model = run_revision(stream, "c")
    model.drop_count = 0xFFFFFFFE
    model.accept(UNKNOWN_KIND, True)
    assert model.drops[-2:] == [(12, "cut"), (12, "kind")]
    assert model.drop_count == 0xFFFFFFFF
    model = run_revision(stream, "b")
    model.drop_count = 0xFFFFFFFE
    model.accept(UNKNOWN_KIND, True)
    assert model.drop_count == 0


def test_core_reset_clears_stall_count():
    model = run_revision(codebook_beats(), "c")
    model.hold(2)
    assert model.stall_count == 10
    model.core_reset()
    assert model.stall_count == 0


def test_unloaded_entry_read_fails():
    model = wm.WdecModel()
    model.accept(DECODE_ONE_GROUP_SCALE_1, True)
    model.accept(0, False)
    with pytest.raises(ValueError):
        model.accept(0, False)


# ==============================================================================
# Barriers and case files
# ==============================================================================

def barrier_case():
    beats = [wm.IngressBeat(data, first) for data, first in codebook_beats()]
    beats += [wm.IngressBeat(0x20010000 << 224, True, True, False),
              wm.IngressBeat(uniform(0x7C00) | (uniform(0x7C00) << 128))]
    beats += [wm.IngressBeat(DECODE_ONE_GROUP_SCALE_1, True)]
    beats += [wm.IngressBeat(data, first) for data, first in group_beats([1, 0, 0, 0])]
    beats += [wm.IngressBeat(0x20010000 << 224, True, True, True),
              wm.IngressBeat(uniform(0x7C00) | (uniform(0x7C00) << 128))]
    beats += [wm.IngressBeat(DECODE_ONE_GROUP_SCALE_1, True)]
    beats += [wm.IngressBeat(data, first) for data, first in group_beats([1, 0, 0, 0])]
    return beats


def test_barrier_load_enable():
    outputs, counts = wm.run_case(barrier_case())
    assert counts == (2, 3, 1)
    assert [beat.source for beat in outputs] == [14] * 4 + [19] * 4
    assert all(weights(beat) == {0x4000} for beat in outputs[:4])
    assert all(weights(beat) == {0x7C00} for beat in outputs[4:])


def test_case_line_formats():
    beat = wm.IngressBeat(0x1234, True, True, True)
    assert wm.format_in_line(beat) == "7" + "0" * 60 + "1234"
    assert wm.format_out_line(wm.OutputBeat(0x2A, 0x5)) == "002a" + "0" * 127 + "5"
    assert wm.format_count_line(0xDEADBEEF) == "deadbeef"


def write_case(directory, beats):
    outputs, counts = wm.run_case(beats)
    prefix = directory / "barrier"
    header = "// test case\n"
    (directory / "barrier.in.hex").write_text(
        header + "".join(wm.format_in_line(beat) + "\n" for beat in beats))
    (directory / "barrier.out.hex").write_text(
        header + "".join(wm.format_out_line(beat) + "\n" for beat in outputs))
    (directory / "barrier.counts.hex").write_text(
        header + "".join(wm.format_count_line(count) + "\n" for count in counts))
    return prefix


def test_replay_round_trip(tmp_path):
    prefix = write_case(tmp_path, barrier_case())
    assert wm.read_in_hex(f"{prefix}.in.hex") == barrier_case()
    beats_in, beats_out, counts, errors = wm.replay(prefix)
    assert (beats_in, beats_out, counts, errors) == (20, 8, (2, 3, 1), [])


def test_replay_reports_changed_weight(tmp_path):
    prefix = write_case(tmp_path, barrier_case())
    path = tmp_path / "barrier.out.hex"
    lines = path.read_text().splitlines()
    lines[3] = lines[3][:-1] + ("1" if lines[3][-1] != "1" else "2")
    path.write_text("\n".join(lines) + "\n")
    _, _, _, errors = wm.replay(prefix)
    assert errors == ["output beat 2 differs (source 14 against 14)"]


def test_replay_reports_changed_count(tmp_path):
    prefix = write_case(tmp_path, barrier_case())
    path = tmp_path / "barrier.counts.hex"
    path.write_text("// test case\n00000002\n00000003\n00000000\n")
    _, _, _, errors = wm.replay(prefix)
    assert errors == ["counts (2, 3, 1) against (2, 3, 0)"]
