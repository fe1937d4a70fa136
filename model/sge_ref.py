#!/usr/bin/env python3
# ============================================================================
# sge_ref.py: functional reference model of the gather ports
# ============================================================================

import argparse
import collections
import sys

WORD_MASK = 0xFFFFFFFF
LANES = 8
STORE_BOUND = 7


def word_address(address):
    return address & 0xFFFFFFFC


def default_word(address):
    return (word_address(address) * 0x9E3779B1 + 0x5A5A5A5A) & WORD_MASK


# ----------------------------------------------------------------------------
# Link formats
# ----------------------------------------------------------------------------

class Descriptor:
    def __init__(self, base, scale, count):
        self.base = base & WORD_MASK
        self.scale = scale & 3
        self.count = count & WORD_MASK

    @classmethod
    def from_bits(cls, bits):
        return cls(bits & WORD_MASK, (bits >> 32) & 3, (bits >> 64) & WORD_MASK)

    def to_bits(self):
        return self.base | (self.scale << 32) | (self.count << 64)

    def vectors(self):
        return (self.count + LANES - 1) // LANES


def pack_lanes(words):
    bits = 0
    for lane, word in enumerate(words):
        bits |= (word & WORD_MASK) << (32 * lane)
    return bits


def unpack_lanes(bits):
    return [(bits >> (32 * lane)) & WORD_MASK for lane in range(LANES)]


# ----------------------------------------------------------------------------
# Memory image and store history
# ----------------------------------------------------------------------------

class Memory:
    def __init__(self, initial=None, default=default_word):
        self.initial = dict((word_address(a), d & WORD_MASK) for a, d in (initial or {}).items())
        self.default = default
        self.history = collections.defaultdict(list)
        self.last_cycle = None

    def store(self, cycle, address, data):
        if self.last_cycle is not None and cycle < self.last_cycle:
            raise ValueError("stores must be given in cycle order")
        self.last_cycle = cycle
        self.history[word_address(address)].append((cycle, data & WORD_MASK))

    def initial_word(self, address):
        address = word_address(address)
        if address in self.initial:
            return self.initial[address]
        return self.default(address)

    def settled(self, address, cycle):
        """Words the location may hold after every store up to cycle."""
        stores = [s for s in self.history.get(word_address(address), ()) if s[0] <= cycle]
        if not stores:
            return {self.initial_word(address)}
        last = stores[-1][0]
        # Two stores of one cycle to one word: the interface leaves their
        # order to the bank, so either word is the settled one.
        return {data for store_cycle, data in stores if store_cycle == last}

    def acceptable(self, address, transfer_cycle):
        bound = transfer_cycle - STORE_BOUND
        words = set(self.settled(address, bound))
        for store_cycle, data in self.history.get(word_address(address), ()):
            if store_cycle > bound:
                words.add(data)
        return words


# ----------------------------------------------------------------------------
# Gather model
# ----------------------------------------------------------------------------

class ExpectedVector:
    def __init__(self, number, addresses):
        self.number = number
        self.addresses = addresses
        self.mask = sum(1 << lane for lane, a in enumerate(addresses) if a is not None)


class GatherModel:
    def __init__(self, memory):
        self.memory = memory
        self.descriptors = collections.deque()
        self.index_vectors = collections.deque()
        self.expected = collections.deque()
        self.active = None
        self.active_left = 0
        self.active_element = 0
        self.vectors_formed = 0
        self.vectors_checked = 0

    # command and index links
    def push_descriptor(self, descriptor):
        if isinstance(descriptor, int):
            descriptor = Descriptor.from_bits(descriptor)
        self.descriptors.append(descriptor)
        self._form()

    def push_index_vector(self, indices):
        if isinstance(indices, int):
            indices = unpack_lanes(indices)
        self.index_vectors.append([i & WORD_MASK for i in indices])
        self._form()

    def _form(self):
        while True:
            if self.active is None:
                # a count of 0 is accepted and discarded
                while self.descriptors and self.descriptors[0].count == 0:
                    self.descriptors.popleft()
                if not self.descriptors:
                    return
                self.active = self.descriptors.popleft()
                self.active_left = self.active.vectors()
                self.active_element = 0
            if not self.index_vectors:
                return
            indices = self.index_vectors.popleft()
            descriptor = self.active
            addresses = []
            for lane in range(LANES):
                element = self.active_element + lane
                if element < descriptor.count:
                    address = (descriptor.base + (indices[lane] << descriptor.scale)) & WORD_MASK
                    addresses.append(word_address(address))
                else:
                    addresses.append(None)
            self.expected.append(ExpectedVector(self.vectors_formed, addresses))
            self.vectors_formed += 1
            self.active_element += LANES
            self.active_left -= 1
            if self.active_left == 0:
                self.active = None

    # gv link
    def acceptable(self, vector, transfer_cycle):
        lanes = []
        for address in vector.addresses:
            if address is None:
                lanes.append({0})
            else:
                lanes.append(self.memory.acceptable(address, transfer_cycle))
        return lanes

    def check_transfer(self, data, mask, transfer_cycle):
        """Check one gv transfer and return a list of error strings."""
        if isinstance(data, int):
            data = unpack_lanes(data)
        if not self.expected:
            return ["gv transfer in cycle %d with no vector expected" % transfer_cycle]
        vector = self.expected.popleft()
        self.vectors_checked += 1
        errors = []
        if mask != vector.mask:
            errors.append("vector %d: gv_mask 0x%02x, expected 0x%02x"
                          % (vector.number, mask, vector.mask))
        for lane, words in enumerate(self.acceptable(vector, transfer_cycle)):
            if data[lane] not in words:
                errors.append("vector %d lane %d: 0x%08x not in {%s}" % (
                    vector.number, lane, data[lane],
                    ", ".join("0x%08x" % w for w in sorted(words))))
        return errors


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

class SelfTest:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def expect(self, name, got, want):
        self.checks += 1
        if got != want:
            self.failures += 1
            print("FAIL %s: got %r, expected %r" % (name, got, want))

    def run(self):
        self.full_vector()
        self.partial_vectors()
        self.count_zero()
        self.address_arithmetic()
        self.store_bound()
        self.same_cycle_stores()
        self.index_before_descriptor()
        self.packing()
        if self.checks == 0:
            print("FAIL no checks ran")
            return 1
        print("%d checks, %d failures" % (self.checks, self.failures))
        print("SELF-TEST %s" % ("PASS" if self.failures == 0 else "FAIL"))
        return 1 if self.failures else 0

    def full_vector(self):
        memory = Memory()
        model = GatherModel(memory)
        model.push_descriptor(Descriptor(0x1000, 2, 8))
        model.push_index_vector([7, 0, 3, 1, 6, 2, 5, 4])
        self.expect("full: one vector", len(model.expected), 1)
        vector = model.expected[0]
        self.expect("full: mask", vector.mask, 0xFF)
        self.expect("full: lane 0 address", vector.addresses[0], 0x101C)
        data = [memory.initial_word(a) for a in vector.addresses]
        self.expect("full: correct data accepted", model.check_transfer(data, 0xFF, 50), [])
        self.expect("full: checked", model.vectors_checked, 1)

    def partial_vectors(self):
        memory = Memory()
        model = GatherModel(memory)
        model.push_descriptor(Descriptor(0x2000, 0, 11))
        model.push_index_vector([4 * i for i in range(8)])
        model.push_index_vector([0x40 + 4 * i for i in range(8)])
        model.push_index_vector([0x80] * 8)
        self.expect("partial: two vectors", len(model.expected), 2)
        self.expect("partial: spare index vector waits", len(model.index_vectors), 1)
        self.expect("partial: last mask", model.expected[1].mask, 0x07)
        first = [memory.initial_word(a) for a in model.expected[0].addresses]
        self.expect("partial: first vector", model.check_transfer(first, 0xFF, 10), [])
        second = [memory.initial_word(0x2040), memory.initial_word(0x2044),
                  memory.initial_word(0x2048), 0, 0, 0, 0, 0]
        self.expect("partial: second vector", model.check_transfer(second, 0x07, 11), [])
        model.expected.appendleft(ExpectedVector(1, [0x2040, 0x2044, 0x2048] + [None] * 5))
        wrong = list(second)
        wrong[5] = 0x1234
        self.expect("partial: unused lane must be 0",
                    len(model.check_transfer(wrong, 0x07, 11)), 1)
        model.expected.appendleft(ExpectedVector(1, [0x2040, 0x2044, 0x2048] + [None] * 5))
        self.expect("partial: wrong mask",
                    len(model.check_transfer(second, 0x0F, 11)), 1)

    def count_zero(self):
        memory = Memory()
        model = GatherModel(memory)
        model.push_descriptor(Descriptor(0x3000, 0, 0))
        self.expect("count 0: no vector", len(model.expected), 0)
        model.push_index_vector([0] * 8)
        self.expect("count 0: index vector not consumed", len(model.index_vectors), 1)
        model.push_descriptor(Descriptor(0x5000, 0, 0))
        model.push_descriptor(Descriptor(0x4000, 1, 3))
        self.expect("count 0: next descriptor takes it", len(model.expected), 1)
        self.expect("count 0: its base", model.expected[0].addresses[0], 0x4000)
        self.expect("count 0: its mask", model.expected[0].mask, 0x07)
        self.expect("count 0: transfer with nothing expected",
                    len(GatherModel(memory).check_transfer([0] * 8, 0, 5)), 1)

    def address_arithmetic(self):
        model = GatherModel(Memory())
        model.push_descriptor(Descriptor(0xFFFFFFF0, 3, 8))
        model.push_index_vector([0, 1, 2, 3, 0x20000000, 5, 6, 7])
        addresses = model.expected[0].addresses
        self.expect("wrap: lane 2", addresses[2], 0x00000000)
        self.expect("wrap: lane 3", addresses[3], 0x00000008)
        self.expect("wrap: lane 4 shifted out", addresses[4], 0xFFFFFFF0)
        model.push_descriptor(Descriptor(0x00000103, 0, 1))
        model.push_index_vector([0x2] + [0] * 7)
        self.expect("low bits ignored", model.expected[1].addresses[0], 0x00000104)

    def store_bound(self):
        address = 0x8000
        memory = Memory(initial={address: 0xAAAA0000})
        memory.store(100, address, 0xBBBB0001)
        self.expect("bound: transfer 106 takes old or new",
                    memory.acceptable(address, 106), {0xAAAA0000, 0xBBBB0001})
        self.expect("bound: transfer 107 takes new only",
                    memory.acceptable(address, 107), {0xBBBB0001})
        memory.store(105, address, 0xCCCC0002)
        self.expect("bound: later store is acceptable",
                    memory.acceptable(address, 108), {0xBBBB0001, 0xCCCC0002})
        self.expect("bound: both settled by 112",
                    memory.acceptable(address, 112), {0xCCCC0002})
        self.expect("bound: other word untouched",
                    memory.acceptable(address + 4, 112), {default_word(address + 4)})

        model = GatherModel(memory)
        model.push_descriptor(Descriptor(address, 0, 1))
        model.push_index_vector([0] * 8)
        stale = [0xAAAA0000] + [0] * 7
        self.expect("bound: stale word at 107 rejected",
                    len(model.check_transfer(stale, 0x01, 107)), 1)
        model.push_index_vector([0] * 8)
        model.push_descriptor(Descriptor(address, 0, 1))
        self.expect("bound: stale word at 106 accepted",
                    model.check_transfer(stale, 0x01, 106), [])

    def same_cycle_stores(self):
        address = 0x9000
        memory = Memory()
        memory.store(20, address, 0x11111111)
        memory.store(20, address, 0x22222222)
        self.expect("same cycle: either word settles",
                    memory.acceptable(address, 40), {0x11111111, 0x22222222})
        memory.store(21, address, 0x33333333)
        self.expect("same cycle: a later store settles it",
                    memory.acceptable(address, 40), {0x33333333})

    def index_before_descriptor(self):
        model = GatherModel(Memory())
        model.push_index_vector([1] * 8)
        self.expect("early index: held", len(model.expected), 0)
        model.push_descriptor(Descriptor(0x100, 2, 16))
        self.expect("early index: formed", len(model.expected), 1)
        self.expect("early index: address", model.expected[0].addresses[7], 0x104)

    def packing(self):
        bits = Descriptor(0x12345678, 3, 0x9).to_bits() | (0x3FFFFFFF << 34)
        descriptor = Descriptor.from_bits(bits)
        self.expect("packing: reserved ignored",
                    (descriptor.base, descriptor.scale, descriptor.count), (0x12345678, 3, 9))
        words = [0x01010101 * lane for lane in range(8)]
        self.expect("packing: lanes", unpack_lanes(pack_lanes(words)), words)
        self.expect("packing: lane 1 position", pack_lanes([0, 0xDEADBEEF]) >> 32, 0xDEADBEEF)


def main():
    parser = argparse.ArgumentParser(description="Embayment-SGE reference model")
    parser.add_argument("--self-test", action="store_true", help="run the built-in cases")
    args = parser.parse_args()
    if not args.self_test:
        parser.print_help()
        return 2
    return SelfTest().run()


if __name__ == "__main__":
    sys.exit(main())
