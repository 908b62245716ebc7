#!/usr/bin/env python3
# =============================================================================
# make_vectors.py : writes the testbench's combine vectors
# =============================================================================

import argparse
import os
import random

import a2a_model as model

# Operation codes of combine_ops.hex
OP_EXPECTED_COUNT = 0x1
OP_RETURN = 0x2
OP_BARRIER = 0x3
OP_CHECK_STALE = 0x4
OP_CONTROL = 0x5
OP_END = 0xF

SPECIAL_BF16 = [
    0x0000, 0x8000,             # zeros
    0x0001, 0x807F, 0x0040,     # subnormals
    0x0080, 0x8080,             # smallest normals
    0x7F7F, 0xFF7F,             # largest finite
    0x7F80, 0xFF80,             # infinities
    0x7FC0, 0xFFC1, 0x7F81,     # NaNs
    0x3F80, 0xBF80, 0x3F81,     # near one
]

# Rounding corners of the FP32 add, as data of four returns with weight one
ADD_CORNERS = [
    [0x3FFF, 0x3BFF, 0x37FF, 0x3380],   # all-ones sum, then a tie that carries
    [0x3F80, 0x3380, 0xBF80, 0x0000],   # tie with the sum larger, then cancelled
    [0x3F80, 0x3381, 0xBF80, 0x0000],   # sticky bit with the sum larger
    [0x3380, 0x3F80, 0xBF80, 0x0000],   # tie with the product larger
    [0x3381, 0x3F80, 0xBF80, 0x0000],   # sticky bit with the product larger
]

# Data at the top of the product range, with weight 1.5 x 2^64
PRODUCT_CORNER_WEIGHT = 0x5FC0
PRODUCT_CORNERS = [
    [0x5F40, 0xDF7F, 0x5FC0, 0xDFFF, 0x5F2B, 0xDF40, 0x5FE0, 0xDF55],   # overflow
    [0x5F2A, 0xDF00, 0x5EC0, 0xDEFF, 0x5F2A, 0x5F00, 0xDEC0, 0x5EFF],   # largest finite
]


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.combine = model.CombineModel()
        self.operations = []
        self.results = []
        self.stale_checked = 0
        self.returns = 0

    def control(self, value):
        self.combine.combine_enable = value & 1
        self.operations.append((OP_CONTROL, 0, value, 0, 0))

    def expected_count(self, value):
        assert self.combine.write_expected_count(value)
        self.operations.append((OP_EXPECTED_COUNT, 0, value, 0, 0))

    def send(self, lane, slot, generation, weight, elements, dest):
        tag = model.make_tag(model.return_type(generation), dest=dest,
                             expert=self.rng.randrange(1024), slot=slot, weight=weight)
        data = model.join_elements(elements)
        result = self.combine.accept_return(tag, data)
        self.operations.append((OP_RETURN, lane, 0, tag, data))
        self.returns += 1
        if result is not None:
            self.results.append(result)

    def barrier(self):
        self.operations.append((OP_BARRIER, 0, 0, 0, 0))

    def check_stale(self):
        count = self.combine.stale_returns - self.stale_checked
        self.stale_checked = self.combine.stale_returns
        self.operations.append((OP_CHECK_STALE, 0, count, 0, 0))

    def generation(self, slot):
        return self.combine.slots[slot].generation


# =============================================================================
# Value generators
# =============================================================================

def normal_bf16(rng, low=120, high=134):
    return (rng.randrange(2) << 15) | (rng.randrange(low, high) << 7) | rng.randrange(128)


def any_bf16(rng):
    if rng.random() < 0.3:
        return rng.choice(SPECIAL_BF16)
    return rng.randrange(1 << 16)


def interleave(rng, sequences):
    """Merge per-slot sequences at random, keeping each one's order."""
    pending = [list(sequence) for sequence in sequences if sequence]
    merged = []
    while pending:
        index = rng.randrange(len(pending))
        merged.append(pending[index].pop(0))
        if not pending[index]:
            pending.pop(index)
    return merged


def moved(value, shift, negative):
    """BF16 value scaled by 2^shift and negated on request. A zero keeps its exponent."""
    if value & 0x7F80:
        value += shift << 7
    return value ^ 0x8000 if negative else value


def slot_plan(rng, count, lanes_by_slot):
    slots = rng.sample(range(model.SLICES * model.SLOTS_PER_SLICE), count)
    for slot in slots:
        lanes_by_slot.setdefault(slot, rng.randrange(4))
    return slots


# =============================================================================
# Groups
# =============================================================================

def group_returns(writer, expected_count, slots, lanes_by_slot, make_elements, make_weight, uses=1):
    writer.expected_count(expected_count)
    rng = writer.rng
    sequences = []
    for slot in slots:
        sequence = []
        for _ in range(uses * expected_count):
            sequence.append((slot, make_weight(), [make_elements() for _ in range(8)],
                             rng.randrange(64)))
        sequences.append(sequence)
    for slot, weight, elements, dest in interleave(rng, sequences):
        writer.send(lanes_by_slot[slot], slot, writer.generation(slot), weight, elements, dest)
    writer.barrier()


def group_corners(writer, lanes_by_slot):
    """One slot of every corner in every slice, the corner in all eight elements."""
    rng = writer.rng
    writer.expected_count(4)
    sequences = []
    for slice_index in range(model.SLICES):
        count = len(ADD_CORNERS) + len(PRODUCT_CORNERS)
        slots = [slice_index * model.SLOTS_PER_SLICE + index
                 for index in rng.sample(range(model.SLOTS_PER_SLICE), count)]
        for slot in slots:
            lanes_by_slot.setdefault(slot, rng.randrange(4))

        # Each element moves the corner in exponent, and every other pair negates it
        for slot, corner in zip(slots, ADD_CORNERS):
            steps = [(0x3F80, [moved(corner[step], 3 * k - 10, (k >> 1) & 1) for k in range(8)])
                     for step in range(4)]
            sequences.append([(slot, weight, elements) for weight, elements in steps])

        # The product lands in the first return, zeros follow
        for slot, corner in zip(slots[len(ADD_CORNERS):], PRODUCT_CORNERS):
            steps = [(PRODUCT_CORNER_WEIGHT, corner)] + [(0x3F80, [0x0000] * 8)] * 3
            sequences.append([(slot, weight, elements) for weight, elements in steps])

    for slot, weight, elements in interleave(rng, sequences):
        writer.send(lanes_by_slot[slot], slot, writer.generation(slot), weight, elements,
                    rng.randrange(64))
    writer.barrier()


def build(rng):
    writer = Writer(rng)
    lanes_by_slot = {}
    writer.control(1)

    # Normal values at the reset count
    slots = slot_plan(rng, 48, lanes_by_slot)
    group_returns(writer, 2, slots, lanes_by_slot,
                  lambda: normal_bf16(rng), lambda: normal_bf16(rng, 124, 130))

    # Eight returns a slot, wide exponents so that sums round
    slots = slot_plan(rng, 16, lanes_by_slot)
    group_returns(writer, 8, slots, lanes_by_slot,
                  lambda: normal_bf16(rng, 110, 145), lambda: normal_bf16(rng, 120, 135))

    # One return a slot with special values, and one slot back to back
    slots = slot_plan(rng, 24, lanes_by_slot)
    group_returns(writer, 1, slots, lanes_by_slot,
                  lambda: any_bf16(rng), lambda: rng.choice(SPECIAL_BF16 + [normal_bf16(rng)]))
    slot = slots[0]
    writer.expected_count(1)
    for _ in range(6):
        writer.send(lanes_by_slot[slot], slot, writer.generation(slot), 0x3F80,
                    [normal_bf16(rng) for _ in range(8)], rng.randrange(64))
    writer.barrier()

    # Fully random patterns, two uses of each slot
    slots = slot_plan(rng, 40, lanes_by_slot)
    group_returns(writer, 2, slots, lanes_by_slot,
                  lambda: any_bf16(rng), lambda: any_bf16(rng), uses=2)

    # Overflow to infinity, opposite infinities and tiny cancellations
    writer.expected_count(4)
    slots = slot_plan(rng, 3, lanes_by_slot)
    big = [0x7F7F, 0x7F70, 0xFF7F, 0x7F00, 0x7F7F, 0xFF7F, 0x7F60, 0x7F7F]
    for step in range(4):
        writer.send(lanes_by_slot[slots[0]], slots[0], writer.generation(slots[0]), 0x4000,
                    big, 3)
        signs = [0x7F7F if (step + k) % 2 else 0xFF7F for k in range(8)]
        writer.send(lanes_by_slot[slots[1]], slots[1], writer.generation(slots[1]), 0x4000,
                    signs, 4)
        tiny = [0x0081 if step % 2 else 0x8080, 0x0080, 0x8081, 0x0100,
                0x0081, 0x8080, 0x0080, 0x8100]
        writer.send(lanes_by_slot[slots[2]], slots[2], writer.generation(slots[2]), 0x3F80,
                    tiny, 5)
    writer.barrier()

    # Reuse, surplus returns and stale generations
    writer.expected_count(3)
    slots = slot_plan(rng, 6, lanes_by_slot)
    for slot in slots:
        lane = lanes_by_slot[slot]
        for use in range(2):
            generation = writer.generation(slot)
            for step in range(3):
                writer.send(lane, slot, generation, normal_bf16(rng, 124, 130),
                            [normal_bf16(rng) for _ in range(8)], rng.randrange(64))
                if step == 0:
                    writer.send(lane, slot, generation ^ 1, 0x3F80, [0x3F80] * 8, 7)
            writer.send(lane, slot, generation, 0x3F80, [0x4000] * 8, 8)
    writer.barrier()
    writer.check_stale()

    # Returns while combining is off are dropped too
    writer.control(0)
    writer.expected_count(1)
    for slot in slots[:4]:
        writer.send(lanes_by_slot[slot], slot, writer.generation(slot), 0x3F80, [0x3F80] * 8, 1)
    writer.barrier()
    writer.check_stale()
    writer.control(1)

    # Rounding and range corners
    group_corners(writer, lanes_by_slot)
    writer.operations.append((OP_END, 0, 0, 0, 0))
    return writer


# =============================================================================
# Output
# =============================================================================

def write_files(writer, directory):
    generator = "model/make_vectors.py"
    operations_path = os.path.join(directory, "combine_ops.hex")
    with open(operations_path, "w") as handle:
        handle.write(f"// combine_ops.hex : generated by {generator}\n")
        handle.write("// op[191:188] lane[187:184] arg[183:172] tag[171:128] data[127:0]\n")
        for op, lane, arg, tag, data in writer.operations:
            word = (op << 188) | (lane << 184) | (arg << 172) | (tag << 128) | data
            handle.write(f"{word:048x}\n")

    results_path = os.path.join(directory, "combine_results.hex")
    with open(results_path, "w") as handle:
        handle.write(f"// combine_results.hex : generated by {generator}\n")
        handle.write("// slot[159:150] dest[149:144] valid[128] data[127:0]\n")
        for slot, dest, data in writer.results:
            word = (slot << 150) | (dest << 144) | (1 << 128) | data
            handle.write(f"{word:040x}\n")
        handle.write(f"{0:040x}\n")
    return operations_path, results_path


def main():
    parser = argparse.ArgumentParser(description="Write the combine vectors of the testbench.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    writer = build(random.Random(arguments.seed))
    paths = write_files(writer, arguments.out)
    print(f"{len(writer.operations)} operations, {writer.returns} returns, "
          f"{len(writer.results)} results, {writer.combine.stale_returns} stale")
    for path in paths:
        print(os.path.normpath(path))


if __name__ == "__main__":
    main()
