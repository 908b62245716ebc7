# =============================================================================
# a2a_model.py : reference model of the all-to-all engine
# =============================================================================

from fractions import Fraction

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
FP32_PLUS_INF = 0x7F800000
FP32_MINUS_INF = 0xFF800000

SLICES = 4
SLOTS_PER_SLICE = 256
DESTINATIONS = 64
RING_DEPTH = 16
BANKS = 4
ELEMENTS = 8


# =============================================================================
# Field helpers
# =============================================================================

def fp32_fields(bits):
    return (bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF


def fp32_is_nan(bits):
    _, exponent, mantissa = fp32_fields(bits)
    return exponent == 0xFF and mantissa != 0


def fp32_is_inf(bits):
    _, exponent, mantissa = fp32_fields(bits)
    return exponent == 0xFF and mantissa == 0


def fp32_to_fraction(bits):
    """Value of a finite FP32 pattern, with subnormal inputs taken as zero."""
    sign, exponent, mantissa = fp32_fields(bits)
    if exponent == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | mantissa, 1 << 23) * Fraction(2) ** (exponent - 127)
    return -value if sign else value


def round_fraction_to_fp32(value, sign_of_zero):
    """Round an exact value to FP32, nearest even, flushing results below the normal range."""
    if value == 0:
        return sign_of_zero << 31
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value

    # Scale the magnitude into [2^23, 2^24) and round the integer part
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    integer = scaled.numerator // scaled.denominator
    remainder = scaled - integer
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and integer & 1):
        integer += 1
    if integer == 1 << 24:
        integer >>= 1
        exponent += 1

    biased = exponent + 127
    if biased >= 0xFF:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (integer & 0x7FFFFF)


# =============================================================================
# Combine arithmetic
# =============================================================================

def bf16_to_fp32(bits):
    """Widen a BF16 input, taking a zero exponent as zero of its sign."""
    bits &= 0xFFFF
    if ((bits >> 7) & 0xFF) == 0:
        return (bits & 0x8000) << 16
    return bits << 16


def multiply_bf16(data, weight):
    """Exact product of two BF16 values as FP32."""
    a = bf16_to_fp32(data)
    b = bf16_to_fp32(weight)
    sign = ((a ^ b) >> 31) & 1
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    a_zero = (a & 0x7FFFFFFF) == 0
    b_zero = (b & 0x7FFFFFFF) == 0
    if fp32_is_inf(a) or fp32_is_inf(b):
        if a_zero or b_zero:
            return FP32_NAN
        return (sign << 31) | 0x7F800000
    if a_zero or b_zero:
        return sign << 31
    product = fp32_to_fraction(a) * fp32_to_fraction(b)
    return round_fraction_to_fp32(product, sign)


def add_fp32(a, b):
    """FP32 sum, nearest even, subnormal results flushed to zero of their sign."""
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_NAN
    if fp32_is_inf(a) and fp32_is_inf(b):
        return a if a == b else FP32_NAN
    if fp32_is_inf(a):
        return a
    if fp32_is_inf(b):
        return b
    a_zero = ((a >> 23) & 0xFF) == 0
    b_zero = ((b >> 23) & 0xFF) == 0
    if a_zero and b_zero:
        return 0x80000000 if (a >> 31) & (b >> 31) else 0
    exact = fp32_to_fraction(a) + fp32_to_fraction(b)

    # An exact cancellation gives +0
    return round_fraction_to_fp32(exact, 0)


def fp32_to_bf16(bits):
    """Round FP32 to BF16, nearest even on the lower 16 bits."""
    if fp32_is_nan(bits):
        return BF16_NAN
    rounded = bits + 0x7FFF + ((bits >> 16) & 1)
    return (rounded >> 16) & 0xFFFF


def split_elements(data):
    return [(data >> (16 * k)) & 0xFFFF for k in range(ELEMENTS)]


def join_elements(elements):
    data = 0
    for k, element in enumerate(elements):
        data |= (element & 0xFFFF) << (16 * k)
    return data


# =============================================================================
# Tag layout
# =============================================================================

TYPE_DISPATCH = 0b00
TYPE_RETURN_GEN0 = 0b01
TYPE_DROPPED = 0b10
TYPE_RETURN_GEN1 = 0b11


def make_tag(kind, dest=0, expert=0, slot=0, weight=0):
    return ((kind & 3) << 42) | ((dest & 0x3F) << 36) | ((expert & 0x3FF) << 26) \
        | ((slot & 0x3FF) << 16) | (weight & 0xFFFF)


def tag_fields(tag):
    return {
        "type": (tag >> 42) & 3,
        "dest": (tag >> 36) & 0x3F,
        "expert": (tag >> 26) & 0x3FF,
        "slot": (tag >> 16) & 0x3FF,
        "weight": tag & 0xFFFF,
    }


def return_type(generation):
    return TYPE_RETURN_GEN1 if generation else TYPE_RETURN_GEN0


# =============================================================================
# Combine slots
# =============================================================================

class Slot:
    def __init__(self):
        self.count = 0
        self.generation = 0
        self.sums = [0] * ELEMENTS


class CombineModel:
    """Slot counts, generations and sums of every slice, in arrival order."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.slots = [Slot() for _ in range(SLICES * SLOTS_PER_SLICE)]
        self.expected_count = 2
        self.combine_enable = 0
        self.stale_returns = 0
        self.results_completed = 0

    def slots_idle(self):
        return all(slot.count == 0 for slot in self.slots)

    def write_expected_count(self, value):
        """Returns True for OKAY, False for SLVERR."""
        if not self.slots_idle():
            return False
        value &= 0xF
        self.expected_count = min(max(value, 1), 8)
        return True

    def accept_return(self, tag, data):
        """Apply one return; gives (slot, dest, rounded data) when it completes a slot."""
        fields = tag_fields(tag)
        if fields["type"] not in (TYPE_RETURN_GEN0, TYPE_RETURN_GEN1):
            raise ValueError("not a return")
        generation = 1 if fields["type"] == TYPE_RETURN_GEN1 else 0
        slot = self.slots[fields["slot"]]
        if not self.combine_enable or generation != slot.generation:
            self.stale_returns += 1
            return None

        if slot.count == 0:
            slot.sums = [0] * ELEMENTS
        for k, element in enumerate(split_elements(data)):
            product = multiply_bf16(element, fields["weight"])
            slot.sums[k] = add_fp32(slot.sums[k], product)
        slot.count += 1
        if slot.count < self.expected_count:
            return None

        rounded = join_elements([fp32_to_bf16(total) for total in slot.sums])
        slot.count = 0
        slot.generation ^= 1
        slot.sums = [0] * ELEMENTS
        self.results_completed += 1
        return fields["slot"], fields["dest"], rounded


# =============================================================================
# Dispatch streams
# =============================================================================

def bank_of(dest, entry):
    """Bank of entry e of ring d: (e + d) mod 4."""
    return (entry + dest) % BANKS


def bank_address(dest, entry):
    return 4 * dest + entry // 4


def lane_of(dest_map, dest):
    """Egress lane of a destination from the four DEST_MAP words."""
    word = dest_map[dest // 16]
    return (word >> (2 * (dest % 16))) & 3


RESET_DEST_MAP = [0xE4E4E4E4] * 4


class DispatchModel:
    """Expected egress order of every (ingress lane, destination) stream."""

    def __init__(self, dest_map=None):
        self.dest_map = list(dest_map or RESET_DEST_MAP)
        self.streams = {}
        self.ring_entries = [[0] * DESTINATIONS for _ in range(SLICES)]

    def accept_dispatch(self, lane, tag, data):
        dest = tag_fields(tag)["dest"]
        entry = self.ring_entries[lane][dest]
        self.ring_entries[lane][dest] = (entry + 1) % RING_DEPTH
        self.streams.setdefault((lane, dest), []).append(data)
        return {"slice": lane, "bank": bank_of(dest, entry),
                "address": bank_address(dest, entry),
                "egress_lane": lane_of(self.dest_map, dest)}

    def expected_stream(self, lane, dest):
        """Chunks that must leave, in order, with src = lane on DEST_MAP's lane."""
        return list(self.streams.get((lane, dest), []))


def packet_ok(beats, threshold):
    """Framing of one packet: sop first, eop last, fixed header, length capped."""
    if not beats or len(beats) > threshold:
        return False
    if not beats[0]["sop"] or not beats[-1]["eop"]:
        return False
    header = (beats[0]["dest"], beats[0]["src"], beats[0]["kind"])
    for index, beat in enumerate(beats):
        if (beat["dest"], beat["src"], beat["kind"]) != header:
            return False
        if index and beat["sop"]:
            return False
        if index < len(beats) - 1 and beat["eop"]:
            return False
    return True
