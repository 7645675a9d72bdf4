#!/usr/bin/env python3
# ============================================================================
# vpi_model.py: transaction-level reference model of Auger-VPI
# ============================================================================

import argparse
import dataclasses
import sys

# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

VECTOR_BITS = 256
LINE_BITS = 128
BEAT_BYTES = 16
BANK_LINES = 256
PARTITIONS = 4
INPUT_PORTS = 8
BANKS = 8
RECUR_BANK_BEATS = 32767
COUNTER_MASK = 0xFFFF
ADDRESS_MASK = 0xFFFFFFFF
LINE_MASK = (1 << LINE_BITS) - 1
VECTOR_MASK = (1 << VECTOR_BITS) - 1

KIND_SPAD_READ = 0
KIND_SPAD_FILL = 1
KIND_MEM_READ = 2
KIND_MEM_WRITE = 3
KIND_RECUR = 4
KIND_NAMES = {
    KIND_SPAD_READ: "SPAD_READ",
    KIND_SPAD_FILL: "SPAD_FILL",
    KIND_MEM_READ: "MEM_READ",
    KIND_MEM_WRITE: "MEM_WRITE",
    KIND_RECUR: "RECUR",
}

ELEMENT_BITS = (8, 16, 32, 64)
REPEAT_COUNTS = (1, 2, 4, 8)

ADDR_ID = 0x0000
ADDR_STATUS = 0x0004
ADDR_CMD0 = 0x0010
ADDR_CMD1 = 0x0014
ADDR_CMD2 = 0x0018
ADDR_CMD3 = 0x001C
ADDR_CMD_PUSH = 0x0020
ADDR_CMD_PUSHED = 0x0024
ADDR_CMD_DONE = 0x0028
ADDR_BIST_SEED = 0x0030
ADDR_BIST_CTRL = 0x0034
ADDR_BIST_STATUS = 0x0038
BLOCK_ID = 0x56504931

STATUS_CORE_READY = 1 << 0
STATUS_DESCRIPTOR_ERROR = 1 << 1
STATUS_BIST_RUNNING = 1 << 2
STATUS_BIST_DONE = 1 << 3
STATUS_AXI_ERROR = 1 << 4

BIST_STATUS_DONE = 1 << 16

# Test case records
STIM_REGISTER_WRITE = 0x00000001
STIM_OUTPUT_VECTOR = 0x00000002
STIM_WAIT_DONE = 0x00000003
STIM_L2_PRELOAD = 0x00000004
EXP_L2_CONTENTS = 0x00000005
EXP_INPUT_VECTORS = 0x00000006
EXP_REGISTER = 0x00000007
RECORD_END = 0xFFFFFFFF


class ModelError(Exception):
    """A case that the design would not run to a defined result."""


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

def signed32(value):
    value &= ADDRESS_MASK
    return value - (1 << 32) if value & 0x80000000 else value


@dataclasses.dataclass(frozen=True)
class Descriptor:
    kind: int
    port: int = 0
    to_bank: int = 0
    bank: int = 0
    out: int = 0
    elem: int = 0
    repeat: int = 0
    line: int = 0
    start: int = 0
    length: int = 1
    rows: int = 1
    stride: int = 0

    @classmethod
    def from_words(cls, words):
        cmd0, cmd1, cmd2, cmd3 = (word & ADDRESS_MASK for word in words)
        return cls(
            kind=cmd0 & 0x7,
            port=(cmd0 >> 3) & 0x7,
            to_bank=(cmd0 >> 6) & 0x1,
            bank=(cmd0 >> 7) & 0x7,
            out=(cmd0 >> 10) & 0x3,
            elem=(cmd0 >> 12) & 0x3,
            repeat=(cmd0 >> 14) & 0x3,
            line=(cmd0 >> 16) & 0xFF,
            start=cmd1,
            length=cmd2 & 0xFFFF,
            rows=(cmd2 >> 16) & 0xFFFF,
            stride=signed32(cmd3),
        )

    def words(self):
        cmd0 = (
            (self.kind & 0x7)
            | (self.port & 0x7) << 3
            | (self.to_bank & 0x1) << 6
            | (self.bank & 0x7) << 7
            | (self.out & 0x3) << 10
            | (self.elem & 0x3) << 12
            | (self.repeat & 0x3) << 14
            | (self.line & 0xFF) << 16
        )
        cmd2 = (self.length & 0xFFFF) | (self.rows & 0xFFFF) << 16
        return [cmd0, self.start & ADDRESS_MASK, cmd2, self.stride & ADDRESS_MASK]

    @property
    def units(self):
        return self.length * self.rows

    @property
    def element_bits(self):
        return ELEMENT_BITS[self.elem]

    @property
    def repeat_count(self):
        return REPEAT_COUNTS[self.repeat]

    def illegal_reason(self):
        if self.kind not in KIND_NAMES:
            return f"kind {self.kind} is reserved"
        if self.length == 0 or self.rows == 0:
            return "length or rows is 0"
        if self.kind == KIND_SPAD_READ and self.bank // 2 != self.port // 2:
            return f"bank {self.bank} is outside the partition of port {self.port}"
        if self.kind == KIND_SPAD_FILL and self.bank // 2 != self.out:
            return f"bank {self.bank} is outside the partition of output port {self.out}"
        if self.kind in (KIND_MEM_READ, KIND_MEM_WRITE):
            if self.start % 256 or self.stride % 256:
                return "start or stride is not a multiple of 256 bytes"
        if self.kind == KIND_RECUR and self.to_bank and self.units > RECUR_BANK_BEATS:
            return f"RECUR of {self.units} beats to a bank"
        return None

    def resources(self):
        """Resources whose queue order the dispatcher keeps."""
        names = set()
        if self.kind == KIND_SPAD_READ:
            names |= {("port", self.port), ("bank", self.bank)}
        elif self.kind == KIND_SPAD_FILL:
            names |= {("out", self.out), ("bank", self.bank)}
        elif self.kind in (KIND_MEM_READ, KIND_RECUR):
            names.add(("bank", self.bank) if self.to_bank else ("port", self.port))
            if self.kind == KIND_RECUR:
                names.add(("out", self.out))
        elif self.kind == KIND_MEM_WRITE:
            names.add(("out", self.out))
        return names


# ----------------------------------------------------------------------------
# Address sequences
# ----------------------------------------------------------------------------

def spad_lines(start, stride, length, rows):
    for row in range(rows):
        row_start = start + row * stride
        for index in range(length):
            yield (row_start + index) % BANK_LINES


def l2_beats(start, stride, length, rows):
    for row in range(rows):
        row_start = start + row * stride
        for index in range(length):
            yield (row_start + index * BEAT_BYTES) & ADDRESS_MASK


def feed_fill_lines(descriptor):
    """Bank lines written by a fill that arrives over the feed."""
    count = descriptor.units if descriptor.kind == KIND_MEM_READ else 2 * descriptor.units
    return [(descriptor.line + index) % BANK_LINES for index in range(count)]


# ----------------------------------------------------------------------------
# Packing and unpacking
# ----------------------------------------------------------------------------

def pack_elements(units, unit_bits, element_bits, repeat):
    """Pack a stream of units into 256-bit vectors, element 0 in the low bits."""
    per_vector = VECTOR_BITS // element_bits
    element_mask = (1 << element_bits) - 1
    vectors = []
    vector = 0
    filled = 0
    for unit in units:
        for offset in range(0, unit_bits, element_bits):
            element = (unit >> offset) & element_mask
            for _ in range(repeat):
                vector |= element << (filled * element_bits)
                filled += 1
                if filled == per_vector:
                    vectors.append(vector)
                    vector = 0
                    filled = 0
    if filled:
        vectors.append(vector)
    return vectors


def split_vectors(vectors, halves):
    """Take `halves` 128-bit lines or beats from vectors, low half first."""
    needed = (halves + 1) // 2
    if len(vectors) < needed:
        raise ModelError(f"needs {needed} vectors, {len(vectors)} queued")
    lines = []
    for vector in vectors[:needed]:
        lines.append(vector & LINE_MASK)
        lines.append((vector >> LINE_BITS) & LINE_MASK)
    return lines[:halves]


def beat_to_bytes(beat):
    return [(beat >> (8 * index)) & 0xFF for index in range(BEAT_BYTES)]


def bytes_to_beat(values):
    beat = 0
    for index, value in enumerate(values):
        beat |= value << (8 * index)
    return beat


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class VpiModel:
    """Register-level view of one Auger-VPI block, without timing.

    Descriptors run in the order they were pushed.  This is one of the orders
    the dispatcher may choose, and gives the same data as any other, because
    every descriptor that shares a port, bank or output port is ordered and
    L2 accesses that the dispatcher leaves unordered are refused.
    """

    def __init__(self):
        self.l2 = {}
        self.reset()

    def reset(self):
        self.banks = [dict() for _ in range(BANKS)]
        self.command_words = [0, 0, 0, 0]
        self.bist_seed = 0
        self.bist_done = False
        self.descriptor_error = False
        self.axi_error = False
        self.pushed = 0
        self.done = 0
        self.pending = []
        self.output_queues = [[] for _ in range(PARTITIONS)]
        self.input_vectors = [[] for _ in range(INPUT_PORTS)]
        self.l2_written = set()
        self.epoch_accesses = []
        self.log = []

    # Register port

    def write_register(self, address, data):
        address &= 0xFFFC
        data &= ADDRESS_MASK
        if ADDR_CMD0 <= address <= ADDR_CMD3:
            self.command_words[(address - ADDR_CMD0) // 4] = data
        elif address == ADDR_CMD_PUSH:
            self.push(Descriptor.from_words(self.command_words))
        elif address == ADDR_BIST_SEED:
            self.bist_seed = data
        elif address == ADDR_BIST_CTRL and data & 1:
            self.run_bist()

    def read_register(self, address):
        address &= 0xFFFC
        if address == ADDR_ID:
            return BLOCK_ID
        if address == ADDR_STATUS:
            status = STATUS_CORE_READY
            status |= STATUS_DESCRIPTOR_ERROR if self.descriptor_error else 0
            status |= STATUS_BIST_DONE if self.bist_done else 0
            status |= STATUS_AXI_ERROR if self.axi_error else 0
            return status
        if ADDR_CMD0 <= address <= ADDR_CMD3:
            return self.command_words[(address - ADDR_CMD0) // 4]
        if address == ADDR_CMD_PUSHED:
            return self.pushed
        if address == ADDR_CMD_DONE:
            return self.done
        if address == ADDR_BIST_SEED:
            return self.bist_seed
        if address == ADDR_BIST_STATUS:
            return BIST_STATUS_DONE if self.bist_done else 0
        return 0

    def run_bist(self):
        # BIST writes its own patterns into every macro, so no bank line
        # keeps a defined value afterwards.
        self.wait_done()
        self.banks = [dict() for _ in range(BANKS)]
        self.bist_done = True

    # Fabric and L2 side

    def queue_output_vector(self, out, vector):
        self.output_queues[out].append(vector & VECTOR_MASK)

    def preload_l2(self, address, beats):
        addresses = {(address + BEAT_BYTES * index) & ADDRESS_MASK for index in range(len(beats))}
        for descriptor, touched, _ in self.epoch_accesses:
            if touched & addresses:
                raise ModelError(f"L2 preload at {address:#x} overlaps a running {KIND_NAMES[descriptor.kind]}")
        for index, beat in enumerate(beats):
            self.write_l2_beat((address + BEAT_BYTES * index) & ADDRESS_MASK, beat, record=False)

    def read_l2_beat(self, address):
        values = []
        for offset in range(BEAT_BYTES):
            byte_address = (address + offset) & ADDRESS_MASK
            if byte_address not in self.l2:
                raise ModelError(f"L2 byte {byte_address:#x} is read before it is written")
            values.append(self.l2[byte_address])
        return bytes_to_beat(values)

    def write_l2_beat(self, address, beat, record=True):
        for offset, value in enumerate(beat_to_bytes(beat)):
            self.l2[(address + offset) & ADDRESS_MASK] = value
        if record:
            self.l2_written.add(address)

    # Descriptors

    def push(self, descriptor):
        self.pushed = (self.pushed + 1) & COUNTER_MASK
        reason = descriptor.illegal_reason()
        if reason:
            self.descriptor_error = True
            self.done = (self.done + 1) & COUNTER_MASK
            self.log.append(("illegal", descriptor, reason))
            return
        if descriptor.kind in (KIND_MEM_READ, KIND_MEM_WRITE):
            self.check_l2_order(descriptor)
        self.pending.append(descriptor)

    def check_l2_order(self, descriptor):
        # Memory streams share no resource, so two of them run in either
        # order. Refuse a case whose result would depend on that order.
        touched = set(l2_beats(descriptor.start, descriptor.stride, descriptor.length, descriptor.rows))
        writes = descriptor.kind == KIND_MEM_WRITE
        for other, other_touched, other_writes in self.epoch_accesses:
            if (writes or other_writes) and touched & other_touched:
                raise ModelError(
                    f"{KIND_NAMES[descriptor.kind]} at {descriptor.start:#x} and "
                    f"{KIND_NAMES[other.kind]} at {other.start:#x} touch the same L2 beats "
                    "without a wait between them")
        self.epoch_accesses.append((descriptor, touched, writes))

    def wait_done(self):
        for descriptor in self.pending:
            self.execute(descriptor)
            self.done = (self.done + 1) & COUNTER_MASK
        self.pending = []
        self.epoch_accesses = []

    def finish(self):
        self.wait_done()
        for out, queue in enumerate(self.output_queues):
            if queue:
                raise ModelError(f"{len(queue)} vectors left on fabric_out{out} at the end")

    def take_output_vectors(self, out, halves):
        lines = split_vectors(self.output_queues[out], halves)
        del self.output_queues[out][:(halves + 1) // 2]
        return lines

    def read_bank_line(self, bank, line):
        if line not in self.banks[bank]:
            raise ModelError(f"bank {bank} line {line} is read before it is written")
        return self.banks[bank][line]

    def execute(self, descriptor):
        kind = descriptor.kind
        self.log.append(("run", descriptor, None))

        if kind == KIND_SPAD_READ:
            lines = [self.read_bank_line(descriptor.bank, line) for line in
                     spad_lines(descriptor.start, descriptor.stride, descriptor.length, descriptor.rows)]
            self.deliver(descriptor, lines, LINE_BITS)

        elif kind == KIND_SPAD_FILL:
            lines = self.take_output_vectors(descriptor.out, descriptor.units)
            addresses = spad_lines(descriptor.start, descriptor.stride, descriptor.length, descriptor.rows)
            for line, value in zip(addresses, lines):
                self.banks[descriptor.bank][line] = value

        elif kind == KIND_MEM_READ:
            beats = [self.read_l2_beat(address) for address in
                     l2_beats(descriptor.start, descriptor.stride, descriptor.length, descriptor.rows)]
            self.deliver(descriptor, beats, LINE_BITS)

        elif kind == KIND_MEM_WRITE:
            beats = self.take_output_vectors(descriptor.out, descriptor.units)
            addresses = l2_beats(descriptor.start, descriptor.stride, descriptor.length, descriptor.rows)
            for address, beat in zip(addresses, beats):
                self.write_l2_beat(address, beat)

        elif kind == KIND_RECUR:
            vectors = self.output_queues[descriptor.out]
            if len(vectors) < descriptor.units:
                raise ModelError(f"RECUR needs {descriptor.units} vectors on fabric_out{descriptor.out}, "
                                 f"{len(vectors)} queued")
            beats = vectors[:descriptor.units]
            del vectors[:descriptor.units]
            if descriptor.to_bank:
                lines = split_vectors(beats, 2 * len(beats))
                self.deliver(descriptor, lines, LINE_BITS)
            else:
                self.deliver(descriptor, beats, VECTOR_BITS)

    def deliver(self, descriptor, units, unit_bits):
        """Send a source stream to its port or bank."""
        if descriptor.kind != KIND_SPAD_READ and descriptor.to_bank:
            for line, value in zip(feed_fill_lines(descriptor), units):
                self.banks[descriptor.bank][line] = value
            return
        vectors = pack_elements(units, unit_bits, descriptor.element_bits, descriptor.repeat_count)
        self.input_vectors[descriptor.port].extend(vectors)

    # Expected L2 contents, grouped into runs of consecutive beats

    def written_l2_runs(self):
        runs = []
        for address in sorted(self.l2_written):
            if runs and runs[-1][0] + BEAT_BYTES * len(runs[-1][1]) == address:
                runs[-1][1].append(self.read_l2_beat(address))
            else:
                runs.append((address, [self.read_l2_beat(address)]))
        return runs


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                words.extend(int(token, 16) for token in text.split())
    return words


def run_stimulus(words, model=None):
    """Apply stimulus records to a model and return the model."""
    model = model or VpiModel()
    position = 0

    def take(count):
        nonlocal position
        if position + count > len(words):
            raise ModelError("stimulus ends inside a record")
        values = words[position:position + count]
        position += count
        return values

    while True:
        (record,) = take(1)
        if record == RECORD_END:
            break
        if record == STIM_REGISTER_WRITE:
            address, data = take(2)
            model.write_register(address, data)
        elif record == STIM_OUTPUT_VECTOR:
            (out,) = take(1)
            model.queue_output_vector(out, words_to_int(take(8)))
        elif record == STIM_L2_PRELOAD:
            address, count = take(2)
            model.preload_l2(address, [words_to_int(take(4)) for _ in range(count)])
        elif record == STIM_WAIT_DONE:
            model.wait_done()
        else:
            raise ModelError(f"unknown stimulus record {record:#010x} at word {position - 1}")
    if position != len(words):
        raise ModelError("words after the end record")
    model.finish()
    return model


def expected_words(model, register_addresses=()):
    words = []
    for port, vectors in enumerate(model.input_vectors):
        if vectors:
            words += [EXP_INPUT_VECTORS, port, len(vectors)]
            for vector in vectors:
                words += int_to_words(vector, 8)
    for address, beats in model.written_l2_runs():
        words += [EXP_L2_CONTENTS, address, len(beats)]
        for beat in beats:
            words += int_to_words(beat, 4)
    for address in register_addresses:
        words += [EXP_REGISTER, address, model.read_register(address)]
    words.append(RECORD_END)
    return words


def expected_register_addresses(words):
    """Addresses of the register records in an expected file, in file order."""
    addresses = []
    position = 0
    while position < len(words):
        record = words[position]
        if record == RECORD_END:
            if position + 1 != len(words):
                raise ModelError("words after the end record")
            return addresses
        if position + 3 > len(words):
            raise ModelError(f"expected file ends inside the record at word {position}")
        if record == EXP_INPUT_VECTORS:
            position += 3 + 8 * words[position + 2]
        elif record == EXP_L2_CONTENTS:
            position += 3 + 4 * words[position + 2]
        elif record == EXP_REGISTER:
            addresses.append(words[position + 1])
            position += 3
        else:
            raise ModelError(f"unknown expected record {record:#010x} at word {position}")
    raise ModelError("expected file has no end record")


def words_to_int(words):
    value = 0
    for index, word in enumerate(words):
        value |= (word & ADDRESS_MASK) << (32 * index)
    return value


def int_to_words(value, count):
    return [(value >> (32 * index)) & ADDRESS_MASK for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Run a stimulus file through the reference model.")
    parser.add_argument("stimulus", help="NAME.stim.hex")
    parser.add_argument("--check", metavar="EXP", help="compare with NAME.exp.hex instead of printing")
    arguments = parser.parse_args()

    model = run_stimulus(read_hex_words(arguments.stimulus))

    if arguments.check:
        reference = read_hex_words(arguments.check)
        words = expected_words(model, expected_register_addresses(reference))
        if reference != words:
            mismatch = next((index for index, pair in enumerate(zip(reference, words)) if pair[0] != pair[1]),
                            min(len(reference), len(words)))
            print(f"MISMATCH at word {mismatch} of {arguments.check}", file=sys.stderr)
            return 1
        print(f"MATCH {arguments.check} ({len(words)} words)")
        return 0

    for word in expected_words(model):
        print(f"{word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
