# =============================================================================
# test_model.py : unit tests of the reference model
# =============================================================================

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "model"))

import a2a_model as model  # noqa: E402


# =============================================================================
# Products
# =============================================================================

@pytest.mark.parametrize("data, weight, expected", [
    (0x3F80, 0x4000, 0x40000000),   # 1.0 x 2.0 = 2.0
    (0x3FC0, 0x3FC0, 0x40100000),   # 1.5 x 1.5 = 2.25
    (0xC040, 0x3F00, 0xBFC00000),   # -3.0 x 0.5 = -1.5
    (0x3FFF, 0x3FFF, 0x407E0100),   # (1 + 127/128)^2, 16 product bits kept
    (0x0001, 0x3F80, 0x00000000),   # subnormal data is +0
    (0x8001, 0x3F80, 0x80000000),   # negative subnormal is -0
    (0x3F80, 0x807F, 0x80000000),   # subnormal weight, sign kept
    (0x0000, 0xBF80, 0x80000000),   # +0 x -1 = -0
    (0x7F80, 0x0000, 0x7FC00000),   # infinity x 0 is NaN
    (0x7F80, 0x0001, 0x7FC00000),   # infinity x flushed subnormal is NaN
    (0x7FC1, 0x3F80, 0x7FC00000),   # NaN in, canonical NaN out
    (0x3F80, 0xFFFF, 0x7FC00000),   # negative NaN weight
    (0x7F80, 0xC000, 0xFF800000),   # infinity x -2 = -infinity
    (0x7F7F, 0x7F7F, 0x7F800000),   # product above the FP32 range
    (0xFF7F, 0x7F7F, 0xFF800000),
    (0x0080, 0x3F00, 0x00000000),   # 2^-126 x 0.5 falls below the normal range
    (0x8080, 0x3F00, 0x80000000),
    (0x0080, 0x3F80, 0x00800000),   # 2^-126 x 1.0 stays normal
    (0x1F80, 0x1F80, 0x00000000),   # 2^-64 squared is 2^-128
    (0x5F80, 0x5F80, 0x7F800000),   # 2^64 squared is 2^128
    (0x5F00, 0x5F80, 0x7F000000),   # 2^63 x 2^64 = 2^127 stays finite
    (0x5F40, 0x5FC0, 0x7F800000),   # exponents sum to 381, 2.25 x 2^127 overflows
    (0xDFC0, 0x5FC0, 0xFF800000),   # exponents sum to 382, -2.25 x 2^128
    (0x5F2B, 0x5FC0, 0x7F800000),   # 1.3359375 x 1.5 just reaches 2
    (0x5F2A, 0x5FC0, 0x7F7F0000),   # 1.328125 x 1.5 = 1.9921875 x 2^127 stays finite
    (0x5EC0, 0x5FC0, 0x7F100000),   # exponents sum to 380, 1.125 x 2^127
])
def test_multiply(data, weight, expected):
    assert model.multiply_bf16(data, weight) == expected


# =============================================================================
# Sums
# =============================================================================

@pytest.mark.parametrize("a, b, expected", [
    (0x3F800000, 0x40000000, 0x40400000),   # 1 + 2 = 3
    (0x3F800000, 0x33800000, 0x3F800000),   # 1 + 2^-24: tie, even stays
    (0x3F800001, 0x33800000, 0x3F800002),   # odd significand rounds up
    (0x3F800000, 0x33800001, 0x3F800001),   # just above the tie
    (0x3F800000, 0xBF800000, 0x00000000),   # exact cancellation is +0
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),   # -0 + -0 = -0
    (0x00000000, 0x80000000, 0x00000000),   # +0 + -0 = +0
    (0x00000000, 0xC0A00000, 0xC0A00000),   # +0 + -5 = -5
    (0x7F800000, 0xFF800000, 0x7FC00000),   # opposite infinities
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0xC2C80000, 0x7F800000),   # infinity + finite
    (0xC2C80000, 0xFF800000, 0xFF800000),
    (0x7FC00000, 0x3F800000, 0x7FC00000),   # NaN in
    (0x3F800000, 0x7F800001, 0x7FC00000),   # signalling NaN in
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),   # overflow
    (0x7F7FFFFF, 0x73000000, 0x7F800000),   # half an ulp at the top, odd: rounds to infinity
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),   # below half an ulp stays
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    (0x00800001, 0x80800000, 0x00000000),   # 2^-149 is below the normal range
    (0x80800001, 0x00800000, 0x80000000),   # negative tiny result keeps its sign
    (0x01000000, 0x80800000, 0x00800000),   # 2^-125 - 2^-126 = 2^-126, normal
    (0x4B800000, 0x3F800000, 0x4B800000),   # 2^24 + 1: tie, even stays
    (0x4B800000, 0x40400000, 0x4B800002),   # 2^24 + 3: tie, rounds up to even
    (0x3FFFFFFF, 0x33800000, 0x40000000),   # all-ones significand, odd tie carries into the exponent
    (0xBFFFFFFF, 0xB3800000, 0xC0000000),
    (0x3F800000, 0x33810000, 0x3F800001),   # sticky bit beyond the guard rounds up
    (0x33800000, 0x3F800000, 0x3F800000),   # tie with the larger operand second
    (0x33810000, 0x3F800000, 0x3F800001),
])
def test_add(a, b, expected):
    assert model.add_fp32(a, b) == expected


# =============================================================================
# Rounding to BF16
# =============================================================================

@pytest.mark.parametrize("value, expected", [
    (0x3F800000, 0x3F80),
    (0x3F808000, 0x3F80),   # tie, even stays
    (0x3F818000, 0x3F82),   # tie, odd rounds up
    (0x3F808001, 0x3F81),   # above the tie
    (0x3F807FFF, 0x3F80),   # below the tie
    (0xBF818000, 0xBF82),   # sign does not change the rounding
    (0x7FC00000, 0x7FC0),
    (0x7FFFFFFF, 0x7FC0),   # every NaN becomes the canonical one
    (0xFF800001, 0x7FC0),
    (0x7F800000, 0x7F80),
    (0xFF800000, 0xFF80),
    (0x7F7FFFFF, 0x7F80),   # rounding overflows to infinity
    (0xFF7F8000, 0xFF80),   # tie with odd significand at the top
    (0x7F7F7FFF, 0x7F7F),
    (0x00000000, 0x0000),
    (0x80000000, 0x8000),
])
def test_round_bf16(value, expected):
    assert model.fp32_to_bf16(value) == expected


# =============================================================================
# Slot behaviour
# =============================================================================

def one_return(slot, generation, weight, elements, dest=5):
    tag = model.make_tag(model.return_type(generation), dest=dest, slot=slot, weight=weight)
    return tag, model.join_elements(elements)


def test_disabled_returns_are_dropped():
    combine = model.CombineModel()
    tag, data = one_return(3, 0, 0x3F80, [0x3F80] * 8)
    assert combine.accept_return(tag, data) is None
    assert combine.stale_returns == 1
    assert combine.slots_idle()


def test_two_returns_complete_and_flip_generation():
    combine = model.CombineModel()
    combine.combine_enable = 1
    tag, data = one_return(0x105, 0, 0x4000, [0x3F80, 0xBF80, 0x4040, 0, 0, 0, 0, 0x3F00])
    assert combine.accept_return(tag, data) is None
    assert not combine.slots_idle()
    tag, data = one_return(0x105, 0, 0x3F80, [0x3F80, 0x3F80, 0x3F80, 0, 0, 0, 0, 0x3F00], dest=9)
    slot, dest, result = combine.accept_return(tag, data)

    # 2*1 + 1, 2*-1 + 1, 2*3 + 1, zeros, 2*0.5 + 0.5
    assert (slot, dest) == (0x105, 9)
    assert model.split_elements(result) == [0x4040, 0xBF80, 0x40E0, 0, 0, 0, 0, 0x3FC0]
    assert combine.slots[0x105].generation == 1
    assert combine.slots_idle()


def test_surplus_and_stale_generation_are_dropped():
    combine = model.CombineModel()
    combine.combine_enable = 1
    combine.write_expected_count(1)
    tag, data = one_return(7, 0, 0x3F80, [0x4000] * 8)
    assert combine.accept_return(tag, data) is not None
    assert combine.accept_return(tag, data) is None
    assert combine.stale_returns == 1
    tag, data = one_return(7, 1, 0x3F80, [0x3F80] * 8)
    _, _, result = combine.accept_return(tag, data)
    assert model.split_elements(result) == [0x3F80] * 8


def test_reuse_starts_from_zero():
    combine = model.CombineModel()
    combine.combine_enable = 1
    for generation in (0, 1, 0):
        tag, data = one_return(0x3FF, generation, 0x3F80, [0x4040] * 8)
        assert combine.accept_return(tag, data) is None
        tag, data = one_return(0x3FF, generation, 0x3F80, [0x3F80] * 8)
        _, _, result = combine.accept_return(tag, data)
        assert model.split_elements(result) == [0x4080] * 8


def test_expected_count_rules():
    combine = model.CombineModel()
    combine.combine_enable = 1
    assert combine.write_expected_count(0) and combine.expected_count == 1
    assert combine.write_expected_count(9) and combine.expected_count == 8
    tag, data = one_return(1, 0, 0x3F80, [0] * 8)
    combine.accept_return(tag, data)
    assert not combine.write_expected_count(3)
    assert combine.expected_count == 8


def test_first_return_adds_to_plus_zero():
    combine = model.CombineModel()
    combine.combine_enable = 1
    combine.write_expected_count(1)
    tag, data = one_return(2, 0, 0xBF80, [0] * 8)
    _, _, result = combine.accept_return(tag, data)

    # +0 + (0 x -1) = +0 + -0 = +0
    assert result == 0


def slot_result(weights, data_rows):
    combine = model.CombineModel()
    combine.combine_enable = 1
    combine.write_expected_count(len(weights))
    for weight, elements in zip(weights, data_rows):
        tag, data = one_return(9, 0, weight, elements)
        outcome = combine.accept_return(tag, data)
    return model.split_elements(outcome[2])


def test_far_path_carry_sequence():
    # 1.9921875 + 2^-8 x 1.9921875 + 2^-16 x 1.9921875 = 2 - 2^-23, and adding
    # 2^-24 is a tie with an odd significand that rounds up to 2
    rows = [[0x3FFF] * 8, [0x3BFF] * 8, [0x37FF] * 8, [0x3380] * 8]
    assert slot_result([0x3F80] * 4, rows) == [0x4000] * 8


def test_tie_and_sticky_shown_by_cancellation():
    # 1 + 2^-24 stays 1, and 1 + 2^-24 x (1 + 2^-7) rounds to 1 + 2^-23. The
    # following -1 leaves +0 or 2^-23 (BF16 0x3400).
    tie = [[0x3F80] * 8, [0x3380] * 8, [0xBF80] * 8, [0x0000] * 8]
    sticky = [[0x3F80] * 8, [0x3381] * 8, [0xBF80] * 8, [0x0000] * 8]
    assert slot_result([0x3F80] * 4, tie) == [0x0000] * 8
    assert slot_result([0x3F80] * 4, sticky) == [0x3400] * 8


# =============================================================================
# Dispatch streams
# =============================================================================

def test_bank_mapping():
    assert [model.bank_of(dest, 0) for dest in range(6)] == [0, 1, 2, 3, 0, 1]
    assert [model.bank_of(5, entry) for entry in range(5)] == [1, 2, 3, 0, 1]
    assert model.bank_address(5, 7) == 21


def test_dest_map_reset():
    assert [model.lane_of(model.RESET_DEST_MAP, dest) for dest in (0, 1, 2, 3, 17, 63)] == \
        [0, 1, 2, 3, 1, 3]
    assert model.lane_of([0, 0, 0, 0x40000000], 63) == 1


def test_stream_order_and_banks():
    dispatch = model.DispatchModel()
    placements = [dispatch.accept_dispatch(2, model.make_tag(0, dest=6), value) for value in range(17)]
    assert [place["bank"] for place in placements[:5]] == [2, 3, 0, 1, 2]
    assert placements[16]["bank"] == 2
    assert dispatch.expected_stream(2, 6) == list(range(17))
    assert placements[0]["egress_lane"] == 2


def test_packet_framing():
    beat = {"sop": 0, "eop": 0, "dest": 4, "src": 1, "kind": 0}
    packet = [dict(beat, sop=1), dict(beat), dict(beat, eop=1)]
    assert model.packet_ok(packet, 3)
    assert not model.packet_ok(packet, 2)
    assert not model.packet_ok([dict(beat, sop=1), dict(beat, dest=5, eop=1)], 8)
