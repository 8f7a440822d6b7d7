# ============================================================================
# test_lpi_model.py : cases for the Socorro-LPI reference model
# ============================================================================

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import lpi_model as lpi  # noqa: E402

ALL = (1 << 64) - 1
MEMORY_SIZE = 0x4000


def pattern(address):
    return (address + (address >> 8)) & 0xFF


MEMORY = bytes(pattern(address) for address in range(MEMORY_SIZE))


def descriptor(pointer=0x100, length=16, grid_id=1, mask=ALL, **fields):
    return lpi.Descriptor(grid_id=grid_id, pointer=pointer, length=length,
                          mask=mask, **fields)


def block_bytes(words):
    return b"".join(word.to_bytes(16, "little") for word in words)


def header(words):
    image = block_bytes(words[:4])
    return [int.from_bytes(image[4 * f:4 * f + 4], "little") for f in range(16)]


def check_arguments(block, pointer, length):
    image = block_bytes(block.words)
    assert len(block.words) == 4 + (length + 15) // 16
    assert image[64:64 + length] == MEMORY[pointer:pointer + length]
    assert image[64 + length:] == bytes(len(image) - 64 - length)


# ============================================================================
# Descriptor
# ============================================================================

def test_descriptor_fields():
    value = (0x11223344
             | 0x0A0B0C0D << 32
             | 0x0123 << 64
             | 0x0045 << 80
             | 1024 << 96
             | 1024 << 107
             | 64 << 118
             | 0xABCD00001004 << 128
             | 1984 << 176
             | 0x8000000000000001 << 192)
    decoded = lpi.decode_descriptor(value)
    assert decoded.grid_id == 0x11223344
    assert decoded.grid_x == 0x0A0B0C0D
    assert decoded.grid_y == 0x0123
    assert decoded.grid_z == 0x0045
    assert (decoded.block_x, decoded.block_y, decoded.block_z) == (1024, 1024, 64)
    assert decoded.pointer == 0xABCD00001004
    assert decoded.length == 1984
    assert decoded.mask == 0x8000000000000001
    assert lpi.encode_descriptor(decoded) == value


def test_reserved_bits_ignored():
    value = lpi.encode_descriptor(descriptor())
    reserved = 0b111 << 125 | 0b1111 << 188
    assert lpi.decode_descriptor(value | reserved) == lpi.decode_descriptor(value)


@pytest.mark.parametrize("length, pointer, code", [
    (0, 0x100, 0),
    (1984, 0x100, 0),
    (1985, 0x100, 1),
    (4095, 0x100, 1),
    (4095, 0x102, 1),
    (16, 0x102, 2),
    (16, 0x101, 2),
])
def test_checks(length, pointer, code):
    assert lpi.check_descriptor(descriptor(pointer, length)) == code


# ============================================================================
# AXI4 read plan
# ============================================================================

@pytest.mark.parametrize("pointer, length, bursts", [
    (0x100, 0, []),
    (0x100, 1, [(0x100, 0)]),
    (0x100, 15, [(0x100, 0)]),
    (0x130, 16, [(0x100, 0)]),
    (0x130, 17, [(0x100, 1)]),
    (0x1000, 1984, [(0x1000, 30)]),
    (0x103C, 1984, [(0x1000, 31)]),
    (0x0F84, 1984, [(0x0F80, 1), (0x1000, 29)]),
    (0x0FF0, 100, [(0x0FC0, 0), (0x1000, 1)]),
    (0x100, 1985, []),
    (0x100, 4095, []),
    (0x102, 16, []),
])
def test_read_plan(pointer, length, bursts):
    assert lpi.read_plan(descriptor(pointer, length)) == bursts


def test_read_plan_rules():
    for length in (1, 60, 64, 1000, 1984):
        for offset in range(0, 4096, 4):
            pointer = 0x10000 + offset
            bursts = lpi.read_plan(descriptor(pointer, length))
            address = pointer - pointer % 64
            assert bursts[0][0] == address
            for start, arlen in bursts:
                assert start == address
                assert arlen < 32
                assert start // 4096 == (start + 64 * arlen) // 4096
                address += 64 * (arlen + 1)
            assert address >= pointer + length > address - 64
            assert len(bursts) <= 2


# ============================================================================
# Block assembly
# ============================================================================

@pytest.mark.parametrize("length, words, code", [
    (0, 4, 0),
    (1, 5, 0),
    (15, 5, 0),
    (16, 5, 0),
    (17, 6, 0),
    (1984, 128, 0),
    (1985, 4, 1),
    (4095, 4, 1),
])
def test_block_lengths(length, words, code):
    block = lpi.assemble_block(descriptor(0x200, length), MEMORY)
    fields = header(block.words)
    assert len(block.words) == words
    assert lpi.words_sent(fields[7]) == words
    assert fields[10] == code
    assert fields[7] == (0 if code else length)
    if code == 0:
        check_arguments(block, 0x200, length)


def test_block_words_typed():
    block = lpi.assemble_block(descriptor(0x200, 17), MEMORY)
    assert block.words[4] == 0x11100F0E0D0C0B0A0908070605040302
    assert block.words[5] == 0x12

    block = lpi.assemble_block(descriptor(0x104, 1), MEMORY)
    assert block.words[4] == 0x05


def test_misaligned_pointer():
    block = lpi.assemble_block(descriptor(0x202, 16), MEMORY)
    assert len(block.words) == 4
    fields = header(block.words)
    assert fields[7] == 0
    assert fields[8] == 0x202
    assert fields[10] == 2
    assert block.error_bits == 1 << lpi.ERROR_ALIGN


def test_length_checked_before_alignment():
    block = lpi.assemble_block(descriptor(0x202, 1985), MEMORY)
    assert header(block.words)[10] == 1
    assert block.error_bits == 1 << lpi.ERROR_LENGTH


@pytest.mark.parametrize("length", [1, 48, 200, 1984])
def test_every_offset(length):
    for offset in range(64):
        pointer = 0x2000 + offset
        block = lpi.assemble_block(descriptor(pointer, length), MEMORY)
        if offset % 4:
            assert header(block.words)[10] == 2
            assert len(block.words) == 4
        else:
            assert header(block.words)[10] == 0
            check_arguments(block, pointer, length)


def test_page_crossing():
    block = lpi.assemble_block(descriptor(0x0FF0, 100), MEMORY)
    check_arguments(block, 0x0FF0, 100)
    image = block_bytes(block.words)
    assert image[64 + 15] == 0x0E
    assert image[64 + 16] == 0x10


def test_header_dimensions():
    item = descriptor(0xABCD00001000, 16, grid_id=0xDEADBEEF, grid_x=0x12345678,
                      grid_y=0xFFFF, grid_z=1, block_x=1024, block_y=1024, block_z=64)
    value = lpi.encode_descriptor(item)
    block = lpi.assemble_block(lpi.decode_descriptor(value), b"", slot=5, version=9)
    assert block.words[0] == 0x00000001_0000FFFF_12345678_DEADBEEF
    assert block.words[1] == 0x00000010_00000040_00000400_00000400
    assert block.words[2] == 0x00000905_00000000_0000ABCD_00001000
    assert block.words[3] == 0
    assert block.words[4] == 0


def test_slave_error():
    responses = [lpi.RESP_OKAY, lpi.RESP_SLVERR, lpi.RESP_OKAY, lpi.RESP_DECERR]
    block = lpi.assemble_block(descriptor(0x1000, 200), MEMORY, responses=responses)
    image = block_bytes(block.words)
    fields = header(block.words)
    assert fields[10] == 3
    assert fields[7] == 200
    assert len(block.words) == 17
    assert block.error_bits == 1 << lpi.ERROR_SLVERR | 1 << lpi.ERROR_DECERR
    assert image[64:264] == MEMORY[0x1000:0x10C8]
    assert image[264:272] == bytes(8)


def test_decode_error():
    responses = [lpi.RESP_DECERR, lpi.RESP_SLVERR, lpi.RESP_OKAY]
    block = lpi.assemble_block(descriptor(0x0FF0, 100), MEMORY, responses=responses)
    image = block_bytes(block.words)
    assert header(block.words)[10] == 4
    assert image[64:164] == MEMORY[0x0FF0:0x1054]


def test_error_beat_as_received():
    responses = [lpi.RESP_SLVERR]
    block = lpi.assemble_block(descriptor(0x100, 16), MEMORY, responses=responses)
    assert header(block.words)[10] == 3
    check_arguments(block, 0x100, 16)


# ============================================================================
# Slot allocator
# ============================================================================

def launch(model, grid_id, length=16, **options):
    value = lpi.encode_descriptor(descriptor(0x100, length, grid_id=grid_id, **options))
    return model.submit(value)


def bindings(model):
    return [(block.slot, block.version, header(block.words)[0]) for block in model.blocks]


def test_slots_in_order():
    model = lpi.LpiModel(MEMORY)
    for grid_id in (10, 11, 12):
        launch(model, grid_id)
    assert bindings(model) == [(0, 0, 10), (1, 0, 11), (2, 0, 12)]
    assert model.read(lpi.REG_STATUS) == 0x0300


def test_duplicate_grid_id():
    model = lpi.LpiModel(MEMORY)
    for grid_id in (5, 5, 7):
        launch(model, grid_id)
    assert bindings(model) == [(0, 0, 5)]
    assert model.read(lpi.REG_STATUS) == 0x0102

    model.complete(5)
    assert len(model.blocks) == 1
    model.drain(0, 0)
    assert bindings(model) == [(0, 0, 5), (0, 1, 5), (1, 0, 7)]

    model.complete(5)
    assert model.read(lpi.REG_ERROR) == 0
    model.complete(5)
    assert model.read(lpi.REG_ERROR) == 1 << 5


def test_completion_before_delivery():
    model = lpi.LpiModel(MEMORY)
    model.write(lpi.REG_SLOT_LIMIT, 1)
    launch(model, 20)
    launch(model, 21)
    model.complete(20)
    assert bindings(model) == [(0, 0, 20)]

    model.drain(0, 1)
    assert len(model.blocks) == 1
    model.drain(0, 0)
    assert bindings(model) == [(0, 0, 20), (0, 1, 21)]


def test_drain_before_completion():
    model = lpi.LpiModel(MEMORY)
    model.write(lpi.REG_SLOT_LIMIT, 1)
    launch(model, 20)
    launch(model, 21)
    model.drain(0, 0)
    assert len(model.blocks) == 1
    model.complete(20)
    assert bindings(model)[1] == (0, 1, 21)


def test_unknown_and_repeated_completion():
    model = lpi.LpiModel(MEMORY)
    launch(model, 30)
    model.complete(31)
    assert model.read(lpi.REG_ERROR) == 1 << 4

    model.complete(30)
    model.complete(30)
    assert model.read(lpi.REG_ERROR) == 1 << 4 | 1 << 5
    assert model.allocator.errors == 1 << 4 | 1 << 5
    assert model.allocator.bound_count() == 1


def test_slot_limit_one():
    model = lpi.LpiModel(MEMORY)
    model.write(lpi.REG_SLOT_LIMIT, 1)
    for grid_id in (40, 41, 42):
        launch(model, grid_id)
    assert bindings(model) == [(0, 0, 40)]
    assert model.read(lpi.REG_STATUS) == 0x0102

    model.complete(40)
    model.drain(0, 0)
    assert bindings(model)[1] == (0, 1, 41)

    model.write(lpi.REG_SLOT_LIMIT, 8)
    assert bindings(model)[2] == (1, 0, 42)


def test_limit_below_bound_count():
    model = lpi.LpiModel(MEMORY)
    for grid_id in (50, 51, 52):
        launch(model, grid_id)
    model.write(lpi.REG_SLOT_LIMIT, 2)
    launch(model, 53)
    model.complete(50)
    model.drain(0, 0)
    assert len(model.blocks) == 3
    model.complete(51)
    model.drain(1, 0)
    assert bindings(model)[3] == (0, 1, 53)


def test_version_wraps():
    model = lpi.LpiModel(MEMORY)
    model.write(lpi.REG_SLOT_LIMIT, 1)
    for count in range(17):
        launch(model, 60)
        slot, version, _ = bindings(model)[-1]
        assert (slot, version) == (0, count % 16)
        model.complete(60)
        model.drain(0, version)


def test_queue_full():
    model = lpi.LpiModel(MEMORY)
    model.write(lpi.REG_SLOT_LIMIT, 1)
    for grid_id in range(65):
        assert launch(model, grid_id)
    assert not launch(model, 99)
    assert model.read(lpi.REG_STATUS) == 0x0140
    assert model.read(lpi.REG_LAUNCHES) == 65


def test_error_bits_from_launches():
    model = lpi.LpiModel(MEMORY)
    launch(model, 1, length=1985)
    value = lpi.encode_descriptor(descriptor(0x102, 16, grid_id=2))
    model.submit(value)
    value = lpi.encode_descriptor(descriptor(0x1000, 100, grid_id=3))
    model.submit(value, responses=[lpi.RESP_OKAY, lpi.RESP_DECERR])
    assert model.read(lpi.REG_ERROR) == 0b1011
    assert [header(block.words)[10] for block in model.blocks] == [1, 2, 4]


# ============================================================================
# Per-core delivery
# ============================================================================

def two_blocks(first_mask=ALL, second_mask=ALL):
    model = lpi.LpiModel(MEMORY)
    launch(model, 70, length=40, mask=first_mask)
    launch(model, 71, length=20, mask=second_mask)
    return model.blocks


def received(runs):
    return [record for run in runs for record in run.words]


def test_delivery_all_enabled():
    blocks = two_blocks(second_mask=1 << 3)
    deliveries = lpi.core_deliveries(blocks)
    core3 = received(deliveries[3])
    assert [record[:4] for record in core3] == [
        (0, 0, 0, False), (0, 0, 1, False), (0, 0, 2, False), (0, 0, 3, False),
        (0, 0, 4, False), (0, 0, 5, False), (0, 0, 6, True),
        (1, 0, 0, False), (1, 0, 1, False), (1, 0, 2, False), (1, 0, 3, False),
        (1, 0, 4, False), (1, 0, 5, True)]
    assert core3[4][4] == blocks[0].words[4]
    assert len(received(deliveries[4])) == 7


def test_enable_cleared_mid_block():
    blocks = two_blocks()
    deliveries = lpi.core_deliveries(blocks, {(0, 2): ALL & ~(1 << 5)})
    runs = deliveries[5]
    assert len(runs) == 1 and runs[0].cut
    words = runs[0].words
    assert [record[2] for record in words] == [0, 1]

    assert lpi.delivery_matches(runs, [])
    assert lpi.delivery_matches(runs, words[:1])
    assert lpi.delivery_matches(runs, words)
    assert not lpi.delivery_matches(runs, [words[1]])
    assert not lpi.delivery_matches(runs, words + [lpi.word_records(blocks[0])[2]])
    assert lpi.delivery_matches(deliveries[6], received(deliveries[6]))


def test_enable_set_mid_stream():
    blocks = two_blocks()
    reset_enable = ALL & ~(1 << 7)
    late = lpi.core_deliveries(blocks, {(0, 3): ALL}, reset_enable)
    early = lpi.core_deliveries(blocks, {(0, 0): ALL}, reset_enable)
    assert [(run.slot, len(run.words)) for run in late[7]] == [(1, 6)]
    assert [(run.slot, len(run.words)) for run in early[7]] == [(0, 7), (1, 6)]


def test_enable_cleared_and_set_in_one_block():
    blocks = two_blocks()
    changes = {(0, 1): ALL & ~(1 << 9), (0, 4): ALL}
    runs = lpi.core_deliveries(blocks, changes)[9]
    assert [(run.slot, len(run.words), run.cut) for run in runs] == [(0, 1, True), (1, 6, False)]
    assert lpi.delivery_matches(runs, received(runs))


def test_complete_run_must_arrive_whole():
    runs = lpi.core_deliveries(two_blocks())[0]
    words = received(runs)
    assert lpi.delivery_matches(runs, words)
    assert not lpi.delivery_matches(runs, words[:-1])
    assert not lpi.delivery_matches(runs, words[7:] + words[:7])


# ============================================================================
# Registers and credits
# ============================================================================

def test_register_reset_values():
    model = lpi.LpiModel()
    expected = {0x00: 0x4C504901, 0x10: 0xFFFFFFFF, 0x14: 0xFFFFFFFF, 0x18: 8,
                0x20: 0, 0x24: 0, 0x28: 0, 0x2C: 0, 0x30: 0, 0x34: 0, 0x38: 0,
                0x04: 0, 0x3C: 0, 0xFC: 0}
    for address, value in expected.items():
        assert model.read(address) == value


@pytest.mark.parametrize("written, stored", [(0, 1), (1, 1), (3, 3), (8, 8), (9, 8), (15, 8), (0x13, 3)])
def test_slot_limit_clamp(written, stored):
    model = lpi.LpiModel()
    model.write(lpi.REG_SLOT_LIMIT, written)
    assert model.read(lpi.REG_SLOT_LIMIT) == stored


def test_register_writes():
    model = lpi.LpiModel()
    model.write(0x10, 0x0000FFFF)
    model.write(0x17, 0x80000000)
    assert model.enable == 0x80000000_0000FFFF
    assert model.read(0x12) == 0x0000FFFF

    model.write(0x00, 0)
    model.write(0x20, 0xFF)
    model.write(0x38, 5)
    model.write(0x3C, 5)
    assert model.read(0x00) == 0x4C504901
    assert model.read(0x20) == 0
    assert model.read(0x38) == 0
    assert model.read(0x3C) == 0


def test_error_write_one_to_clear():
    model = lpi.LpiModel()
    model.write(0x24, 0, set_error=0b110011)
    assert model.read(0x24) == 0b110011
    model.write(0x24, 0b000011)
    assert model.read(0x24) == 0b110000
    model.write(0x24, 0b110000, set_error=0b010000)
    assert model.read(0x24) == 0b010000


def test_credit_errors():
    model = lpi.LpiModel()
    model.credit_pulse(40)
    model.credit_pulse(3)
    assert model.read(0x30) == 1 << 3
    assert model.read(0x34) == 1 << 8
    assert model.read(0x24) == 1 << 6

    model.write(0x24, 1 << 6)
    assert model.read(0x24) == 1 << 6
    model.write(0x30, 1 << 3)
    assert model.read(0x24) == 1 << 6
    model.write(0x34, 1 << 8, set_credit=1 << 40)
    assert model.read(0x34) == 1 << 8
    model.write(0x34, 1 << 8)
    assert model.read(0x24) == 0


def test_credit_count():
    model = lpi.LpiModel()
    for _ in range(8):
        assert model.take_credit(2)
    assert not model.take_credit(2)

    model.write(lpi.REG_ENABLE_LO, ALL & ~(1 << 2))
    model.write(lpi.REG_ENABLE_LO, 0xFFFFFFFF)
    assert not model.take_credit(2)

    model.credit_pulse(2)
    assert model.take_credit(2)
    assert model.credit_error == 0


# ============================================================================
# Command line
# ============================================================================

def test_command_line(tmp_path, capsys):
    memory_file = tmp_path / "memory.hex"
    memory_file.write_text(" ".join(f"{byte:02x}" for byte in MEMORY[0x100:0x140]))
    value = lpi.encode_descriptor(descriptor(0x104, 1, grid_id=0x42))
    assert lpi.main([f"{value:x}", str(memory_file), "--base", "100"]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert len(lines) == 5
    assert lines[0] == "  0 " + f"{1:08x}{1:08x}{1:08x}{0x42:08x}"
    assert lines[4] == "  4 " + f"{5:032x}"
