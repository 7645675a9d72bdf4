# ============================================================================
# test_model.py: reference model against worked examples
# ============================================================================

import pathlib
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases
import vpi_model as vm
from vpi_model import Descriptor, ModelError, VpiModel

LINE_BYTES_0_TO_15 = 0x0F0E0D0C0B0A09080706050403020100


def push(model, **fields):
    for offset, word in enumerate(Descriptor(**fields).words()):
        model.write_register(vm.ADDR_CMD0 + 4 * offset, word)
    model.write_register(vm.ADDR_CMD_PUSH, 1)


def vector(high, low):
    return high << 128 | low


# ----------------------------------------------------------------------------
# Descriptor words
# ----------------------------------------------------------------------------

def test_spad_read_control_word():
    descriptor = Descriptor(kind=vm.KIND_SPAD_READ, port=3, bank=2, elem=1, repeat=1, length=3, rows=2, stride=-1)
    assert descriptor.words() == [0x00005118, 0x00000000, 0x00020003, 0xFFFFFFFF]


def test_recur_and_mem_read_control_words():
    assert Descriptor(kind=vm.KIND_RECUR, out=3, port=7, elem=3, repeat=3).words()[0] == 0x0000FC3C
    assert Descriptor(kind=vm.KIND_MEM_READ, to_bank=1, bank=5).words()[0] == 0x000002C2
    assert Descriptor(kind=vm.KIND_MEM_READ, to_bank=1, bank=5, line=0xA7).words()[0] == 0x00A702C2


def test_line_field_decodes_from_bits_23_to_16():
    descriptor = Descriptor.from_words([0xFFA702C2, 0x00001000, 0x00010001, 0x00000000])
    assert (descriptor.kind, descriptor.to_bank, descriptor.bank, descriptor.line) == (2, 1, 5, 0xA7)


def test_words_decode_signed_stride():
    descriptor = Descriptor.from_words([0x00005118, 0x000000FE, 0x00020003, 0xFFFFFF00])
    assert (descriptor.kind, descriptor.port, descriptor.bank) == (0, 3, 2)
    assert (descriptor.elem, descriptor.repeat) == (1, 1)
    assert (descriptor.start, descriptor.length, descriptor.rows, descriptor.stride) == (0xFE, 3, 2, -256)


# ----------------------------------------------------------------------------
# Element packing
# ----------------------------------------------------------------------------

def test_bytes_repeated_twice_fill_one_vector():
    vectors = vm.pack_elements([LINE_BYTES_0_TO_15], 128, 8, 2)
    assert vectors == [0x0F0F0E0E0D0D0C0C0B0B0A0A0909080807070606050504040303020201010000]


def test_three_lines_of_64_bit_elements_leave_a_zero_high_half():
    lines = [0xA1 << 64 | 0xA0, 0xB1 << 64 | 0xB0, 0xC1 << 64 | 0xC0]
    assert vm.pack_elements(lines, 128, 64, 1) == [
        0x00000000000000B1_00000000000000B0_00000000000000A1_00000000000000A0,
        0x00000000000000C1_00000000000000C0,
    ]


def test_words_repeated_eight_times_give_four_vectors():
    line = 0x33333333_22222222_11111111_00000000
    assert vm.pack_elements([line], 128, 32, 8) == [
        int("00000000" * 8, 16),
        int("11111111" * 8, 16),
        int("22222222" * 8, 16),
        int("33333333" * 8, 16),
    ]


def test_halfwords_repeated_four_times():
    line = 0x0007_0006_0005_0004_0003_0002_0001_0000
    assert vm.pack_elements([line], 128, 16, 4) == [
        0x0003000300030003_0002000200020002_0001000100010001_0000000000000000,
        0x0007000700070007_0006000600060006_0005000500050005_0004000400040004,
    ]


@pytest.mark.parametrize("lines, repeat, vectors", [(1, 1, 1), (3, 1, 2), (3, 2, 3), (5, 4, 10), (3, 8, 12)])
def test_spad_read_vector_count(lines, repeat, vectors):
    model = VpiModel()
    model.queue_output_vector(0, 0)
    model.queue_output_vector(0, 0)
    model.queue_output_vector(0, 0)
    push(model, kind=vm.KIND_SPAD_FILL, out=0, bank=0, length=5)
    push(model, kind=vm.KIND_SPAD_READ, port=1, bank=0, elem=2, repeat=[1, 2, 4, 8].index(repeat), length=lines)
    model.finish()
    assert len(model.input_vectors[1]) == vectors


# ----------------------------------------------------------------------------
# Addresses
# ----------------------------------------------------------------------------

def test_scratchpad_rows_wrap_at_256_lines():
    assert list(vm.spad_lines(254, 4, 3, 2)) == [254, 255, 0, 2, 3, 4]
    assert list(vm.spad_lines(5, -3, 1, 2)) == [5, 2]


def test_l2_rows_with_negative_stride():
    assert list(vm.l2_beats(0x4000, -0x100, 2, 2)) == [0x4000, 0x4010, 0x3F00, 0x3F10]


def test_l2_bytes_are_little_endian_within_a_beat():
    model = VpiModel()
    for offset in range(16):
        model.l2[0x200 + offset] = offset
    push(model, kind=vm.KIND_MEM_READ, port=2, elem=0, repeat=0, start=0x200, length=1)
    model.finish()
    assert model.input_vectors[2] == [LINE_BYTES_0_TO_15]


# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

def test_fill_takes_low_half_first_and_drops_the_last_high_half():
    model = VpiModel()
    model.queue_output_vector(1, vector(0x11, 0x10))
    model.queue_output_vector(1, vector(0x21, 0x20))
    model.queue_output_vector(1, vector(0x31, 0x30))
    push(model, kind=vm.KIND_SPAD_FILL, out=1, bank=3, start=7, length=3)
    push(model, kind=vm.KIND_SPAD_FILL, out=1, bank=3, start=20, length=1)
    model.finish()
    assert model.banks[3] == {7: 0x10, 8: 0x11, 9: 0x20, 20: 0x30}


def test_mem_write_with_odd_beat_count():
    model = VpiModel()
    model.queue_output_vector(0, vector(0xB0, 0xA0))
    model.queue_output_vector(0, vector(0xD0, 0xC0))
    push(model, kind=vm.KIND_MEM_WRITE, out=0, start=0x100, length=3)
    model.finish()
    assert [model.read_l2_beat(address) for address in (0x100, 0x110, 0x120)] == [0xA0, 0xB0, 0xC0]
    assert 0x130 not in model.l2


def test_mem_read_to_bank_fills_consecutive_lines_from_the_line_field():
    model = VpiModel()
    model.preload_l2(0x1000, [0x1, 0x2])
    model.preload_l2(0x1100, [0x3, 0x4])
    push(model, kind=vm.KIND_MEM_READ, to_bank=1, bank=2, line=254, start=0x1000, length=2, rows=2, stride=0x100)
    model.finish()
    assert model.banks[2] == {254: 0x1, 255: 0x2, 0: 0x3, 1: 0x4}


def test_mem_read_to_bank_ignores_start_for_lines():
    model = VpiModel()
    model.preload_l2(0x1000, [0x1, 0x2, 0x3])
    push(model, kind=vm.KIND_MEM_READ, to_bank=1, bank=2, start=0x1000, length=3)
    model.finish()
    assert model.banks[2] == {0: 0x1, 1: 0x2, 2: 0x3}


def test_recur_to_bank_writes_two_lines_per_beat_and_wraps():
    model = VpiModel()
    model.queue_output_vector(2, vector(0x51, 0x50))
    model.queue_output_vector(2, vector(0x61, 0x60))
    push(model, kind=vm.KIND_RECUR, out=2, to_bank=1, bank=6, line=255, start=7, length=1, rows=2, stride=9)
    model.finish()
    assert model.banks[6] == {255: 0x50, 0: 0x51, 1: 0x60, 2: 0x61}


def test_recur_to_port_packs_whole_vectors():
    model = VpiModel()
    model.queue_output_vector(3, 0x000000000000000D_000000000000000C_000000000000000B_000000000000000A)
    push(model, kind=vm.KIND_RECUR, out=3, port=0, elem=3, repeat=1, length=1)
    model.finish()
    assert model.input_vectors[0] == [
        0x000000000000000B_000000000000000B_000000000000000A_000000000000000A,
        0x000000000000000D_000000000000000D_000000000000000C_000000000000000C,
    ]


def test_streams_on_one_port_keep_queue_order():
    model = VpiModel()
    model.preload_l2(0x0, [0xAA])
    model.preload_l2(0x100, [0xBB])
    push(model, kind=vm.KIND_MEM_READ, port=4, elem=3, start=0x100, length=1)
    push(model, kind=vm.KIND_MEM_READ, port=4, elem=3, start=0x0, length=1)
    model.finish()
    assert model.input_vectors[4] == [0xBB, 0xAA]


# ----------------------------------------------------------------------------
# Illegal descriptors and registers
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("fields", [
    dict(kind=5),
    dict(kind=7),
    dict(kind=vm.KIND_SPAD_READ, port=0, bank=2),
    dict(kind=vm.KIND_SPAD_FILL, out=1, bank=0),
    dict(kind=vm.KIND_SPAD_READ, port=0, bank=0, length=0),
    dict(kind=vm.KIND_RECUR, out=0, port=0, rows=0),
    dict(kind=vm.KIND_MEM_READ, port=0, start=0x80),
    dict(kind=vm.KIND_MEM_WRITE, out=0, stride=0x10),
    dict(kind=vm.KIND_RECUR, out=0, to_bank=1, bank=0, length=32768),
    dict(kind=vm.KIND_RECUR, out=0, to_bank=1, bank=0, length=128, rows=256),
])
def test_illegal_descriptor_completes_and_sets_status(fields):
    model = VpiModel()
    push(model, **fields)
    assert model.read_register(vm.ADDR_CMD_PUSHED) == 1
    assert model.read_register(vm.ADDR_CMD_DONE) == 1
    assert model.read_register(vm.ADDR_STATUS) == 0x3
    model.finish()
    assert model.input_vectors == [[] for _ in range(8)]


def test_legal_corner_descriptors():
    assert Descriptor(kind=vm.KIND_SPAD_READ, port=5, bank=5).illegal_reason() is None
    assert Descriptor(kind=vm.KIND_MEM_WRITE, out=0, start=0x100, stride=-0x100).illegal_reason() is None
    assert Descriptor(kind=vm.KIND_RECUR, out=0, to_bank=1, bank=7, start=0x13).illegal_reason() is None
    assert Descriptor(kind=vm.KIND_RECUR, out=0, to_bank=1, bank=7, length=32767).illegal_reason() is None
    assert Descriptor(kind=vm.KIND_RECUR, out=0, port=1, length=65535, rows=2).illegal_reason() is None
    assert Descriptor(kind=vm.KIND_MEM_READ, to_bank=1, bank=7, length=65535).illegal_reason() is None


def test_register_reads():
    model = VpiModel()
    assert model.read_register(vm.ADDR_ID) == 0x56504931
    assert model.read_register(vm.ADDR_STATUS) == 0x1
    assert model.read_register(0x0040) == 0
    model.write_register(vm.ADDR_CMD1, 0x12345678)
    model.write_register(0x0040, 0xFFFFFFFF)
    assert model.read_register(vm.ADDR_CMD1) == 0x12345678
    assert model.read_register(0x0040) == 0


def test_counters_wrap_at_16_bits():
    model = VpiModel()
    for _ in range(0x10001):
        push(model, kind=6)
    assert model.read_register(vm.ADDR_CMD_PUSHED) == 1
    assert model.read_register(vm.ADDR_CMD_DONE) == 1


def test_bist_leaves_banks_undefined():
    model = VpiModel()
    model.queue_output_vector(0, 0)
    push(model, kind=vm.KIND_SPAD_FILL, out=0, bank=0, length=2)
    model.write_register(vm.ADDR_BIST_CTRL, 1)
    assert model.read_register(vm.ADDR_BIST_STATUS) == 0x10000
    assert model.read_register(vm.ADDR_STATUS) == 0x9
    push(model, kind=vm.KIND_SPAD_READ, port=0, bank=0, length=1)
    with pytest.raises(ModelError):
        model.finish()


# ----------------------------------------------------------------------------
# Cases the design would not run to a defined result
# ----------------------------------------------------------------------------

def test_unordered_l2_write_and_read_are_refused():
    model = VpiModel()
    model.preload_l2(0x0, [0x1, 0x2])
    model.queue_output_vector(0, 0)
    push(model, kind=vm.KIND_MEM_WRITE, out=0, start=0x0, length=1)
    with pytest.raises(ModelError):
        push(model, kind=vm.KIND_MEM_READ, port=0, start=0x0, length=2)


def test_l2_read_after_a_wait_sees_the_write():
    model = VpiModel()
    model.queue_output_vector(0, vector(0x9, 0x8))
    push(model, kind=vm.KIND_MEM_WRITE, out=0, start=0x0, length=2)
    model.wait_done()
    push(model, kind=vm.KIND_MEM_READ, port=0, elem=3, start=0x0, length=2)
    model.finish()
    assert model.input_vectors[0] == [vector(0x9, 0x8)]


def test_fill_without_enough_vectors_is_refused():
    model = VpiModel()
    model.queue_output_vector(0, 0)
    push(model, kind=vm.KIND_SPAD_FILL, out=0, bank=0, length=3)
    with pytest.raises(ModelError):
        model.wait_done()


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

GENERATED = gen_cases.generate()


@pytest.mark.parametrize("name", sorted(GENERATED))
def test_generated_case_is_current(name):
    path = REPOSITORY / "tests" / "cases" / name
    assert path.exists(), f"{name} is missing, run {gen_cases.COMMAND}"
    assert path.read_text() == GENERATED[name], f"{name} is stale, run {gen_cases.COMMAND}"


@pytest.mark.parametrize("name", sorted(name for name in GENERATED if name.endswith(".stim.hex")))
def test_case_files_agree_with_the_model(name):
    folder = REPOSITORY / "tests" / "cases"
    model = vm.run_stimulus(vm.read_hex_words(folder / name))
    expected = vm.read_hex_words(folder / name.replace(".stim.hex", ".exp.hex"))
    assert vm.expected_words(model, vm.expected_register_addresses(expected)) == expected


def test_illegal_descriptor_case_expects_status_and_counters():
    words = vm.read_hex_words(REPOSITORY / "tests" / "cases" / "illegal_descriptors.exp.hex")
    assert words[-10:] == [
        vm.EXP_REGISTER, vm.ADDR_STATUS, 0x00000003,
        vm.EXP_REGISTER, vm.ADDR_CMD_PUSHED, 10,
        vm.EXP_REGISTER, vm.ADDR_CMD_DONE, 10,
        vm.RECORD_END,
    ]


def test_register_records_follow_data_records():
    words = vm.expected_words(VpiModel(), [vm.ADDR_ID, vm.ADDR_STATUS])
    assert words == [vm.EXP_REGISTER, 0x0000, 0x56504931, vm.EXP_REGISTER, 0x0004, 0x00000001, vm.RECORD_END]
    assert vm.expected_register_addresses(words) == [0x0000, 0x0004]


@pytest.mark.parametrize("words", [
    [0x00000008, 0x0, 0x0, vm.RECORD_END],
    [vm.EXP_REGISTER, 0x0004],
    [vm.EXP_REGISTER, 0x0004, 0x1],
    [vm.EXP_REGISTER, 0x0004, 0x1, vm.RECORD_END, 0x0],
])
def test_malformed_expected_file_is_refused(words):
    with pytest.raises(ModelError):
        vm.expected_register_addresses(words)
