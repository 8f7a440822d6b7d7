#!/usr/bin/env python3
# ============================================================================
# lpi_model.py : transaction-level reference model of Socorro-LPI
# ============================================================================

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

# ---------------------------------------------------------------- sizes
NUM_CORES = 64
NUM_SLOTS = 8
VERSION_MODULUS = 16
QUEUE_DEPTH = 64
HEADER_WORDS = 4
HEADER_BYTES = 64
WORD_BYTES = 16
BEAT_BYTES = 64
MAX_BURST_BEATS = 32
PAGE_BYTES = 4096
MAX_ARG_BYTES = 1984
CORE_CREDITS = 8
ALL_CORES = (1 << NUM_CORES) - 1

# ---------------------------------------------------------- error codes
ERR_NONE = 0
ERR_LENGTH = 1
ERR_ALIGN = 2
ERR_AXI_SLVERR = 3
ERR_AXI_DECERR = 4

# -------------------------------------------------------- AXI responses
RESP_OKAY = 0
RESP_SLVERR = 2
RESP_DECERR = 3

# ------------------------------------------------------- ERROR register
ERROR_LENGTH = 0
ERROR_ALIGN = 1
ERROR_SLVERR = 2
ERROR_DECERR = 3
ERROR_UNBOUND_COMPLETION = 4
ERROR_REPEATED_COMPLETION = 5
ERROR_CREDIT = 6
AXI_ERROR_BITS = 1 << ERROR_SLVERR | 1 << ERROR_DECERR

# -------------------------------------------------------- register map
REG_ID = 0x00
REG_ENABLE_LO = 0x10
REG_ENABLE_HI = 0x14
REG_SLOT_LIMIT = 0x18
REG_STATUS = 0x20
REG_ERROR = 0x24
REG_REPLAY_LO = 0x28
REG_REPLAY_HI = 0x2C
REG_CREDIT_LO = 0x30
REG_CREDIT_HI = 0x34
REG_LAUNCHES = 0x38
ID_VALUE = 0x4C504901
MASK32 = 0xFFFFFFFF


# ============================================================================
# Descriptor
# ============================================================================

# name, least significant bit, width
DESCRIPTOR_FIELDS = (
    ("grid_id",  0,   32),
    ("grid_x",   32,  32),
    ("grid_y",   64,  16),
    ("grid_z",   80,  16),
    ("block_x",  96,  11),
    ("block_y",  107, 11),
    ("block_z",  118, 7),
    ("pointer",  128, 48),
    ("length",   176, 12),
    ("mask",     192, 64),
)


@dataclass
class Descriptor:
    grid_id: int = 0
    grid_x: int = 1
    grid_y: int = 1
    grid_z: int = 1
    block_x: int = 1
    block_y: int = 1
    block_z: int = 1
    pointer: int = 0
    length: int = 0
    mask: int = ALL_CORES


def decode_descriptor(value):
    fields = {}
    for name, low, width in DESCRIPTOR_FIELDS:
        fields[name] = (value >> low) & ((1 << width) - 1)
    return Descriptor(**fields)


def encode_descriptor(descriptor):
    value = 0
    for name, low, width in DESCRIPTOR_FIELDS:
        value |= (getattr(descriptor, name) & ((1 << width) - 1)) << low
    return value


def check_descriptor(descriptor):
    if descriptor.length > MAX_ARG_BYTES:
        return ERR_LENGTH
    if descriptor.pointer % 4 != 0:
        return ERR_ALIGN
    return ERR_NONE


# ============================================================================
# AXI4 read plan
# ============================================================================

def read_plan(descriptor):
    """Bursts of one descriptor as (address, arlen) in issue order."""
    if check_descriptor(descriptor) != ERR_NONE or descriptor.length == 0:
        return []

    offset = descriptor.pointer % BEAT_BYTES
    address = descriptor.pointer - offset
    remaining = -(-(offset + descriptor.length) // BEAT_BYTES)

    bursts = []
    while remaining > 0:
        room = (PAGE_BYTES - address % PAGE_BYTES) // BEAT_BYTES
        beats = min(remaining, MAX_BURST_BEATS, room)
        bursts.append((address, beats - 1))
        address += beats * BEAT_BYTES
        remaining -= beats
    return bursts


def read_memory(memory, address, count, base=0):
    """Bytes of a memory image that starts at base; outside reads as zero."""
    data = bytearray(count)
    for i in range(count):
        index = address + i - base
        if 0 <= index < len(memory):
            data[i] = memory[index]
    return bytes(data)


# ============================================================================
# Block assembly
# ============================================================================

@dataclass
class Block:
    slot: int
    version: int
    mask: int
    error: int
    words: list = field(default_factory=list)
    error_bits: int = 0


def header_fields(descriptor, error, delivered_length, slot, version):
    return [
        descriptor.grid_id,
        descriptor.grid_x,
        descriptor.grid_y,
        descriptor.grid_z,
        descriptor.block_x,
        descriptor.block_y,
        descriptor.block_z,
        delivered_length,
        descriptor.pointer & MASK32,
        descriptor.pointer >> 32,
        error,
        (version << 8) | slot,
        0, 0, 0, 0,
    ]


def assemble_block(descriptor, memory, slot=0, version=0, responses=None, base=0):
    """Words of one block. responses holds one rresp per beat, in beat order.

    An error beat's data is delivered as the slave returned it.
    """
    error = check_descriptor(descriptor)
    error_bits = 0
    if error == ERR_LENGTH:
        error_bits |= 1 << ERROR_LENGTH
    if error == ERR_ALIGN:
        error_bits |= 1 << ERROR_ALIGN

    # fetch the beats
    stream = bytearray()
    beat = 0
    for address, arlen in read_plan(descriptor):
        for step in range(arlen + 1):
            line = read_memory(memory, address + step * BEAT_BYTES, BEAT_BYTES, base)
            response = responses[beat] if responses else RESP_OKAY
            if response == RESP_SLVERR:
                error_bits |= 1 << ERROR_SLVERR
            if response == RESP_DECERR:
                error_bits |= 1 << ERROR_DECERR
            if response in (RESP_SLVERR, RESP_DECERR):
                if error == ERR_NONE:
                    error = ERR_AXI_SLVERR if response == RESP_SLVERR else ERR_AXI_DECERR
            stream += line
            beat += 1

    # header, rotated arguments, zero fill
    delivered_length = 0 if error in (ERR_LENGTH, ERR_ALIGN) else descriptor.length
    offset = descriptor.pointer % BEAT_BYTES
    arguments = bytes(stream[offset:offset + delivered_length])
    image = bytearray()
    for value in header_fields(descriptor, error, delivered_length, slot, version):
        image += value.to_bytes(4, "little")
    image += arguments
    image += bytes(-len(image) % WORD_BYTES)

    words = []
    for start in range(0, len(image), WORD_BYTES):
        words.append(int.from_bytes(image[start:start + WORD_BYTES], "little"))
    return Block(slot, version, descriptor.mask, error, words, error_bits)


def words_sent(length):
    return HEADER_WORDS + -(-length // WORD_BYTES)


# ============================================================================
# Slot allocator
# ============================================================================

@dataclass
class Slot:
    version: int = 0
    grid_id: int = None
    completed: bool = False
    drained: bool = False


class SlotAllocator:
    """Queue head to slot binding, release on completion and drain.

    A slot is taken lowest index first. Its version is the one it was
    released with, plus one, so the first binding after reset uses 0.
    """

    def __init__(self, report=None):
        self.slots = [Slot() for _ in range(NUM_SLOTS)]
        self.queue = deque()
        self.limit = NUM_SLOTS
        self.launched = []
        self.errors = 0
        self.report = report

    # -------------------------------------------------------- queries
    def bound_count(self):
        return sum(1 for slot in self.slots if slot.grid_id is not None)

    def slot_of(self, grid_id):
        for index, slot in enumerate(self.slots):
            if slot.grid_id == grid_id:
                return index
        return None

    # --------------------------------------------------------- events
    def submit(self, item, grid_id):
        """Queue a launch; False when the queue is full (desc_ready low)."""
        if len(self.queue) >= QUEUE_DEPTH:
            return False
        self.queue.append((item, grid_id))
        self.allocate()
        return True

    def complete(self, grid_id):
        index = self.slot_of(grid_id)
        if index is None:
            self.raise_error(ERROR_UNBOUND_COMPLETION)
            return
        slot = self.slots[index]
        if slot.completed:
            self.raise_error(ERROR_REPEATED_COMPLETION)
            return
        slot.completed = True
        self.release(index)

    def drain(self, index, version):
        """All four partitions show slot index drained for version."""
        slot = self.slots[index]
        if slot.grid_id is None or slot.version != version:
            return
        slot.drained = True
        self.release(index)

    def set_limit(self, limit):
        self.limit = limit
        self.allocate()

    # -------------------------------------------------------- internals
    def raise_error(self, bit):
        self.errors |= 1 << bit
        if self.report:
            self.report(bit)

    def release(self, index):
        slot = self.slots[index]
        if not (slot.completed and slot.drained):
            return
        self.slots[index] = Slot(version=(slot.version + 1) % VERSION_MODULUS)
        self.allocate()

    def allocate(self):
        while self.queue and self.bound_count() < self.limit:
            item, grid_id = self.queue[0]
            if self.slot_of(grid_id) is not None:
                return
            self.queue.popleft()
            index = next(i for i, slot in enumerate(self.slots) if slot.grid_id is None)
            slot = self.slots[index]
            slot.grid_id = grid_id
            self.launched.append((index, slot.version, item))


# ============================================================================
# Per-core delivery
# ============================================================================

@dataclass
class Run:
    """Words of one block owed to one core; a cut run may stop early."""
    slot: int
    version: int
    words: list
    cut: bool = False


def word_records(block):
    last = len(block.words) - 1
    return [(block.slot, block.version, index, index == last, data)
            for index, data in enumerate(block.words)]


def core_deliveries(blocks, enable_changes=None, reset_enable=ALL_CORES):
    """Runs each core must receive, in order.

    enable_changes maps (block index, word index) to the enable mask written
    before that word reaches the ports. A set bit joins at the next word 0,
    a cleared bit stops the core at once.
    """
    changes = enable_changes or {}
    deliveries = [[] for _ in range(NUM_CORES)]
    for core in range(NUM_CORES):
        enabled = bool(reset_enable >> core & 1)
        for block_index, block in enumerate(blocks):
            run = None
            for record in word_records(block):
                index = record[2]
                if (block_index, index) in changes:
                    enabled = bool(changes[(block_index, index)] >> core & 1)
                    if not enabled and run is not None:
                        run.cut = True
                        run = None
                if index == 0 and enabled and block.mask >> core & 1:
                    run = Run(block.slot, block.version, [])
                    deliveries[core].append(run)
                if run is not None and not run.cut:
                    run.words.append(record)
    return deliveries


def delivery_matches(runs, received):
    """True when received is the runs in order, with any prefix of a cut run."""
    position = 0
    for run in runs:
        if run.cut:
            taken = 0
            while (taken < len(run.words) and position + taken < len(received)
                   and received[position + taken] == run.words[taken]):
                taken += 1
            position += taken
            continue
        if received[position:position + len(run.words)] != run.words:
            return False
        position += len(run.words)
    return position == len(received)


# ============================================================================
# Whole block with registers
# ============================================================================

class LpiModel:
    """Intake, allocator, credits and registers around one memory image."""

    def __init__(self, memory=b"", base=0):
        self.memory = memory
        self.base = base
        self.enable = ALL_CORES
        self.slot_limit = NUM_SLOTS
        self.error = 0
        self.credit_error = 0
        self.replay = 0
        self.launches = 0
        self.credits = [CORE_CREDITS] * NUM_CORES
        self.allocator = SlotAllocator(report=self.set_error)
        self.blocks = []

    # -------------------------------------------------------- launches
    def submit(self, value, responses=None):
        descriptor = decode_descriptor(value)
        if len(self.allocator.queue) >= QUEUE_DEPTH:
            return False

        # checks at intake
        code = check_descriptor(descriptor)
        if code == ERR_LENGTH:
            self.set_error(ERROR_LENGTH)
        if code == ERR_ALIGN:
            self.set_error(ERROR_ALIGN)
        self.launches = (self.launches + 1) & MASK32

        self.allocator.submit((descriptor, responses), descriptor.grid_id)
        self.collect()
        return True

    def collect(self):
        for index, version, (descriptor, responses) in self.allocator.launched[len(self.blocks):]:
            block = assemble_block(descriptor, self.memory, index, version,
                                   responses, self.base)
            self.error |= block.error_bits & AXI_ERROR_BITS
            self.blocks.append(block)

    def complete(self, grid_id):
        self.allocator.complete(grid_id)
        self.collect()

    def drain(self, slot, version):
        self.allocator.drain(slot, version)
        self.collect()

    # --------------------------------------------------------- credits
    def take_credit(self, core):
        """One word written; False when the port holds no credit."""
        if self.credits[core] == 0:
            return False
        self.credits[core] -= 1
        return True

    def credit_pulse(self, core):
        if self.credits[core] == CORE_CREDITS:
            self.credit_error |= 1 << core
        else:
            self.credits[core] += 1

    def set_error(self, bit):
        self.error |= 1 << bit

    # ------------------------------------------------------- registers
    def status(self):
        # the transaction model is idle between events: no staging block
        # filled, fetch and broadcast not busy
        return len(self.allocator.queue) | self.allocator.bound_count() << 8

    def read(self, address):
        address &= 0xFC
        error = self.error | (1 << ERROR_CREDIT if self.credit_error else 0)
        values = {
            REG_ID: ID_VALUE,
            REG_ENABLE_LO: self.enable & MASK32,
            REG_ENABLE_HI: self.enable >> 32,
            REG_SLOT_LIMIT: self.slot_limit,
            REG_STATUS: self.status(),
            REG_ERROR: error,
            REG_REPLAY_LO: self.replay & MASK32,
            REG_REPLAY_HI: self.replay >> 32,
            REG_CREDIT_LO: self.credit_error & MASK32,
            REG_CREDIT_HI: self.credit_error >> 32,
            REG_LAUNCHES: self.launches,
        }
        return values.get(address, 0)

    def write(self, address, data, set_error=0, set_credit=0):
        """Register write; set_* are events of the same cycle, which win."""
        address &= 0xFC
        data &= MASK32
        error_clear = 0
        credit_clear = 0
        if address == REG_ENABLE_LO:
            self.enable = (self.enable & ~MASK32) | data
        elif address == REG_ENABLE_HI:
            self.enable = (self.enable & MASK32) | data << 32
        elif address == REG_SLOT_LIMIT:
            self.slot_limit = min(max(data & 0xF, 1), NUM_SLOTS)
            self.allocator.set_limit(self.slot_limit)
            self.collect()
        elif address == REG_ERROR:
            error_clear = data & ((1 << ERROR_CREDIT) - 1)
        elif address == REG_CREDIT_LO:
            credit_clear = data
        elif address == REG_CREDIT_HI:
            credit_clear = data << 32
        self.error = (self.error & ~error_clear) | set_error
        self.credit_error = (self.credit_error & ~credit_clear) | set_credit


# ============================================================================
# Command line
# ============================================================================

def main(arguments=None):
    parser = argparse.ArgumentParser(description="Print the words of one block.")
    parser.add_argument("descriptor", help="256-bit descriptor in hex")
    parser.add_argument("memory", help="memory image, hex bytes")
    parser.add_argument("--base", default="0", help="address of the first byte (hex)")
    parser.add_argument("--slot", type=int, default=0)
    parser.add_argument("--version", type=int, default=0)
    options = parser.parse_args(arguments)

    with open(options.memory) as handle:
        memory = bytes.fromhex("".join(handle.read().split()))
    descriptor = decode_descriptor(int(options.descriptor, 16))
    block = assemble_block(descriptor, memory, options.slot, options.version,
                           base=int(options.base, 16))
    for index, word in enumerate(block.words):
        print(f"{index:3d} {word:032x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
