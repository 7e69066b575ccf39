#!/usr/bin/env python3

import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import swizzler_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
HEADER = "// written by model/make_cases.py; do not edit\n"

GATHER = 1
BEAT = 2
WRITE = 3
PAUSE = 4
END = 15

EDGES = {
    model.FP32: [0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x7F800000, 0xFF800000,
                 0x7FC00000, 0x7F800001, 0xFFC00001, 0x00000001, 0x807FFFFF, 0x00800000,
                 0x7F7FFFFF, 0xFF7FFFFF, 0x3EAAAAAB, 0xFFFFFFFF],
    model.FP16: [0x0000, 0x8000, 0x3C00, 0xBC00, 0x7BFF, 0xFBFF, 0x0001, 0x8001,
                 0x03FF, 0x83FF, 0x0200, 0x0400, 0x8400, 0x7C00, 0xFC00, 0x7E00,
                 0x7C01, 0xFE01, 0x7FFF, 0xFFFF, 0x3555, 0x3BFF],
    model.UNORM8: [0x00, 0x01, 0x02, 0x33, 0x55, 0x7F, 0x80, 0x81, 0xAA, 0xFE, 0xFF],
    model.SNORM8: [0x00, 0x01, 0x02, 0x3F, 0x40, 0x7E, 0x7F, 0x80, 0x81, 0x82, 0xC0, 0xFE, 0xFF],
    model.UNORM16: [0x0000, 0x0001, 0x0002, 0x00FF, 0x5555, 0x7FFF, 0x8000, 0x8001,
                    0xAAAA, 0xFFFE, 0xFFFF],
    model.SNORM16: [0x0000, 0x0001, 0x0002, 0x3FFF, 0x4000, 0x7FFE, 0x7FFF, 0x8000,
                    0x8001, 0x8002, 0xC000, 0xFFFE, 0xFFFF],
    model.UINT16: [0x0000, 0x0001, 0x0002, 0x00FF, 0x0100, 0x7FFF, 0x8000, 0xFFFE, 0xFFFF],
    model.DEPTH: [0x00000000, 0x00000001, 0x00000002, 0x00000003, 0xFFFFFFFE, 0xFFFFFFFF,
                  0x80000000, 0x80000001],
}

LANE_BITS = {model.FP32: 32, model.FP16: 16, model.UNORM8: 8, model.SNORM8: 8,
             model.UNORM16: 16, model.SNORM16: 16, model.UINT16: 16, model.DEPTH: 1}


def double_rounded(texel_format, raw):
    # the same conversion through python floats, to cross-check the exact one (nans aside)
    if texel_format == model.FP32:
        return raw
    if texel_format == model.FP16:
        return struct.unpack("<I", struct.pack("<f", struct.unpack("<e", struct.pack("<H", raw & 0xFFFF))[0]))[0]
    if texel_format == model.UNORM8:
        value = (raw & 0xFF) / 255.0
    elif texel_format == model.SNORM8:
        value = max(model.signed(raw & 0xFF, 8) / 127.0, -1.0)
    elif texel_format == model.UNORM16:
        value = (raw & 0xFFFF) / 65535.0
    elif texel_format == model.SNORM16:
        value = max(model.signed(raw & 0xFFFF, 16) / 32767.0, -1.0)
    elif texel_format == model.UINT16:
        value = float(raw & 0xFFFF)
    else:
        value = 1.0 if raw & 1 else 0.0
    return struct.unpack("<I", struct.pack("<f", value + 0.0))[0]


def format_cases(generator):
    rows = []
    for texel_format in range(8):
        values = list(EDGES[texel_format])
        bits = LANE_BITS[texel_format]
        while len(values) < 32:
            values.append(generator.getrandbits(bits))

        # unused upper bits carry noise on every second value
        for index, value in enumerate(values):
            if bits < 32 and index % 2:
                value |= generator.getrandbits(32 - bits) << bits
            expected = model.unpack(texel_format, value)
            check = double_rounded(texel_format, value)
            nan = texel_format == model.FP16 and (value >> 10 & 0x1F) == 0x1F and value & 0x3FF
            if not nan and check != expected:
                raise SystemExit("conversion mismatch: format %d value %08x" % (texel_format, value))
            rows.append((texel_format, value, expected))
    return rows


def write_formats(path, rows):
    with open(path, "w") as out:
        out.write(HEADER)
        out.write("// format(8) raw(32) fp32(32)\n")
        for texel_format, value, expected in rows:
            out.write("%02x%08x%08x\n" % (texel_format, value, expected))


class Scenario:

    def __init__(self, generator):
        self.generator = generator
        self.records = []
        self.words = []
        self.beats = []
        self.used = [set() for _ in range(4)]

    def pick_register(self, partition, register=None):
        while True:
            if register is None:
                candidate = self.generator.randrange(256)
            else:
                candidate = register
            span = {(candidate + index) % 256 for index in range(4)}
            if not span & self.used[partition]:
                self.used[partition] |= span
                return candidate
            if register is not None:
                raise ValueError("register range taken")

    def gather(self, partition, texel_format, swizzle, lane_mask=0xFFFFFFFF, offset=0, register=None):
        register = self.pick_register(partition, register)
        payload = self.generator.getrandbits(55)
        word = model.instruction(lane_mask, register, swizzle, texel_format, offset, partition, payload)
        word |= self.generator.getrandbits(15) << 113
        self.words.append(word)
        self.records.append((GATHER, word))
        return len(self.words) - 1

    def beat(self, gather, texel, row, lanes, last=0, sub=0):
        word = self.words[gather]
        offset = (word >> 55) & 1
        lane_mask = word & 0xFFFFFFFF
        active = (lane_mask >> (8 * row)) & 0xFF
        if lanes & ~active:
            raise ValueError("beat with an inactive lane")
        data = self.generator.getrandbits(256)
        if offset:
            beat_texel = self.generator.randrange(4)
        else:
            beat_texel = texel
            sub = 0
        self.beats.append((gather, sub, beat_texel, row, lanes, last, data))
        self.records.append((BEAT, gather, sub, beat_texel, row, lanes, last, data))

    def pause(self, cycles):
        self.records.append((PAUSE, cycles))

    def full_rows(self, gather, texels, rows, sub=0):
        word = self.words[gather]
        lane_mask = word & 0xFFFFFFFF
        for texel in texels:
            for row in rows:
                active = (lane_mask >> (8 * row)) & 0xFF
                if active:
                    self.beat(gather, texel, row, active, sub=sub)

    def emit(self, path):
        writes = model.expected_writes(self.words, self.beats)
        complete = {write[0] for write in writes}
        if complete != set(range(len(self.words))):
            raise SystemExit("scenario leaves a gather incomplete")
        with open(path, "w") as out:
            out.write(HEADER)
            out.write("// kind(4) gather(10) sub/port(2) texel(2) row(2) lanes/mask(8) last(1) register/cycles(8) pad(11) data(256)\n")
            for record in self.records:
                out.write(pack(record) + "\n")
            for gather, port, row, register, mask, data in writes:
                out.write(pack((WRITE, gather, port, row, register, mask, data)) + "\n")
            out.write(pack((END,)) + "\n")
        return len(writes)


def pack(record):
    kind = record[0]
    value = kind << 300
    if kind == GATHER:
        value |= record[1]
    elif kind == BEAT:
        gather, sub, texel, row, lanes, last, data = record[1:]
        value |= gather << 290 | sub << 288 | texel << 286 | row << 284 | lanes << 276 | last << 275 | data
    elif kind == WRITE:
        gather, port, row, register, mask, data = record[1:]
        value |= gather << 290 | port << 288 | row << 284 | mask << 276 | register << 267 | data
    elif kind == PAUSE:
        value |= record[1] << 267
    return "%076x" % value


def swizzle_of(selectors):
    value = 0
    for index, selector in enumerate(selectors):
        value |= selector << (3 * index)
    return value


def merge_scenario(generator):
    scenario = Scenario(generator)
    identity = swizzle_of([0, 1, 2, 3])

    # back-to-back beats on one row, then repeats of the same lanes
    first = scenario.gather(0, model.FP32, identity, register=8)
    scenario.pause(0)
    scenario.beat(first, 0, 0, 0x0F)
    scenario.beat(first, 0, 0, 0xF0)
    scenario.beat(first, 0, 0, 0x3C)
    scenario.beat(first, 0, 0, 0x81)
    scenario.beat(first, 1, 0, 0xFF)
    scenario.beat(first, 1, 0, 0x01)
    scenario.beat(first, 1, 1, 0xAA)
    scenario.beat(first, 1, 1, 0x55)
    scenario.full_rows(first, [2, 3], [3, 2, 1, 0])
    scenario.full_rows(first, [0], [3, 1])
    scenario.beat(first, 1, 3, 0xFF)
    scenario.beat(first, 1, 2, 0xF0)
    scenario.beat(first, 1, 2, 0x0F)
    scenario.beat(first, 0, 2, 0xFF, last=1)

    # partial beats out of order, interleaved over partitions and formats
    gathers = []
    for number in range(6):
        partition = number % 4
        selectors = [generator.randrange(8) for _ in range(4)]
        lane_mask = [0xFFFFFFFF, 0x00FF00FF, generator.getrandbits(32), 0xF0F0F00F][number % 4]
        register = 254 if number == 1 else None
        gathers.append(scenario.gather(partition, (number * 3 + 1) % 8, swizzle_of(selectors),
                                       lane_mask=lane_mask, register=register))
    pending = []
    for gather in gathers:
        lane_mask = scenario.words[gather] & 0xFFFFFFFF
        beats = []
        for texel in range(4):
            for row in range(4):
                active = (lane_mask >> (8 * row)) & 0xFF
                if not active:
                    continue
                split = active & generator.getrandbits(8)
                for lanes in (split, active & ~split):
                    if lanes:
                        beats.append((texel, row, lanes))
                if generator.random() < 0.3:
                    beats.append((texel, row, active & generator.getrandbits(8) or active))
        generator.shuffle(beats)
        pending.append([gather, beats])
    while pending:
        entry = generator.choice(pending)
        texel, row, lanes = entry[1].pop()
        last = 0 if entry[1] else 1
        scenario.beat(entry[0], texel, row, lanes, last=last)
        if not entry[1]:
            pending.remove(entry)

    # offset-array gathers, sub-requests ending out of texel order
    for partition, lane_mask in ((2, 0xFFFFFFFF), (3, 0x7EF00F3C)):
        gather = scenario.gather(partition, model.FP16, swizzle_of([3, 2, 1, 0]),
                                 lane_mask=lane_mask, offset=1)
        queues = {}
        for sub in range(4):
            beats = []
            for row in range(4):
                active = (lane_mask >> (8 * row)) & 0xFF
                if active:
                    beats.append((row, active))
                    if row == 1:
                        beats.append((row, active & 0x3C or active))
            generator.shuffle(beats)
            queues[sub] = beats
        order = [2, 0, 3, 1]
        while any(queues.values()):
            for sub in order:
                if queues[sub]:
                    row, lanes = queues[sub].pop()
                    scenario.beat(gather, sub, row, lanes, last=0 if queues[sub] else 1, sub=sub)

    # drain selected with a partial beat for another slot of the same partition close behind
    filler = scenario.gather(2, model.UNORM8, identity)
    filler_beats = [(texel, row) for texel in range(4) for row in range(4)]
    for gap in range(4):
        texel = gap
        done = scenario.gather(1, model.UNORM16, identity, lane_mask=0x00FF00FF)
        partial = scenario.gather(1, model.SNORM8, swizzle_of([texel, 5, 4, 3]), lane_mask=0x0000FFFF)
        scenario.full_rows(done, [0, 1, 2, 3], [0, 2])
        scenario.full_rows(partial, [0, 1, 2, 3], [0, 1])
        scenario.beat(partial, texel, 1, 0x0F)
        scenario.pause(12)
        scenario.beat(done, 3, 2, 0xFF, last=1)
        for _ in range(gap):
            filler_texel, filler_row = filler_beats.pop()
            scenario.beat(filler, filler_texel, filler_row, 0xFF)
        scenario.beat(partial, texel, 1, 0xF0)
        scenario.beat(partial, texel, 1, 0x18)
        scenario.pause(12)
        scenario.beat(partial, texel, 0, 0x42, last=1)
    while filler_beats:
        filler_texel, filler_row = filler_beats.pop()
        scenario.beat(filler, filler_texel, filler_row, 0xFF, last=0 if filler_beats else 1)

    return scenario


def main():
    os.makedirs(CASES, exist_ok=True)
    generator = random.Random(20261)
    rows = format_cases(generator)
    write_formats(os.path.join(CASES, "formats.hex"), rows)
    scenario = merge_scenario(random.Random(20262))
    count = scenario.emit(os.path.join(CASES, "merge.hex"))
    print("formats.hex: %d cases" % len(rows))
    print("merge.hex: %d gathers, %d beats, %d writes" % (len(scenario.words), len(scenario.beats), count))


if __name__ == "__main__":
    main()
