#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py  Testbench case files from the reference model
# ==============================================================================

import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import wdec_model as wm  # noqa: E402

GENERATOR = "tests/cases/gen_cases.py"
CASE_NAMES = ["workload", "short", "reload", "malformed", "disabled", "special", "sweep"]


class CaseError(Exception):
    pass


# ==============================================================================
# Random numbers
# ==============================================================================

class Random:
    """Generator built on Python's random() alone, whose sequence is stable."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def uniform(self):
        return self.source.random()

    def integer(self, limit):
        return min(int(self.uniform() * limit), limit - 1)

    def choice(self, items):
        return items[self.integer(len(items))]

    def normal(self):
        # Irwin-Hall sum of twelve uniforms, bounded to six sigma
        return sum(self.uniform() for _ in range(12)) - 6.0


def fp16_from_float(value):
    negative = value < 0
    numerator, denominator = abs(value).as_integer_ratio()
    return wm.round_to_fp16(negative, numerator, denominator.bit_length() - 1)


E4M3_FINITE = [code for code in range(256) if not wm.e4m3_is_nan(code)]


def e4m3_from_float(value):
    return min(E4M3_FINITE, key=lambda code: (abs(wm.e4m3_to_float(code) - value), code))


# ==============================================================================
# Case builder
# ==============================================================================

class LoadRecord:
    def __init__(self, header, pair, first, announced):
        self.header = header
        self.pair = pair
        self.first = first
        self.announced = announced
        self.payload = []
        self.writes = []
        self.outcome = None

    def stages(self):
        return sorted({stage for _, stage, _, _ in self.writes})


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = Random(seed)
        self.beats = []
        self.loads = []
        self.decode_headers = []
        self.expected_drops = []
        self.expected_discarded = []
        self.expected_groups = 0
        self.expected_loads = 0
        self.open_packet = False
        self.dropping = False
        self.load_enable = True
        self.checks = []
        self.notes = []
        self.finite_only = False

    # ------------------------------------------------------------------
    # Beats
    # ------------------------------------------------------------------

    def _beat(self, data, first, barrier):
        if barrier is not None:
            self.load_enable = barrier
        self.beats.append(wm.IngressBeat(data, first, barrier is not None, bool(barrier)))
        return len(self.beats) - 1

    def header(self, data, barrier=None):
        index = self._beat(data, True, barrier)
        if self.open_packet and not self.dropping:
            self.expected_drops.append((index, "cut"))
        self.open_packet = False
        self.dropping = False
        return index

    def payload(self, data):
        index = self._beat(data, False, None)
        if self.dropping or not self.open_packet:
            self.expected_discarded.append(index)
        return index

    def stray(self, data):
        if self.open_packet and not self.dropping:
            raise CaseError(f"{self.name}: stray beat inside an open packet")
        return self.payload(data)

    # ------------------------------------------------------------------
    # Codebook content
    # ------------------------------------------------------------------

    def normal_centroid(self, sigma=1.0):
        return tuple(fp16_from_float(sigma * self.random.normal()) for _ in range(wm.VALUES))

    def random_codebooks(self, sigma=1.0):
        return [[self.normal_centroid(sigma) for _ in range(wm.ENTRIES)]
                for _ in range(wm.STAGES)]

    # ------------------------------------------------------------------
    # Packets
    # ------------------------------------------------------------------

    def load(self, pair, first, announced, content=None, sent=None, reserved=0,
             barrier=None, expect="ok"):
        """Load packet; content(stage, address) gives a centroid."""
        content = content or (lambda stage, address: self.normal_centroid())
        sent = announced if sent is None else sent
        index = self.header(wm.load_header(pair, first, announced, reserved), barrier)
        record = LoadRecord(index, pair, first, announced)
        record.outcome = expect

        if (expect == "disabled") == self.load_enable:
            raise CaseError(f"{self.name}: load at beat {index} against LOAD_EN")
        if expect in ("disabled", "range"):
            self.expected_drops.append((index, expect))
            self.dropping = True
        self.open_packet = True

        for number in range(sent):
            entry = 256 * pair + first + number
            pair_index, address = divmod(entry, wm.ENTRIES)
            if entry < 2 * wm.ENTRIES:
                lower = content(2 * pair_index, address)
                upper = content(2 * pair_index + 1, address)
            else:
                lower = upper = self.normal_centroid()
            beat = self.payload(wm.load_beat(lower, upper))
            record.payload.append(beat)
            if entry < 2 * wm.ENTRIES:
                record.writes.append((beat, 2 * pair_index, address, lower))
                record.writes.append((beat, 2 * pair_index + 1, address, upper))

        if expect == "ok":
            if sent == announced:
                self.expected_loads += 1
                self.open_packet = False
            else:
                record.outcome = "cut"
        self.loads.append(record)
        return record

    def full_load(self, codebooks, barrier=None):
        return self.load(0, 0, 512, lambda stage, address: codebooks[stage][address],
                         barrier=barrier)

    def decode(self, scales, groups, sent=None, reserved=0, barrier=None):
        """Decode packet; groups[g][stage][vector] are the codes."""
        if len(scales) != len(groups):
            raise CaseError(f"{self.name}: {len(scales)} scales for {len(groups)} groups")
        index = self.header(wm.decode_header(scales, reserved), barrier)
        self.decode_headers.append(index)
        beats = [beat for codes in groups for beat in wm.code_beats(codes)]
        sent = len(beats) if sent is None else sent
        self.open_packet = True
        for beat in beats[:sent]:
            self.payload(beat)
        self.expected_groups += sent // 2
        self.open_packet = sent < len(beats)
        return index

    def unknown(self, kind, payload):
        index = self.header(kind << 252)
        self.expected_drops.append((index, "kind"))
        self.open_packet = True
        self.dropping = True
        for data in payload:
            self.payload(data)
        return index

    # ------------------------------------------------------------------
    # Codes and scales
    # ------------------------------------------------------------------

    def codes(self, entries):
        """Codes of one group drawn from a list of entries in every stage."""
        return [[self.random.choice(entries) for _ in range(wm.VECTORS)]
                for _ in range(wm.STAGES)]

    def groups(self, count, entries=range(256)):
        entries = list(entries)
        return [self.codes(entries) for _ in range(count)]

    def scales(self, count, sigma=1.0):
        return [e4m3_from_float(sigma * self.random.normal()) for _ in range(count)]

    # ------------------------------------------------------------------
    # Checks that the case exercises what it claims
    # ------------------------------------------------------------------

    def check_load(self, record, early=True, other_pair=False):
        for stage in record.stages():
            suppressed = {(beat, stage) for beat in record.payload}
            self.checks.append((f"load at beat {record.header}: stage {stage} written",
                                {"suppress": suppressed}))
            if early:
                before = [index for index in self.decode_headers if index < record.header]
                if not before:
                    raise CaseError(f"{self.name}: no decode before load at {record.header}")
                writes = [(stage, address, centroid)
                          for _, written, address, centroid in record.writes if written == stage]
                self.checks.append((f"load at beat {record.header}: stage {stage} read before",
                                    {"inject": {before[-1]: writes}}))
        if other_pair:
            for stage in sorted(set(range(wm.STAGES)) - set(record.stages())):
                partner = stage ^ 2
                writes = [(stage, address, centroid)
                          for _, written, address, centroid in record.writes
                          if written == partner]
                self.checks.append((f"load at beat {record.header}: stage {stage} kept",
                                    {"inject": {record.header: writes}}))

    def check_dropped(self, record):
        for stage in record.stages():
            writes = [(stage, address, centroid)
                      for _, written, address, centroid in record.writes if written == stage]
            self.checks.append((f"dropped load at beat {record.header}: stage {stage} kept",
                                {"inject": {record.header: writes}}))

    def check_headers(self, indices, label):
        self.checks.append((label, {"first": set(indices)}))


# ==============================================================================
# Model runs
# ==============================================================================

class MutantModel(wm.WdecModel):
    """Model with writes suppressed, injected or beats re-marked as headers."""

    def __init__(self, suppress=(), inject=None, first=()):
        super().__init__()
        self.suppress = set(suppress)
        self.inject = inject or {}
        self.first = set(first)

    def accept(self, data, first):
        for stage, address, centroid in self.inject.get(self.next_beat, ()):
            self.codebooks[stage][address] = centroid
        if self.next_beat in self.first:
            first = not first
        return super().accept(data, first)

    def _write(self, index, stage, address, centroid):
        if (index, stage) not in self.suppress:
            super()._write(index, stage, address, centroid)


class TraceModel(wm.WdecModel):
    """Model that records every addition and product with its lane."""

    def __init__(self):
        super().__init__()
        self.additions = []
        self.products = []
        self.vector = 0

    def _decode_group(self, index, codes, scale):
        self.vector = 0
        return super()._decode_group(index, codes, scale)

    def _weights(self, centroids, scale):
        lane = self.vector % wm.LANES
        self.vector += 1
        results = []
        for position, values in enumerate(zip(*centroids)):
            total = wm.FP16_NEG_ZERO
            for stage, value in enumerate(values):
                result = wm.fp16_add(total, value)
                self.additions.append((stage, lane, position, total, value, result))
                total = result
            result = wm.fp16_scale(total, scale)
            self.products.append((lane, position, total, scale, result))
            results.append(result)
        return results


def run_mutant(beats, mutation):
    model = MutantModel(mutation.get("suppress", ()), mutation.get("inject"),
                        mutation.get("first", ()))
    try:
        return wm.run_case(beats, model)
    except ValueError as error:
        return str(error)


def verify(case):
    model = wm.WdecModel()
    outputs, counts = wm.run_case(case.beats, model)
    expected_counts = (case.expected_groups, case.expected_loads, len(case.expected_drops))
    if counts != expected_counts:
        raise CaseError(f"{case.name}: counts {counts}, built for {expected_counts}")
    if model.drops != case.expected_drops:
        raise CaseError(f"{case.name}: drops {model.drops}, built for {case.expected_drops}")
    if model.discarded != case.expected_discarded:
        raise CaseError(f"{case.name}: {len(model.discarded)} beats discarded, "
                        f"built for {len(case.expected_discarded)}")
    if len(outputs) != wm.BEATS_PER_GROUP * case.expected_groups:
        raise CaseError(f"{case.name}: {len(outputs)} output beats")
    if len(case.beats) > 0x10000:
        raise CaseError(f"{case.name}: beat index does not fit 16 bits")

    if case.finite_only:
        for beat in outputs:
            for position in range(32):
                if not finite((beat.data >> (16 * position)) & 0xFFFF):
                    raise CaseError(f"{case.name}: infinite or NaN weight from beat {beat.source}")
        case.notes.append("every weight finite")

    reference = (outputs, counts)
    for label, mutation in case.checks:
        if run_mutant(case.beats, mutation) == reference:
            raise CaseError(f"{case.name}: outputs do not depend on '{label}'")
    return outputs, counts, model


# ==============================================================================
# Cases
# ==============================================================================

def case_workload():
    case = Case("workload", 1001)
    case.finite_only = True
    codebooks = case.random_codebooks(sigma=1.0)
    reload = case.full_load(codebooks)
    for _ in range(32):
        case.decode(case.scales(16), case.groups(16))
    case.check_load(reload, early=False)
    return case


def case_short():
    case = Case("short", 1002)
    case.finite_only = True
    reload = case.full_load(case.random_codebooks())
    for _ in range(4):
        case.decode(case.scales(16), case.groups(16))
    case.check_load(reload, early=False)
    return case


def case_reload():
    case = Case("reload", 1003)
    first = case.full_load(case.random_codebooks())
    around_low = range(6, 34)
    around_pair = list(range(246, 256)) + list(range(0, 10))
    around_high = range(96, 112)

    # old entries before the partial load in pair 0
    case.decode(case.scales(4), case.groups(4))
    case.decode(case.scales(4), case.groups(4))
    case.decode(case.scales(4), case.groups(4, around_low))
    partial = case.load(0, 10, 20)

    # new entries in stages 0 and 1, old ones in stages 2 and 3
    case.decode(case.scales(4), case.groups(4, around_low))
    case.decode(case.scales(4), case.groups(2, around_low) + case.groups(2, around_pair))
    crossing = case.load(0, 250, 12)

    # load across the pair boundary
    case.decode(case.scales(4), case.groups(4, around_pair))
    case.decode(case.scales(4), case.groups(2, around_pair) + case.groups(2, around_high))

    # loads and decodes back to back, no gap beats
    upper = case.load(1, 100, 8)
    case.decode(case.scales(4), case.groups(2, around_high) + case.groups(2, around_pair))
    back_to_back = case.load(0, 252, 8)
    case.decode(case.scales(4), case.groups(4, around_pair))

    # second full reload
    second = case.full_load(case.random_codebooks())
    case.decode(case.scales(16), case.groups(16))
    case.decode(case.scales(16), case.groups(16))

    case.check_load(first, early=False)
    case.check_load(partial, other_pair=True)
    case.check_load(crossing)
    case.check_load(upper, other_pair=True)
    case.check_load(back_to_back)
    case.check_load(second)
    return case


def case_malformed():
    case = Case("malformed", 1004)
    strays = []

    # beats before any header that look like headers
    strays.append(case.stray(wm.load_header(0, 0, 4)))
    strays.append(case.stray(wm.decode_header([0x38])))
    strays.append(case.stray(wm.load_beat(case.normal_centroid(), case.normal_centroid())))
    reload = case.full_load(case.random_codebooks())

    # extra beats after a complete load
    strays.append(case.stray(wm.load_beat(case.normal_centroid(), case.normal_centroid())))
    strays.append(case.stray(wm.decode_header([0x38, 0x38])))
    case.decode(case.scales(2), case.groups(2))

    # unknown kinds
    case.unknown(0x0, [wm.load_header(0, 0, 2), *wm.code_beats(case.codes(range(256)))])
    case.unknown(0x3, wm.code_beats(case.codes(range(256))))
    case.unknown(0xF, [wm.load_beat(case.normal_centroid(), case.normal_centroid())])
    case.decode(case.scales(2), case.groups(2))

    # loads past the last entry, then the last entry alone
    past_high = case.load(1, 200, 100, sent=56, expect="range")
    case.decode(case.scales(4), case.groups(4, range(196, 256)))
    past_full = case.load(0, 1, 512, sent=4, expect="range")
    case.decode(case.scales(2), case.groups(2, [*range(0, 8), *range(250, 256)]))
    last = case.load(1, 255, 1)
    case.decode(case.scales(2), case.groups(2, range(250, 256)))

    # decode cut after three and a half groups
    case.decode(case.scales(8), case.groups(8), sent=7)
    case.decode(case.scales(2), case.groups(2, range(56, 72)))

    # load cut by a new header
    cut_load = case.load(0, 60, 10, sent=5)
    case.decode(case.scales(4), case.groups(4, range(56, 72)))

    # extra beats after a complete decode packet
    case.decode(case.scales(2), case.groups(2))
    strays.extend(case.stray(beat) for beat in wm.code_beats(case.codes(range(256))))
    strays.append(case.stray(wm.load_header(1, 0, 1)))
    case.decode(case.scales(2), case.groups(2))

    # headers with no payload and a decode cut by an unknown kind
    case.decode(case.scales(2), case.groups(2), sent=0)
    case.load(0, 0, 4, sent=0)
    case.decode(case.scales(2), case.groups(2), sent=1)
    case.unknown(0x9, [])

    # one and sixteen groups
    case.decode(case.scales(1), case.groups(1))
    case.decode(case.scales(16), case.groups(16))

    # reserved header bits set
    case.decode(case.scales(2), case.groups(2, range(16, 28)))
    load_reserved = ((0x7 << 248) | (0x7F << 233) | ((1 << 224) - 1))
    reserved_load = case.load(1, 20, 4, reserved=load_reserved)
    decode_reserved = ((1 << 248) - 1) & ~((1 << 16) - 1)
    case.decode([0x38, 0x40], case.groups(2, range(16, 28)), reserved=decode_reserved)
    case.decode(case.scales(2), case.groups(2))

    case.check_load(reload, early=False)
    case.check_dropped(past_high)
    case.check_dropped(past_full)
    case.check_load(last)
    case.check_load(cut_load)
    case.check_load(reserved_load)
    case.check_headers(strays, "stray beats taken as headers")
    return case


def case_disabled():
    case = Case("disabled", 1005)
    window = list(range(236, 256)) + list(range(0, 20))
    reload = case.full_load(case.random_codebooks())
    case.decode(case.scales(4), case.groups(4))
    case.decode(case.scales(4), case.groups(4, window))

    # loads refused while LOAD_EN is 0
    refused = case.load(0, 240, 32, barrier=False, expect="disabled")
    case.decode(case.scales(4), case.groups(4, window))
    refused_upper = case.load(1, 0, 4, expect="disabled")
    case.decode(case.scales(4), case.groups(4, window))

    # accepted again once LOAD_EN is 1
    accepted = case.load(0, 240, 32, barrier=True)
    case.decode(case.scales(4), case.groups(4, window))
    case.decode(case.scales(4), case.groups(4, window))

    case.check_load(reload, early=False)
    case.check_dropped(refused)
    case.check_dropped(refused_upper)
    case.check_load(accepted)
    return case


# Stage values of the directed sums, one chain of four per weight
SPECIAL_CHAINS = [
    (0x8000, 0x8000, 0x8000, 0x8000),
    (0x0000, 0x0000, 0x0000, 0x0000),
    (0x0000, 0x8000, 0x8000, 0x8000),
    (0x8000, 0x0000, 0x8000, 0x8000),
    (0x3C00, 0xBC00, 0x8000, 0x8000),
    (0x0001, 0x8001, 0x0001, 0x8001),
    (0x0001, 0x0001, 0x0001, 0x0001),
    (0x03FF, 0x0001, 0x8000, 0x8000),
    (0x0400, 0x8001, 0x8000, 0x8000),
    (0x83FF, 0x8001, 0x0000, 0x8000),
    (0x0400, 0x83FF, 0x8000, 0x8000),
    (0x7BFF, 0x4C00, 0x8000, 0x8000),
    (0x7BFF, 0x4B80, 0x8000, 0x8000),
    (0x7BFF, 0x7BFF, 0xFBFF, 0xFBFF),
    (0x7BFF, 0xFBFF, 0x7BFF, 0x7BFF),
    (0xFBFF, 0xCC00, 0x8000, 0x8000),
    (0x7C00, 0xFC00, 0x0000, 0x0000),
    (0x7C00, 0x3C00, 0xFBFF, 0x8000),
    (0xFC00, 0xFC00, 0x7BFF, 0x0001),
    (0x3C00, 0x3C00, 0x7C00, 0xFC00),
    (0x7C01, 0x0000, 0x0000, 0x0000),
    (0x3C00, 0xFFFF, 0x3C00, 0x3C00),
    (0x0000, 0x0000, 0x0000, 0x7DFF),
    (0xFE00, 0x7C00, 0x8000, 0x8000),
    (0x3C00, 0x3C00, 0xFC01, 0x7FFF),
    (0x3C00, 0x1000, 0x8000, 0x8000),
    (0x3C01, 0x1000, 0x8000, 0x8000),
    (0x3C00, 0x1000, 0x1000, 0x8000),
    (0x6800, 0x3C00, 0x8000, 0x8000),
    (0x6801, 0x3C00, 0x8000, 0x8000),
    (0xBC00, 0x9000, 0x9000, 0x9000),
    (0x4000, 0x3C00, 0xC200, 0x8000),
    (0x3C00, 0x3C00, 0x3C00, 0x3C00),
    (0x3C00, 0x8000, 0x8000, 0x8000),
    (0x5892, 0x8000, 0x8000, 0x8000),
    (0x5891, 0x8000, 0x8000, 0x8000),
    (0x3C01, 0x8000, 0x8000, 0x8000),
    (0x3C03, 0x8000, 0x8000, 0x8000),
    (0x0003, 0x8000, 0x8000, 0x8000),
    (0x0200, 0x8000, 0x8000, 0x8000),
    (0x7BFF, 0x8000, 0x8000, 0x8000),
    (0xFBFF, 0x8000, 0x8000, 0x8000),
    (0x1400, 0x8000, 0x8000, 0x8000),
    (0xBC00, 0x8000, 0x8000, 0x8000),
    (0x7C00, 0x8000, 0x8000, 0x8000),
    (0xFC00, 0x8000, 0x8000, 0x8000),
    (0x8000, 0x8000, 0x8400, 0x0400),
    (0x8000, 0x03FF, 0x8000, 0x83FF),
]

SPECIAL_VALUES = [0x0000, 0x8000, 0x0001, 0x8001, 0x03FF, 0x83FF, 0x0400, 0x8400,
                  0x7BFF, 0xFBFF, 0x7C00, 0xFC00, 0x7C01, 0x7DFF, 0x7E00, 0x7FFF,
                  0xFC01, 0xFE00, 0xFFFF, 0x3C00, 0xBC00, 0x1000, 0x3C01, 0x6800,
                  0x4C00]

SPECIAL_SCALES = [
    [0x00, 0x80, 0x01, 0x81, 0x07, 0x87, 0x08, 0x7E,
     0xFE, 0x7F, 0xFF, 0x38, 0xB8, 0x30, 0x3C, 0x78],
    [0x7E, 0xFE, 0x01, 0x02, 0x00, 0x80, 0x7F, 0xFF,
     0x38, 0xB8, 0x3C, 0x30, 0x77, 0xF8, 0x88, 0x40],
]

ROTATIONS     = 8
CHAIN_ENTRIES = 16
SPLAT_FIRST   = 128
ZERO_ENTRY    = 255

# Operand pairs (a, b) that every adder of stages 1 to 3 sees at every position
ADDER_PAIRS = [
    # infinities against infinities and against the largest finite values
    (0x7C00, 0xFC00), (0xFC00, 0x7C00), (0x7C00, 0x7C00), (0xFC00, 0xFC00),
    (0x7C00, 0xFBFF), (0xFC00, 0x7BFF), (0x7BFF, 0xFC00), (0xFBFF, 0x7C00),
    # infinities against zeros and subnormals
    (0x7C00, 0x8000), (0x0000, 0xFC00), (0xFC00, 0x0001), (0x83FF, 0x7C00),
    # overflow, and the largest sum that rounds down
    (0x7BFF, 0x7BFF), (0xFBFF, 0xCC00), (0x7BFF, 0x4B80),
    # zeros and exact cancellation
    (0x8000, 0x8000), (0x0000, 0x8000), (0x8000, 0x0000), (0x0000, 0x0000),
    (0x7BFF, 0xFBFF), (0x0001, 0x8001), (0x83FF, 0x03FF),
    # subnormal and normal boundary
    (0x03FF, 0x0001), (0x0400, 0x8001), (0x83FF, 0x8001), (0x8400, 0x0001),
    (0x0400, 0x83FF), (0x8001, 0x8400), (0x83FF, 0x0400),
    # exponents far apart
    (0xFBFF, 0x0001), (0x0001, 0x7BFF), (0x03FF, 0xFBFF),
    # NaN operands, quiet and with payloads
    (0x7E00, 0x3C00), (0x7E00, 0xFC00), (0x7E00, 0x7FFF), (0x3C00, 0x7C01),
    (0xFC00, 0xFFFF), (0xFBFF, 0x7DFF), (0x0000, 0xFE00), (0x0001, 0xFC01),
    # ties to even, both signs
    (0x3C00, 0x1000), (0x3C01, 0x1000), (0xBC00, 0x9000), (0xBC01, 0x9000),
]

# Scales with the sums that each must meet at every multiplier
PRODUCT_SPECIALS = [
    (0x00, [0x7C00, 0xFC00, 0x7D01, 0xFBFF]),
    (0x80, [0x7C00, 0xFC00, 0x0000, 0x8000]),
    (0x7F, [0x3C00, 0x7C00, 0x8000, 0x8001]),
    (0xFF, [0xFBFF, 0xFC00, 0x0000, 0x7E00]),
    (0xB8, [0x7C00, 0xFC00, 0x0000, 0x8000]),
    (0x39, [0x7B1C, 0xFB1C, 0x7BFF, 0x7B1B]),
    (0x3B, [0x79D1, 0xF9D1, 0x0001, 0x7C00]),
    (0x3E, [0x0249, 0x8249, 0x03FF, 0x7E00]),
    (0x30, [0x0001, 0x8001, 0x0003, 0x8005]),
    (0x24, [0x0003, 0x8003, 0x0001, 0x0005]),
    (0x7E, [0x7BFF, 0x0001, 0x3C00, 0xB800]),
    (0xFE, [0x7BFF, 0x83FF, 0x2000, 0xFC00]),
]


def adder_pair_chains():
    """Chains that put every pair of ADDER_PAIRS into each of stages 1 to 3."""
    partners = {}
    for a, b in ADDER_PAIRS:
        partners.setdefault(a, []).append(b)
    needed = {(stage, pair) for stage in range(1, wm.STAGES) for pair in ADDER_PAIRS}

    def walks(chain, total):
        if len(chain) == wm.STAGES:
            yield chain
            return
        for value in dict.fromkeys(partners.get(total, []) + [wm.FP16_NEG_ZERO]):
            yield from walks(chain + [value], wm.fp16_add(total, value))

    def placed(chain):
        total = wm.fp16_add(wm.FP16_NEG_ZERO, chain[0])
        pairs = set()
        for stage in range(1, wm.STAGES):
            pairs.add((stage, (total, chain[stage])))
            total = wm.fp16_add(total, chain[stage])
        return pairs & needed

    # greedy: the chain that places the most pairs still missing
    chains = []
    while needed:
        best, covered = None, set()
        for start in partners:
            for chain in walks([start], wm.fp16_add(wm.FP16_NEG_ZERO, start)):
                found = placed(chain)
                if len(found) > len(covered):
                    best, covered = chain, found
        chains.append(tuple(best))
        needed -= covered
    return chains


def special_chains():
    chains = SPECIAL_CHAINS + adder_pair_chains()
    while len(chains) % wm.VALUES:
        chains.append((wm.FP16_NEG_ZERO,) * wm.STAGES)
    if len(chains) > CHAIN_ENTRIES * wm.VALUES:
        raise CaseError(f"special: {len(chains)} chains do not fit {CHAIN_ENTRIES} entries")
    return chains


# ==============================================================================
# Product shapes
# ==============================================================================

# A finite product is m x 2^(e - 13), with e the sum of the operands' exponents
# and m the product of their integer significands. With L the bit length of m,
# it lies below 2^-14 when e + L < 0 and at or above 2^15 when e + L >= 29.
SUBNORMAL_EDGE = 0
TOP_BINADE     = 29


def fp16_fields(bits):
    field = (bits >> 10) & 0x1F
    fraction = bits & 0x03FF
    return max(field, 1) - 15, (fraction | 0x400) if field else fraction


def e4m3_fields(code):
    field = (code >> 3) & 0x0F
    fraction = code & 0x07
    return max(field, 1) - 7, (fraction | 0x8) if field else fraction


def product_shape(value, scale):
    """(e, L) of a finite nonzero sum and a finite nonzero scale, else None."""
    if not finite(value) or not nonzero(value) or wm.e4m3_is_nan(scale) or not scale & 0x7F:
        return None
    value_exponent, value_significand = fp16_fields(value)
    scale_exponent, scale_significand = e4m3_fields(scale)
    length = (value_significand * scale_significand).bit_length()
    return value_exponent + scale_exponent, length


def edge_shape(shape, low_edge=SUBNORMAL_EDGE, top_edge=TOP_BINADE):
    exponent, length = shape
    return exponent + length <= low_edge or exponent + length >= top_edge


def significand_range(value_exponent):
    return (1 if value_exponent == -14 else 0x400), 0x7FF


def scale_shapes(scale, low_edge=SUBNORMAL_EDGE, top_edge=TOP_BINADE):
    """Shapes at the subnormal and overflow edges that one scale reaches."""
    scale_exponent, scale_significand = e4m3_fields(scale)
    shapes = set()
    for value_exponent in range(-14, 16):
        low, high = significand_range(value_exponent)
        for length in range((low * scale_significand).bit_length(),
                            (high * scale_significand).bit_length() + 1):
            shapes.add((value_exponent + scale_exponent, length))
    return {shape for shape in shapes if edge_shape(shape, low_edge, top_edge)}


SCALE_SHAPES = {code: scale_shapes(code) for code in range(0x01, 0x7F)}
EDGE_SHAPES = set().union(*SCALE_SHAPES.values())


def value_for_shape(case, scale, shape):
    exponent, length = shape
    scale_exponent, scale_significand = e4m3_fields(scale)
    value_exponent = exponent - scale_exponent
    low, high = significand_range(value_exponent)
    low = max(low, -(-(1 << (length - 1)) // scale_significand))
    high = min(high, ((1 << length) - 1) // scale_significand)
    if low > high:
        raise CaseError(f"special: no sum of shape {shape} for scale {scale:02x}")
    significand = low + case.random.integer(high - low + 1)
    bits = significand if significand < 0x400 else \
        ((value_exponent + 15) << 10) | (significand - 0x400)
    return bits | (0x8000 if case.random.uniform() < 0.5 else 0)


def product_plan(case):
    """Groups of (scale, one sum per beat) for the multipliers."""
    def filled(values):
        while len(values) < wm.BEATS_PER_GROUP:
            values.append(fp16_from_float(case.random.normal()))
        return values

    groups = [(scale, filled(list(values))) for scale, values in PRODUCT_SPECIALS]
    left = set(EDGE_SHAPES)
    for scale, values in groups:
        left -= {product_shape(value, scale) for value in values}

    # greedy: the scale that reaches the most shapes still missing
    while left:
        scale = max(SCALE_SHAPES,
                    key=lambda code: (min(wm.BEATS_PER_GROUP, len(SCALE_SHAPES[code] & left)), -code))
        shapes = sorted(SCALE_SHAPES[scale] & left)[:wm.BEATS_PER_GROUP]
        left -= set(shapes)
        values = filled([value_for_shape(case, scale, shape) for shape in shapes])
        sign = 0x80 if case.random.uniform() < 0.5 else 0
        groups.append((sign | scale, values))
    return groups


# ==============================================================================
# Special case
# ==============================================================================

def splat_entry(number):
    """Stage and address of the number-th single-value entry."""
    return number % wm.STAGES, SPLAT_FIRST + number // wm.STAGES


def special_codebooks(case, chains, splats):
    """Rotated copies of the directed chains, single-value entries, -0 and a random mix."""
    entries = len(chains) // wm.VALUES
    codebooks = [[None] * wm.ENTRIES for _ in range(wm.STAGES)]
    for rotation in range(ROTATIONS):
        for entry in range(entries):
            for stage in range(wm.STAGES):
                values = [0] * wm.VALUES
                for offset in range(wm.VALUES):
                    chain = chains[wm.VALUES * entry + offset]
                    values[(offset + rotation) % wm.VALUES] = chain[stage]
                codebooks[stage][entries * rotation + entry] = tuple(values)

    if splat_entry(len(splats) - 1)[1] >= ZERO_ENTRY:
        raise CaseError(f"special: {len(splats)} single-value entries do not fit")
    for number, value in enumerate(splats):
        stage, address = splat_entry(number)
        codebooks[stage][address] = (value,) * wm.VALUES
    for stage in range(wm.STAGES):
        codebooks[stage][ZERO_ENTRY] = (wm.FP16_NEG_ZERO,) * wm.VALUES

    def mixed():
        pick = case.random.uniform()
        if pick < 0.3:
            return case.random.choice(SPECIAL_VALUES)
        if pick < 0.6:
            while True:
                bits = case.random.integer(0x10000)
                if not wm.fp16_is_nan(bits) and not wm.fp16_is_inf(bits):
                    return bits
        return fp16_from_float(case.random.normal())

    for stage in range(wm.STAGES):
        for address in range(wm.ENTRIES):
            if codebooks[stage][address] is None:
                codebooks[stage][address] = tuple(mixed() for _ in range(wm.VALUES))
    return codebooks


def case_special():
    case = Case("special", 1006)
    chains = special_chains()
    entries = len(chains) // wm.VALUES
    products = product_plan(case)
    splats = list(dict.fromkeys(value for _, values in products for value in values))
    codebooks = special_codebooks(case, chains, splats)
    reload = case.full_load(codebooks)

    # directed chains move through every lane and value position
    mixed_entries = range(entries * ROTATIONS, SPLAT_FIRST)
    group_number = 0
    for scales in SPECIAL_SCALES:
        groups = []
        for _ in scales:
            rotation = group_number % ROTATIONS
            shift = group_number // ROTATIONS
            if entries < wm.VECTORS:
                codes = case.codes(mixed_entries)
            else:
                codes = [[0] * wm.VECTORS for _ in range(wm.STAGES)]
            for entry in range(entries):
                for stage in range(wm.STAGES):
                    codes[stage][(entry + shift) % wm.VECTORS] = entries * rotation + entry
            groups.append(codes)
            group_number += 1
        case.decode(scales, groups)

    # one sum per beat at all 32 multipliers, the other stages adding -0
    place = {value: splat_entry(number) for number, value in enumerate(splats)}
    scales = []
    groups = []
    for scale, values in products:
        codes = [[ZERO_ENTRY] * wm.VECTORS for _ in range(wm.STAGES)]
        for vector in range(wm.VECTORS):
            stage, address = place[values[vector // wm.LANES]]
            codes[stage][vector] = address
        scales.append(scale)
        groups.append(codes)
    for first in range(0, len(groups), 16):
        case.decode(scales[first:first + 16], groups[first:first + 16])

    case.check_load(reload, early=False)
    case.notes.append(check_special_coverage(case))
    return case


# ==============================================================================
# Special value coverage
# ==============================================================================

def is_tie(negative, magnitude, shift):
    below = wm.round_to_fp16(negative, 4 * magnitude - 1, shift + 2)
    above = wm.round_to_fp16(negative, 4 * magnitude + 1, shift + 2)
    return below != above


def finite(bits):
    return not wm.fp16_is_nan(bits) and not wm.fp16_is_inf(bits)


def signed_units(bits):
    magnitude = wm.fp16_magnitude(bits)
    return -magnitude if bits & 0x8000 else magnitude


def add_tie(a, b, result):
    if not (finite(a) and finite(b)):
        return False
    total = signed_units(a) + signed_units(b)
    return total != 0 and is_tie(total < 0, abs(total), 24)


def product_tie(value, scale, result):
    if not finite(value) or wm.e4m3_is_nan(scale):
        return False
    product = wm.fp16_magnitude(value) * wm.e4m3_magnitude(scale)
    return product != 0 and is_tie(False, product, 33)


def nonzero(bits):
    return bits & 0x7FFF != 0


OPERAND_CLASSES = {
    "+0":                lambda value: value == 0x0000,
    "-0":                lambda value: value == 0x8000,
    "min subnormal":     lambda value: value & 0x7FFF == 0x0001,
    "max subnormal":     lambda value: value & 0x7FFF == 0x03FF,
    "min normal":        lambda value: value & 0x7FFF == 0x0400,
    "65504":             lambda value: value & 0x7FFF == 0x7BFF,
    "+inf":              lambda value: value == 0x7C00,
    "-inf":              lambda value: value == 0xFC00,
    "NaN with payload":  lambda value: wm.fp16_is_nan(value) and value != wm.FP16_NAN,
}

ADDITION_CLASSES = {
    "sum overflow":       lambda a, b, r: finite(a) and finite(b) and wm.fp16_is_inf(r),
    "exact cancellation": lambda a, b, r: nonzero(a) and nonzero(b) and finite(a) and r == 0,
    "-0 + -0":            lambda a, b, r: a == 0x8000 and b == 0x8000,
    "+0 + -0":            lambda a, b, r: {a, b} == {0x0000, 0x8000},
    "inf - inf":          lambda a, b, r: wm.fp16_is_inf(a) and wm.fp16_is_inf(b) and a != b,
    "tie rounded down":   lambda a, b, r: add_tie(a, b, r) and finite(r) and
                                          abs(signed_units(a) + signed_units(b))
                                          > wm.fp16_magnitude(r),
    "tie rounded up":     lambda a, b, r: add_tie(a, b, r) and
                                          (not finite(r) or
                                           abs(signed_units(a) + signed_units(b))
                                           < wm.fp16_magnitude(r)),
    "subnormal sum":      lambda a, b, r: nonzero(r) and r & 0x7FFF < 0x0400,
    "NaN sum":            lambda a, b, r: r == wm.FP16_NAN,
}

PRODUCT_CLASSES = {
    "scale +0":            lambda s, c, r: c == 0x00 and finite(s) and nonzero(s),
    "scale -0":            lambda s, c, r: c == 0x80 and finite(s) and nonzero(s),
    "scale subnormal":     lambda s, c, r: c & 0x78 == 0 and c & 0x07 and nonzero(r),
    "scale 448":           lambda s, c, r: c == 0x7E and finite(r) and nonzero(r),
    "scale -448":          lambda s, c, r: c == 0xFE and finite(r) and nonzero(r),
    "scale NaN 0x7F":      lambda s, c, r: c == 0x7F and finite(s),
    "scale NaN 0xFF":      lambda s, c, r: c == 0xFF and finite(s),
    "scale 1.0":           lambda s, c, r: c == 0x38 and finite(s) and nonzero(s),
    "product overflow":    lambda s, c, r: finite(s) and wm.fp16_is_inf(r),
    "product subnormal":   lambda s, c, r: nonzero(r) and r & 0x7FFF < 0x0400,
    "product underflow":   lambda s, c, r: finite(s) and nonzero(s) and
                                           wm.e4m3_magnitude(c) and not nonzero(r),
    "product tie":         lambda s, c, r: product_tie(s, c, r),
    "inf x 0":             lambda s, c, r: wm.fp16_is_inf(s) and c & 0x7F == 0,
    "NaN sum x scale":     lambda s, c, r: wm.fp16_is_nan(s),
    "+0 x negative":       lambda s, c, r: s == 0x0000 and c & 0x80 and not wm.e4m3_is_nan(c),
    "-0 x negative":       lambda s, c, r: s == 0x8000 and c & 0x80 and not wm.e4m3_is_nan(c),
}


# ------------------------------------------------------------------------------
# Classes at every adder and multiplier
# ------------------------------------------------------------------------------

# Values that every adder sees as partial sum and as centroid value
POSITION_VALUES = {
    "+0":             0x0000,
    "-0":             0x8000,
    "+min subnormal": 0x0001,
    "-min subnormal": 0x8001,
    "+max subnormal": 0x03FF,
    "-max subnormal": 0x83FF,
    "+min normal":    0x0400,
    "-min normal":    0x8400,
    "+65504":         0x7BFF,
    "-65504":         0xFBFF,
    "+inf":           0x7C00,
    "-inf":           0xFC00,
}

POSITION_PAIR_VALUES = {
    "+inf + -inf":    (0x7C00, 0xFC00),
    "-inf + +inf":    (0xFC00, 0x7C00),
    "+inf + +inf":    (0x7C00, 0x7C00),
    "-inf + -inf":    (0xFC00, 0xFC00),
    "+inf + -65504":  (0x7C00, 0xFBFF),
    "-inf + +65504":  (0xFC00, 0x7BFF),
    "+65504 + -inf":  (0x7BFF, 0xFC00),
    "-65504 + +inf":  (0xFBFF, 0x7C00),
    "-0 + -0":        (0x8000, 0x8000),
    "+0 + -0":        (0x0000, 0x8000),
    "-0 + +0":        (0x8000, 0x0000),
}

POSITION_PAIR_TESTS = {
    "sum overflow":       ADDITION_CLASSES["sum overflow"],
    "exact cancellation": ADDITION_CLASSES["exact cancellation"],
    "subnormal sum":      ADDITION_CLASSES["subnormal sum"],
    "tie":                add_tie,
}

# Stage 0 adds its centroid to the -0 that starts every sum
STAGE0_PAIRS = ("-0 + -0", "-0 + +0", "subnormal sum")


def exact_product(value, scale):
    """Magnitude of a finite product in units of 2^-33, else None."""
    if not finite(value) or wm.e4m3_is_nan(scale):
        return None
    return wm.fp16_magnitude(value) * wm.e4m3_magnitude(scale)


def product_within(value, scale, low, high):
    product = exact_product(value, scale)
    return product is not None and low < product < high


def negative_scale(code):
    return code & 0x80 and code & 0x7F not in (0x00, 0x7F)


POSITION_PRODUCTS = {
    "+inf x +0":                  lambda s, c, r: s == 0x7C00 and c == 0x00,
    "+inf x -0":                  lambda s, c, r: s == 0x7C00 and c == 0x80,
    "-inf x +0":                  lambda s, c, r: s == 0xFC00 and c == 0x00,
    "-inf x -0":                  lambda s, c, r: s == 0xFC00 and c == 0x80,
    "+inf x negative":            lambda s, c, r: s == 0x7C00 and negative_scale(c),
    "-inf x negative":            lambda s, c, r: s == 0xFC00 and negative_scale(c),
    "+0 x negative":              lambda s, c, r: s == 0x0000 and negative_scale(c),
    "-0 x negative":              lambda s, c, r: s == 0x8000 and negative_scale(c),
    "finite x NaN 0x7F":          lambda s, c, r: finite(s) and nonzero(s) and c == 0x7F,
    "finite x NaN 0xFF":          lambda s, c, r: finite(s) and nonzero(s) and c == 0xFF,
    "inf x NaN scale":            lambda s, c, r: wm.fp16_is_inf(s) and wm.e4m3_is_nan(c),
    "zero x NaN scale":           lambda s, c, r: not nonzero(s) and wm.e4m3_is_nan(c),
    "NaN sum x scale":            lambda s, c, r: wm.fp16_is_nan(s) and not wm.e4m3_is_nan(c),
    "scale 448":                  lambda s, c, r: c == 0x7E and finite(s) and nonzero(s),
    "scale -448":                 lambda s, c, r: c == 0xFE and finite(s) and nonzero(s),
    "rounded up to infinity":     lambda s, c, r: wm.fp16_is_inf(r) and
                                                  product_within(s, c, 0, 1 << 49),
    "rounded down to 65504":      lambda s, c, r: r & 0x7FFF == 0x7BFF and
                                                  product_within(s, c, 65504 << 33, 1 << 49),
    "rounded up to min normal":   lambda s, c, r: r & 0x7FFF == 0x0400 and
                                                  product_within(s, c, 0, 1 << 19),
    "half of min subnormal":      lambda s, c, r: exact_product(s, c) == 1 << 8,
    "rounded up to min subnormal": lambda s, c, r: product_within(s, c, 1 << 8, 1 << 9),
}


def check_position_coverage(model):
    """Every class at each of the 4 x 32 adders and the 32 multipliers."""
    seen = set()
    for stage, lane, position, total, value, result in model.additions:
        place = (stage, lane, position)
        for name, bits in POSITION_VALUES.items():
            if total == bits:
                seen.add(("partial sum", name, place))
            if value == bits:
                seen.add(("centroid", name, place))
        if wm.fp16_is_nan(total):
            seen.add(("partial sum", "NaN", place))
        if wm.fp16_is_nan(value) and value != wm.FP16_NAN:
            seen.add(("centroid", "NaN with payload", place))
        for name, pair in POSITION_PAIR_VALUES.items():
            if (total, value) == pair:
                seen.add(("pair", name, place))
        for name, test in POSITION_PAIR_TESTS.items():
            if test(total, value, result):
                seen.add(("pair", name, place))
    for lane, position, total, scale, result in model.products:
        place = (lane, position)
        for name, test in POSITION_PRODUCTS.items():
            if test(total, scale, result):
                seen.add(("product", name, place))
        shape = product_shape(total, scale)
        if shape in EDGE_SHAPES:
            seen.add(("product", f"shape e={shape[0]} L={shape[1]}", place))

    # required classes, stage by stage
    required = []
    positions = [(lane, position) for lane in range(wm.LANES) for position in range(wm.VALUES)]
    pairs = list(POSITION_PAIR_VALUES) + list(POSITION_PAIR_TESTS)
    for stage in range(wm.STAGES):
        names = [("centroid", name) for name in [*POSITION_VALUES, "NaN with payload"]]
        if stage == 0:
            names += [("pair", name) for name in STAGE0_PAIRS]
        else:
            names += [("partial sum", name) for name in [*POSITION_VALUES, "NaN"]]
            names += [("pair", name) for name in pairs]
        required += [(kind, name, (stage, *place)) for kind, name in names for place in positions]
    products = list(POSITION_PRODUCTS) + [f"shape e={e} L={length}"
                                          for e, length in sorted(EDGE_SHAPES)]
    required += [("product", name, place) for name in products for place in positions]

    gaps = {}
    for kind, name, place in required:
        if (kind, name, place) not in seen:
            where = f"stage {place[0]}" if kind != "product" else "multipliers"
            key = f"{kind} {name} in {where}"
            gaps[key] = gaps.get(key, 0) + 1
    if gaps:
        listed = [f"{key} ({count} of {len(positions)} positions missing)"
                  for key, count in list(gaps.items())[:8]]
        raise CaseError(f"special: not covered at every position: {'; '.join(listed)}"
                        f"{f'; {len(gaps) - 8} more' if len(gaps) > 8 else ''}")
    return len(required)


def check_special_coverage(case):
    model = TraceModel()
    wm.run_case(case.beats, model)
    missing = []

    for name, test in OPERAND_CLASSES.items():
        for stage in range(wm.STAGES):
            if not any(test(value) for added, _, _, _, value, _ in model.additions
                       if added == stage):
                missing.append(f"{name} in stage {stage}")
    for name, test in ADDITION_CLASSES.items():
        if not any(test(total, value, result) for _, _, _, total, value, result
                   in model.additions):
            missing.append(name)
    for name, test in PRODUCT_CLASSES.items():
        if not any(test(total, scale, result) for _, _, total, scale, result
                   in model.products):
            missing.append(name)
    if missing:
        raise CaseError(f"special: not covered: {', '.join(missing)}")

    placed = check_position_coverage(model)
    classes = len(OPERAND_CLASSES) + len(ADDITION_CLASSES) + len(PRODUCT_CLASSES)
    return f"{classes} value classes covered, {placed} at single adders and multipliers"


# ==============================================================================
# Sweep case
# ==============================================================================

# Every adder meets each (partial sum, centroid value) pair of sweep_pairs(),
# one pair per output beat, so that the four vectors of the beat carry it
# through all four lanes. The other stages add -0, and the scale is 1.0, so
# the adder's own result reaches the output.

SWEEP_ONE         = 0x38
SWEEP_IDENTITY    = 0
SWEEP_DEEP_FIELDS = range(1, 14)
SWEEP_NEAR        = 16
SWEEP_LOW_EDGE    = 3
SWEEP_TOP_EDGE    = 27


def fp16_bits(field, fraction, negative=False):
    return (0x8000 if negative else 0) | (field << 10) | fraction


# Smaller operands: single bits for the sticky masks, bits i and i+1 for a
# borrow that reaches the guard bit, bits i and i+2 for ties, and subnormals
SWEEP_SMALL = ([fp16_bits(1, 0), fp16_bits(1, 0x3FF)]
               + [fp16_bits(1, 1 << bit) for bit in range(10)]
               + [fp16_bits(1, 3 << bit) for bit in range(9)]
               + [fp16_bits(1, 5 << bit) for bit in range(8)]
               + [fp16_bits(0, fraction) for fraction in (0x3FF, 0x300, 0x200, 0x155, 0x001)])
SWEEP_SMALL_FAR = [fp16_bits(1, 0), fp16_bits(1, 0x3FF), fp16_bits(1, 0x200), fp16_bits(0, 0x155)]


def sweep_pairs():
    """Operand pairs (partial sum, centroid value) of the adder sweep."""
    pairs = []

    # cancellation depth at distances 0 and 1, exact cancellation both ways
    for field in range(1, 31):
        deep = field in SWEEP_DEEP_FIELDS
        top = fp16_bits(field, 0x3FF)
        base = fp16_bits(field, 0)
        pairs.append((top, top | 0x8000))
        pairs.append((top | 0x8000, top))
        for bit in (range(10) if deep else (0, 3, 6, 9)):
            pairs.append((top, (top - (1 << bit)) | 0x8000))
        for bit in (range(11) if deep else (0, 5, 10)):
            pairs.append((base, (base - (1 << bit)) | 0x8000))

    # exponent distance 0 to 29, centroid value smaller and larger
    for distance in range(30):
        top = fp16_bits(distance + 1, 0x3FF)
        base = fp16_bits(distance + 1, 0)
        for small in (SWEEP_SMALL if distance < SWEEP_NEAR else SWEEP_SMALL_FAR):
            pairs.append((base, small | 0x8000))
            pairs.append((top, small))
            pairs.append((small, base | 0x8000))
            pairs.append((small, top))
    return list(dict.fromkeys(pairs))


def sweep_product_plan(case):
    """Groups of (scale, one sum per beat) for the wider product edges."""
    shapes = {code: scale_shapes(code, SWEEP_LOW_EDGE, SWEEP_TOP_EDGE) for code in range(0x01, 0x7F)}
    left = set().union(*shapes.values())
    groups = []
    while left:
        scale = max(shapes, key=lambda code: (min(wm.BEATS_PER_GROUP, len(shapes[code] & left)), -code))
        chosen = sorted(shapes[scale] & left)[:wm.BEATS_PER_GROUP]
        left -= set(chosen)
        values = [value_for_shape(case, scale, shape) for shape in chosen]
        while len(values) < wm.BEATS_PER_GROUP:
            values.append(fp16_from_float(case.random.normal()))
        sign = 0x80 if case.random.uniform() < 0.5 else 0
        groups.append((sign | scale, values))
    return groups


def sweep_codebooks(case, pairs, products):
    """Single-value entries: partial sums in stage 0, centroid values in stages 1 to 3."""
    codebooks = [[None] * wm.ENTRIES for _ in range(wm.STAGES)]
    for stage in range(wm.STAGES):
        codebooks[stage][SWEEP_IDENTITY] = (wm.FP16_NEG_ZERO,) * wm.VALUES
    place = {}
    free = {stage: iter(range(1, wm.ENTRIES)) for stage in range(wm.STAGES)}

    def put(stage, value):
        if (stage, value) not in place:
            address = next(free[stage], None)
            if address is None:
                raise CaseError(f"sweep: stage {stage} has no entry left for {value:04x}")
            codebooks[stage][address] = (value,) * wm.VALUES
            place[(stage, value)] = address
        return place[(stage, value)]

    for total, _ in pairs:
        put(0, total)
    values = list(dict.fromkeys(value for _, value in pairs))
    for number, value in enumerate(values):
        put(1 + number % (wm.STAGES - 1), value)
    for _, sums in products:
        for value in sums:
            if not any(key[1] == value for key in place):
                put(min(range(wm.STAGES), key=lambda stage: len([key for key in place if key[0] == stage])),
                    value)

    for stage in range(wm.STAGES):
        for address in range(wm.ENTRIES):
            if codebooks[stage][address] is None:
                codebooks[stage][address] = case.normal_centroid()
    return codebooks, place


def case_sweep():
    case = Case("sweep", 1007)
    pairs = sweep_pairs()
    products = sweep_product_plan(case)
    codebooks, place = sweep_codebooks(case, pairs, products)
    reload = case.full_load(codebooks)
    stage_of = {value: stage for stage, value in place if stage > 0}
    product_place = {value: (stage, address) for (stage, value), address in place.items()}

    # adder pairs, one per beat, scale 1.0
    groups = []
    for first in range(0, len(pairs), wm.BEATS_PER_GROUP):
        codes = [[SWEEP_IDENTITY] * wm.VECTORS for _ in range(wm.STAGES)]
        for beat, (total, value) in enumerate(pairs[first:first + wm.BEATS_PER_GROUP]):
            stage = stage_of[value]
            for lane in range(wm.LANES):
                vector = wm.LANES * beat + lane
                codes[0][vector] = place[(0, total)]
                codes[stage][vector] = place[(stage, value)]
        groups.append(codes)
    for first in range(0, len(groups), 16):
        chunk = groups[first:first + 16]
        case.decode([SWEEP_ONE] * len(chunk), chunk)

    # product edges, one sum per beat at all 32 multipliers
    scales = []
    groups = []
    for scale, sums in products:
        codes = [[SWEEP_IDENTITY] * wm.VECTORS for _ in range(wm.STAGES)]
        for vector in range(wm.VECTORS):
            stage, address = product_place[sums[vector // wm.LANES]]
            codes[stage][vector] = address
        scales.append(scale)
        groups.append(codes)
    for first in range(0, len(groups), 16):
        case.decode(scales[first:first + 16], groups[first:first + 16])

    case.check_load(reload, early=False)
    case.notes.append(check_sweep_coverage(case, pairs))
    return case


def check_sweep_coverage(case, pairs):
    """Every pair at each of the 32 adder positions, every product shape at each multiplier."""
    model = TraceModel()
    wm.run_case(case.beats, model)
    seen = {}
    for stage, lane, position, total, value, _ in model.additions:
        if stage > 0:
            seen.setdefault((lane, position), set()).add((total, value))
    wanted = set(pairs)
    for place in [(lane, position) for lane in range(wm.LANES) for position in range(wm.VALUES)]:
        missing = wanted - seen.get(place, set())
        if missing:
            total, value = sorted(missing)[0]
            raise CaseError(f"sweep: adder lane {place[0]} value {place[1]} misses {len(missing)} "
                            f"pairs, such as {total:04x} + {value:04x}")

    shapes = {}
    for lane, position, total, scale, _ in model.products:
        shape = product_shape(total, scale)
        if shape is not None and edge_shape(shape, SWEEP_LOW_EDGE, SWEEP_TOP_EDGE):
            shapes.setdefault((lane, position), set()).add(shape)
    wanted_shapes = set().union(*(scale_shapes(code, SWEEP_LOW_EDGE, SWEEP_TOP_EDGE)
                                  for code in range(0x01, 0x7F)))
    for place in [(lane, position) for lane in range(wm.LANES) for position in range(wm.VALUES)]:
        missing = wanted_shapes - shapes.get(place, set())
        if missing:
            raise CaseError(f"sweep: multiplier lane {place[0]} value {place[1]} misses "
                            f"{len(missing)} product shapes")
    return (f"{len(pairs)} adder pairs and {len(wanted_shapes)} product shapes "
            f"at each of the 32 positions")


# ==============================================================================
# Files
# ==============================================================================

def write_case(case, directory):
    outputs, counts, model = verify(case)
    banner = f"// {{}}: generated by {GENERATOR} from the reference model\n"
    prefix = directory / case.name
    files = {
        "in":     [wm.format_in_line(beat) for beat in case.beats],
        "out":    [wm.format_out_line(beat) for beat in outputs],
        "counts": [wm.format_count_line(count) for count in counts],
    }
    for kind, lines in files.items():
        name = f"{case.name}.{kind}.hex"
        (directory / name).write_text(banner.format(name) + "".join(f"{line}\n" for line in lines))

    beats_in, beats_out, replayed, errors = wm.replay(prefix)
    if errors:
        raise CaseError(f"{case.name}: files do not replay: {errors[0]}")

    reasons = {}
    for _, reason in model.drops:
        reasons[reason] = reasons.get(reason, 0) + 1
    drops = ", ".join(f"{reason} {count}" for reason, count in sorted(reasons.items()))
    note = "; ".join(case.notes)
    print(f"{case.name:<10} {beats_in:5d} beats in {beats_out:5d} beats out  "
          f"groups {counts[0]:4d}  loads {counts[1]:2d}  drops {counts[2]:2d}"
          f"{' (' + drops + ')' if drops else ''}  discarded {len(model.discarded):3d}  "
          f"checks {len(case.checks):3d}{'  ' + note if note else ''}")
    return [f"{case.name}.{kind}.hex" for kind in files]


BUILDERS = {
    "workload":  case_workload,
    "short":     case_short,
    "reload":    case_reload,
    "malformed": case_malformed,
    "disabled":  case_disabled,
    "special":   case_special,
    "sweep":     case_sweep,
}


def generate(directory):
    names = []
    for case_name in CASE_NAMES:
        names.extend(write_case(BUILDERS[case_name](), directory))
    return names


def main():
    parser = argparse.ArgumentParser(description="Write the WDEC testbench case files.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent,
                        help="output folder (default: this script's folder)")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare with --out")
    arguments = parser.parse_args()

    try:
        if not arguments.check:
            generate(arguments.out)
            return 0

        with tempfile.TemporaryDirectory() as temporary:
            names = generate(Path(temporary))
            problems = []
            for name in names:
                committed = arguments.out / name
                if not committed.exists():
                    problems.append(f"missing {name}")
                elif not filecmp.cmp(committed, Path(temporary) / name, shallow=False):
                    problems.append(f"differs {name}")
            for path in sorted(arguments.out.glob("*.hex")):
                if path.name not in names:
                    problems.append(f"not generated {path.name}")
    except CaseError as error:
        print(f"FAIL {error}")
        return 1

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{'FAIL' if problems else 'PASS'} {len(names)} case files compared with {arguments.out}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
