# ==============================================================================
# wdec_model.py  Transaction-level reference model of the decoder
# ==============================================================================

import argparse
import math
import sys
from pathlib import Path
from typing import NamedTuple

# ==============================================================================
# Number formats
# ==============================================================================

FP16_NAN      = 0x7E00
FP16_POS_INF  = 0x7C00
FP16_NEG_INF  = 0xFC00
FP16_NEG_ZERO = 0x8000

MASK32 = 0xFFFFFFFF


def fp16_is_nan(bits):
    return (bits & 0x7C00) == 0x7C00 and (bits & 0x03FF) != 0


def fp16_is_inf(bits):
    return (bits & 0x7FFF) == 0x7C00


def fp16_magnitude(bits):
    """Magnitude of a finite FP16 value in units of 2^-24."""
    exponent = (bits >> 10) & 0x1F
    fraction = bits & 0x03FF
    if exponent == 0:
        return fraction
    return (1024 + fraction) << (exponent - 1)


def fp16_to_float(bits):
    if fp16_is_nan(bits):
        return math.nan
    sign = -1.0 if bits & 0x8000 else 1.0
    if fp16_is_inf(bits):
        return sign * math.inf
    return sign * math.ldexp(fp16_magnitude(bits), -24)


def round_to_fp16(negative, magnitude, shift):
    """Round magnitude x 2^-shift (magnitude >= 0) to FP16, nearest even."""
    sign = 0x8000 if negative else 0
    if magnitude == 0:
        return sign

    # ulp of the result: 2^(e - 10) for normals, 2^-24 for subnormals
    exponent = magnitude.bit_length() - 1 - shift
    ulp_exponent = max(exponent, -14) - 10
    right = shift + ulp_exponent
    if right <= 0:
        significand = magnitude << -right
    else:
        significand = magnitude >> right
        remainder = magnitude & ((1 << right) - 1)
        half = 1 << (right - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1

    # carry out of the significand
    if significand == 2048:
        significand = 1024
        ulp_exponent += 1

    if significand < 1024:
        return sign | significand
    biased = ulp_exponent + 25
    if biased >= 31:
        return sign | FP16_POS_INF
    return sign | (biased << 10) | (significand - 1024)


def fp16_add(a, b):
    """IEEE 754 binary16 addition, nearest even, single quiet NaN."""
    if fp16_is_nan(a) or fp16_is_nan(b):
        return FP16_NAN
    if fp16_is_inf(a) and fp16_is_inf(b):
        return a if a == b else FP16_NAN
    if fp16_is_inf(a):
        return a
    if fp16_is_inf(b):
        return b

    total = 0
    for operand in (a, b):
        magnitude = fp16_magnitude(operand)
        total += -magnitude if operand & 0x8000 else magnitude

    if total == 0:
        return FP16_NEG_ZERO if a == FP16_NEG_ZERO and b == FP16_NEG_ZERO else 0
    return round_to_fp16(total < 0, abs(total), 24)


def e4m3_is_nan(code):
    return (code & 0x7F) == 0x7F


def e4m3_magnitude(code):
    """Magnitude of a non-NaN E4M3 code in units of 2^-9."""
    exponent = (code >> 3) & 0x0F
    fraction = code & 0x07
    if exponent == 0:
        return fraction
    return (8 + fraction) << (exponent - 1)


def e4m3_to_float(code):
    if e4m3_is_nan(code):
        return math.nan
    sign = -1.0 if code & 0x80 else 1.0
    return sign * math.ldexp(e4m3_magnitude(code), -9)


def fp16_scale(value, code):
    """FP16 value times E4M3 scale, exact product rounded once to FP16."""
    if fp16_is_nan(value) or e4m3_is_nan(code):
        return FP16_NAN
    negative = bool(value & 0x8000) != bool(code & 0x80)
    scale = e4m3_magnitude(code)
    if fp16_is_inf(value):
        if scale == 0:
            return FP16_NAN
        return FP16_NEG_INF if negative else FP16_POS_INF
    return round_to_fp16(negative, fp16_magnitude(value) * scale, 24 + 9)


def fp16_weight(centroid_values, code):
    """One weight: stage values added in order from -0, then scaled."""
    total = FP16_NEG_ZERO
    for value in centroid_values:
        total = fp16_add(total, value)
    return fp16_scale(total, code)


# ==============================================================================
# Field helpers
# ==============================================================================

STAGES            = 4
ENTRIES           = 256
VECTORS           = 16
VALUES            = 8
LANES             = 4
BEATS_PER_GROUP   = 4

KIND_DECODE = 1
KIND_LOAD   = 2

# Rev A and rev B count alike. Rev C saturates the counters and counts each
# written load payload beat in STALL_COUNT.
REVISIONS = ("a", "b", "c")


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def pack_centroid(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * position)
    return word


def unpack_centroid(word):
    return tuple(field(word, 16 * position + 15, 16 * position)
                 for position in range(VALUES))


def decode_header(scales, reserved=0):
    """Header of a decode packet with one E4M3 scale per group."""
    if not 1 <= len(scales) <= 16:
        raise ValueError("a decode packet holds 1 to 16 groups")
    word = (KIND_DECODE << 252) | ((len(scales) - 1) << 248) | reserved
    for group, scale in enumerate(scales):
        word &= ~(0xFF << (8 * group))
        word |= (scale & 0xFF) << (8 * group)
    return word


def load_header(pair, first, beats, reserved=0):
    """Header of a codebook load packet of the given payload length."""
    if not 1 <= beats <= 512:
        raise ValueError("a load packet holds 1 to 512 payload beats")
    return ((KIND_LOAD << 252) | ((pair & 1) << 251) | ((first & 0xFF) << 240)
            | ((beats - 1) << 224) | reserved)


def code_beats(codes):
    """Two code beats of one group from codes[stage][vector]."""
    beats = []
    for pair in range(2):
        word = 0
        for half in range(2):
            for vector in range(VECTORS):
                word |= (codes[2 * pair + half][vector] & 0xFF) << (128 * half + 8 * vector)
        beats.append(word)
    return beats


def load_beat(lower, upper):
    """Load payload beat from the lower and upper stage centroids."""
    return pack_centroid(lower) | (pack_centroid(upper) << 128)


# ==============================================================================
# Block model
# ==============================================================================

class OutputBeat(NamedTuple):
    source: int
    data: int


class DecodePacket:
    def __init__(self, scales):
        self.scales = scales
        self.received = 0
        self.held = None


class LoadPacket:
    def __init__(self, entry, beats):
        self.entry = entry
        self.beats = beats
        self.received = 0


def counter_next(value, increment, clear=False, revision="b"):
    """Counter value after one clk edge with its clear and its events."""
    if revision not in REVISIONS:
        raise ValueError(f"unknown revision {revision!r}")
    if clear:
        return 0
    if revision == "c":
        return min(value + increment, MASK32)
    return (value + increment) & MASK32


class WdecModel:
    """Ingress parser, codebooks, arithmetic and core counters of WDEC.

    Beats are numbered in the order accept() sees them, from 0 at
    construction. A core reset keeps the numbering and the codebooks.
    STALL_COUNT's held cycles depend on timing, so the caller adds them
    with hold().
    """

    def __init__(self, revision="b"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown revision {revision!r}")
        self.revision = revision
        self.codebooks = [[None] * ENTRIES for stage in range(STAGES)]
        self.writers = [[None] * ENTRIES for stage in range(STAGES)]
        self.load_enable = False
        self.next_beat = 0
        self.core_reset()

    def core_reset(self):
        self.packet = None
        self.group_count = 0
        self.load_count = 0
        self.drop_count = 0
        self.stall_count = 0
        self.drops = []
        self.discarded = []

    def counts(self):
        return (self.group_count, self.load_count, self.drop_count)

    # ------------------------------------------------------------------
    # Counters
    # ------------------------------------------------------------------

    def _add(self, value, increment):
        return counter_next(value, increment, revision=self.revision)

    def hold(self, cycles):
        """Count cycles in which backpressure holds the pipeline."""
        self.stall_count = self._add(self.stall_count, cycles)

    def clear(self, name):
        """Register write to GROUP_COUNT, LOAD_COUNT, DROP_COUNT or STALL_COUNT."""
        counters = {"GROUP_COUNT": "group_count", "LOAD_COUNT": "load_count",
                    "DROP_COUNT": "drop_count", "STALL_COUNT": "stall_count"}
        setattr(self, counters[name], 0)

    # ------------------------------------------------------------------
    # Ingress
    # ------------------------------------------------------------------

    def accept(self, data, first):
        """Accept one ingress beat and return the output beats it completes."""
        index = self.next_beat
        self.next_beat += 1
        if first:
            self._header(index, data)
            return []
        if self.packet is None:
            self.discarded.append(index)
            return []
        if isinstance(self.packet, LoadPacket):
            self._load_payload(index, data)
            return []
        return self._code_beat(index, data)

    def _drop(self, index, reason):
        self.drop_count = self._add(self.drop_count, 1)
        self.drops.append((index, reason))

    def _header(self, index, data):
        if self.packet is not None:
            self._drop(index, "cut")
        self.packet = None

        kind = field(data, 255, 252)
        if kind == KIND_DECODE:
            groups = field(data, 251, 248) + 1
            scales = [field(data, 8 * group + 7, 8 * group) for group in range(groups)]
            self.packet = DecodePacket(scales)
        elif kind == KIND_LOAD:
            pair = field(data, 251, 251)
            first = field(data, 247, 240)
            beats = field(data, 232, 224) + 1
            entry = 256 * pair + first
            if not self.load_enable:
                self._drop(index, "disabled")
            elif entry + beats - 1 > 2 * ENTRIES - 1:
                self._drop(index, "range")
            else:
                self.packet = LoadPacket(entry, beats)
        else:
            self._drop(index, "kind")

    def _load_payload(self, index, data):
        packet = self.packet
        entry = packet.entry + packet.received
        pair, address = divmod(entry, ENTRIES)
        self._write(index, 2 * pair, address, unpack_centroid(field(data, 127, 0)))
        self._write(index, 2 * pair + 1, address, unpack_centroid(field(data, 255, 128)))
        packet.received += 1
        if self.revision == "c":
            self.stall_count = self._add(self.stall_count, 1)
        if packet.received == packet.beats:
            self.load_count = self._add(self.load_count, 1)
            self.packet = None

    def _write(self, index, stage, address, centroid):
        self.codebooks[stage][address] = centroid
        self.writers[stage][address] = index

    def _code_beat(self, index, data):
        packet = self.packet
        packet.received += 1
        if packet.received % 2:
            packet.held = data
            return []

        group = packet.received // 2 - 1
        codes = []
        for beat in (packet.held, data):
            for half in range(2):
                codes.append([field(beat, 128 * half + 8 * vector + 7, 128 * half + 8 * vector)
                              for vector in range(VECTORS)])
        packet.held = None
        if packet.received == 2 * len(packet.scales):
            self.packet = None
        self.group_count = self._add(self.group_count, 1)
        return self._decode_group(index, codes, packet.scales[group])

    # ------------------------------------------------------------------
    # Datapath
    # ------------------------------------------------------------------

    def _lookup(self, stage, address):
        centroid = self.codebooks[stage][address]
        if centroid is None:
            raise ValueError(f"stage {stage} entry {address} read before any load")
        return centroid

    def _weights(self, centroids, scale):
        return [fp16_weight(values, scale) for values in zip(*centroids)]

    def _decode_group(self, index, codes, scale):
        vectors = []
        for vector in range(VECTORS):
            centroids = [self._lookup(stage, codes[stage][vector]) for stage in range(STAGES)]
            vectors.append(self._weights(centroids, scale))

        beats = []
        for beat in range(BEATS_PER_GROUP):
            word = 0
            for lane in range(LANES):
                for position, weight in enumerate(vectors[LANES * beat + lane]):
                    word |= weight << (128 * lane + 16 * position)
            beats.append(OutputBeat(index, word))
        return beats


# ==============================================================================
# Case files
# ==============================================================================

class IngressBeat(NamedTuple):
    data: int
    first: bool = False
    barrier: bool = False
    load_enable: bool = False


def run_case(beats, model=None):
    """Run a case from a core reset with LOAD_EN = 1; return beats and counts."""
    model = model if model is not None else WdecModel()
    model.core_reset()
    model.load_enable = True
    start = model.next_beat
    outputs = []
    for beat in beats:
        if beat.barrier:
            model.load_enable = beat.load_enable
        for output in model.accept(beat.data, beat.first):
            outputs.append(OutputBeat(output.source - start, output.data))
    return outputs, model.counts()


def format_in_line(beat):
    control = int(beat.first) | (int(beat.barrier) << 1) | (int(beat.load_enable) << 2)
    return f"{control:01x}{beat.data:064x}"


def format_out_line(beat):
    return f"{beat.source:04x}{beat.data:0128x}"


def format_count_line(count):
    return f"{count:08x}"


def _hex_lines(path, digits):
    lines = []
    for number, text in enumerate(Path(path).read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != digits:
            raise ValueError(f"{path}:{number}: {len(text)} digits, {digits} expected")
        lines.append(int(text, 16))
    return lines


def read_in_hex(path):
    beats = []
    for word in _hex_lines(path, 65):
        control = word >> 256
        beats.append(IngressBeat(word & ((1 << 256) - 1), bool(control & 1),
                                 bool(control & 2), bool(control & 4)))
    return beats


def read_out_hex(path):
    return [OutputBeat(word >> 512, word & ((1 << 512) - 1))
            for word in _hex_lines(path, 132)]


def read_counts_hex(path):
    counts = _hex_lines(path, 8)
    if len(counts) != 3:
        raise ValueError(f"{path}: {len(counts)} counts, 3 expected")
    return tuple(counts)


# ==============================================================================
# Replay of a case against its expected files
# ==============================================================================

def replay(prefix):
    """Compare NAME.out.hex and NAME.counts.hex with the model; return mismatches."""
    beats = read_in_hex(f"{prefix}.in.hex")
    outputs, counts = run_case(beats)
    expected = read_out_hex(f"{prefix}.out.hex")
    expected_counts = read_counts_hex(f"{prefix}.counts.hex")

    errors = []
    if len(outputs) != len(expected):
        errors.append(f"{len(outputs)} output beats, file holds {len(expected)}")
    for number, (model_beat, file_beat) in enumerate(zip(outputs, expected)):
        if model_beat != file_beat:
            errors.append(f"output beat {number} differs (source {model_beat.source} "
                          f"against {file_beat.source})")
            break
    if counts != expected_counts:
        errors.append(f"counts {counts} against {expected_counts}")
    return len(beats), len(outputs), counts, errors


def main():
    parser = argparse.ArgumentParser(description="Replay WDEC case files through the model.")
    parser.add_argument("cases", nargs="+", help="case path without .in.hex")
    arguments = parser.parse_args()

    failed = False
    for prefix in arguments.cases:
        beats_in, beats_out, counts, errors = replay(prefix)
        status = "FAIL" if errors else "PASS"
        print(f"{status} {prefix}: {beats_in} beats in, {beats_out} beats out, "
              f"groups {counts[0]}, loads {counts[1]}, drops {counts[2]}")
        for error in errors:
            print(f"  {error}")
        failed = failed or bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
