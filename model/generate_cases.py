#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model.

Run from the repository root: python3 model/generate_cases.py
"""

import argparse
import copy
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from binner_model import REGIONS, Binner, Edge, Primitive, bin_primitive, region_origin  # noqa: E402

COMMAND = "python3 model/generate_cases.py"
MAGIC = 0x42494E4E45524341
NONE = 0xFFFF
CASE_WORDS = 1 << 15

PASS_ALL = Edge(0, 0, 0)
REJECT_ALL = Edge(0, 0, -1)


# primitive builders

def rectangle(x_min, x_max, y_min, y_max, tag=0, end_of_pass=False, reserved=0):
    return Primitive((PASS_ALL, PASS_ALL, PASS_ALL), x_min, x_max, y_min, y_max, tag, end_of_pass, reserved)


def region_rectangle(region, inset=0, tag=0):
    x0, y0 = region_origin(region)
    return rectangle(x0 + inset, x0 + 127 - inset, y0 + inset, y0 + 127 - inset, tag)


def tile_rectangle(region, tile, tag=0):
    x0, y0 = region_origin(region)
    x = x0 + 32 * (tile & 3)
    y = y0 + 32 * (tile >> 2)
    return rectangle(x + 3, x + 28, y + 5, y + 30, tag)


def culled(region=0, tag=0, end_of_pass=False):
    x0, y0 = region_origin(region)
    return Primitive((PASS_ALL, REJECT_ALL, PASS_ALL), x0, x0 + 40, y0, y0 + 40, tag, end_of_pass)


def clamp(value):
    return min(max(value, 0), 511)


def triangle(vertices, tag=0, end_of_pass=False, reserved=0):
    """Edges of a triangle with integer vertices, inside where every edge is at least zero."""
    (x0, y0), (x1, y1), (x2, y2) = vertices
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    if area == 0:
        return None
    if area < 0:
        vertices = [vertices[0], vertices[2], vertices[1]]
    edges = []
    for index in range(3):
        (px, py), (qx, qy) = vertices[index], vertices[(index + 1) % 3]
        a = py - qy
        b = qx - px
        edges.append(Edge(a, b, -(a * px + b * py)))
    xs = [x for x, _ in vertices]
    ys = [y for _, y in vertices]
    return Primitive(tuple(edges), clamp(min(xs)), clamp(max(xs)), clamp(min(ys)), clamp(max(ys)),
                     tag, end_of_pass, reserved)


class Source:
    """Random primitives with a running tag."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.count = 0

    def tag(self):
        self.count += 1
        return (self.count * 0x9E37 + 0x1234) & 0xFFFF

    def reserved(self):
        return self.rng.getrandbits(11) if self.rng.random() < 0.2 else 0

    def small_triangle(self, size, centre=None):
        rng = self.rng
        while True:
            cx, cy = centre or (rng.randrange(512), rng.randrange(512))
            vertices = [(cx + rng.randint(-size, size), cy + rng.randint(-size, size)) for _ in range(3)]
            primitive = triangle(vertices, self.tag(), reserved=self.reserved())
            if primitive:
                return primitive

    def in_region(self, region, size=12):
        x0, y0 = region_origin(region)
        rng = self.rng
        while True:
            centre = (x0 + rng.randint(size, 127 - size), y0 + rng.randint(size, 127 - size))
            primitive = self.small_triangle(size, centre)
            if [region] == [touched for touched, _ in bin_primitive(primitive)]:
                return primitive

    def outside(self):
        rng = self.rng
        side = rng.randrange(4)
        while True:
            x, y = rng.randint(-400, 900), rng.randint(-400, 900)
            if side == 0:
                x = rng.randint(-400, -30)
            elif side == 1:
                x = rng.randint(541, 900)
            elif side == 2:
                y = rng.randint(-400, -30)
            else:
                y = rng.randint(541, 900)
            primitive = self.small_triangle(25, (x, y))
            if primitive:
                return primitive

    def extreme(self):
        """Coefficients near their limits, so that a narrow sum wraps."""
        rng = self.rng
        region = rng.randrange(REGIONS)
        x0, y0 = region_origin(region)
        size = rng.choice([128, 32])
        corner_x = x0 + (rng.randrange(4) * 32 if size == 32 else 0)
        corner_y = y0 + (rng.randrange(4) * 32 if size == 32 else 0)
        edges = []
        for _ in range(3):
            kind = rng.randrange(4)
            a = rng.choice([32767, -32768, rng.randint(-32768, 32767), 0])
            b = rng.choice([32767, -32768, rng.randint(-32768, 32767), 0])
            if kind == 0:
                c = rng.choice([(1 << 31) - 1, -(1 << 31), (1 << 31) - 1 - rng.randrange(1 << 24),
                                -(1 << 31) + rng.randrange(1 << 24)])
            else:
                x = corner_x + (size - 1 if a >= 0 else 0)
                y = corner_y + (size - 1 if b >= 0 else 0)
                c = -(a * x + b * y) + rng.choice([-1, 0, 0, 1, rng.randint(-5000, 5000)])
                c = min(max(c, -(1 << 31)), (1 << 31) - 1)
            edges.append(Edge(a, b, c))
        x_min = clamp(x0 + rng.randint(-100, 100))
        y_min = clamp(y0 + rng.randint(-100, 100))
        x_max = clamp(x_min + rng.randint(0, 300))
        y_max = clamp(y_min + rng.randint(0, 300))
        return Primitive(tuple(edges), x_min, x_max, y_min, y_max, self.tag(), False, self.reserved())

    def boundary(self):
        """One edge within a few units of zero at a region or tile corner, where a carry slip shows."""
        rng = self.rng
        region = rng.randrange(REGIONS)
        x0, y0 = region_origin(region)
        size = rng.choice([128, 32])
        if size == 32:
            x0 += 32 * rng.randrange(4)
            y0 += 32 * rng.randrange(4)

        def coefficient():
            return rng.choice([rng.randint(0, 32767), rng.randint(0, 32767), rng.randint(-32768, -1),
                               rng.randint(-4096, 4095), 1 << rng.randrange(15), -(1 << rng.randrange(16))])
        a = coefficient()
        b = coefficient()
        x = x0 + (size - 1 if a >= 0 else 0)
        y = y0 + (size - 1 if b >= 0 else 0)
        step = 1 << rng.randrange(14)
        delta = rng.choice([-1, 0, 0, 1, step, -step, step - 1, 1 - step])
        c = min(max(-(a * x + b * y) + delta, -(1 << 31)), (1 << 31) - 1)
        edges = [PASS_ALL, PASS_ALL, PASS_ALL]
        edges[rng.randrange(3)] = Edge(a, b, c)
        x_min = clamp(x0 - rng.choice([0, 40, 200]))
        y_min = clamp(y0 - rng.choice([0, 40, 200]))
        x_max = clamp(x0 + size - 1 + rng.choice([0, 40, 200]))
        y_max = clamp(y0 + size - 1 + rng.choice([0, 40, 200]))
        return Primitive(tuple(edges), x_min, x_max, y_min, y_max, self.tag(), False, self.reserved())

    def rectangle(self):
        rng = self.rng
        x_min, y_min = rng.randrange(512), rng.randrange(512)
        return rectangle(x_min, clamp(x_min + rng.randint(0, 200)), y_min, clamp(y_min + rng.randint(0, 200)),
                         self.tag(), False, self.reserved())

    def workload(self):
        """The sustained mix: mostly small triangles in one region, some larger, some off the window."""
        pick = self.rng.random()
        if pick < 0.10:
            return self.outside()
        if pick < 0.80:
            return self.small_triangle(self.rng.randint(2, 14))
        if pick < 0.96:
            return self.small_triangle(self.rng.randint(15, 40))
        return self.small_triangle(self.rng.randint(41, 90))

    def mixed(self):
        pick = self.rng.random()
        if pick < 0.04:
            return self.extreme()
        if pick < 0.08:
            return self.boundary()
        if pick < 0.10:
            return self.rectangle()
        if pick < 0.14:
            return self.small_triangle(self.rng.randint(100, 400))
        return self.workload()

    def tagged(self, primitive, end_of_pass=False):
        return primitive.replace(tag=self.tag(), end_of_pass=end_of_pass)


# streams and their expected output

@dataclass
class Stream:
    """Primitives with flushes at fixed positions, and the variants of an uncertain flush.

    A flush at position n covers the first n primitives. Each variant is a key and the flush
    positions that it adds; the testbench picks the one whose key it measured.
    """
    name: str
    primitives: list
    flushes: list = field(default_factory=list)
    reset_before: bool = True
    special: int = NONE
    variants: list = field(default_factory=lambda: [(0, [])])


def run_events(binner, stream, extra_flushes, start, stop, flush_at_stop):
    flushes = stream.flushes + extra_flushes
    closed = []
    for position in range(start, stop + 1):
        if position < stop or flush_at_stop:
            for _ in range(flushes.count(position)):
                binner.flush()
        if position < stop:
            binner.accept(stream.primitives[position])
        closed.extend(binner.take_closed())
    return closed


def encode_buffers(closed):
    words = []
    for buffer in closed:
        region_beats = [] if buffer.marker else [beat for region in sorted(buffer.lists)
                                                 for beat in buffer.region_beats(region)]
        words.append(buffer.index | int(buffer.end_of_pass) << 1 | len(region_beats) << 32)
        words += [beat.pack() for beat in region_beats]
    return words


def beat_count(closed):
    return sum(max(1, sum(len(entries) for entries in buffer.lists.values())) for buffer in closed)


def encode_stream(stream, binner):
    """Words of one stream, each 64 bits, in this order.

    header          primitives [15:0], fixed flushes [31:16], variants [47:32], uncertain flush [63:48]
    reset           bit 0 set when the stream starts from a core reset
    primitives      four words each, bits 63:0 first
    flushes         one position each
    common          buffers [15:0] and beats [63:32], followed by the buffers closed before the uncertain flush
    variant         key [15:0], buffers [31:16], beats [63:32]
    variant counts  primitives [15:0], culled [31:16], entries [47:32], buffers [63:48], since the core reset
    variant state   open buffer [0] and slots [31:16] at the end, followed by the variant's buffers
    buffer          index [0], end_of_pass [1], beats [63:32] (none for a marker), followed by the beats

    Beats are grouped by region, with end_of_region set and the buffer flags clear.
    """
    count = len(stream.primitives)
    words = [count | len(stream.flushes) << 16 | len(stream.variants) << 32 | stream.special << 48,
             int(stream.reset_before)]
    for primitive in stream.primitives:
        packed = primitive.pack()
        words += [(packed >> (64 * index)) & (2 ** 64 - 1) for index in range(4)]
    words += list(stream.flushes)

    if stream.reset_before:
        binner.reset()
    split = count if stream.special == NONE else stream.special
    assert all(position >= split for _, extra in stream.variants for position in extra)
    common = run_events(binner, stream, [], 0, split, stream.special == NONE)
    words.append(len(common) | beat_count(common) << 32)
    words += encode_buffers(common)

    summary = []
    start = copy.deepcopy(binner)
    for key, extra_flushes in stream.variants:
        variant = binner if len(stream.variants) == 1 else copy.deepcopy(start)
        closed = run_events(variant, stream, extra_flushes, split, count, True) if stream.special != NONE else []
        counters = variant.counters
        for value in (counters.primitives, counters.culled, counters.entries, counters.buffers):
            assert value < 1 << 16
        words.append(key | len(closed) << 16 | beat_count(closed) << 32)
        words.append(counters.primitives | counters.culled << 16 | counters.entries << 32 | counters.buffers << 48)
        words.append(variant.open_index | variant.slots << 16)
        words += encode_buffers(closed)
        summary.append((key, len(common) + len(closed), beat_count(common) + beat_count(closed)))
    return words, summary


def write_case(path, streams):
    binner = Binner()
    body = []
    offsets = []
    report = []
    previous_variants = 1
    for stream in streams:
        if previous_variants > 1:
            assert stream.reset_before, f"{stream.name} must start from a core reset"
        previous_variants = len(stream.variants)
        offsets.append(2 + len(streams) + len(body))
        words, summary = encode_stream(stream, binner)
        body += words
        report.append((stream.name, len(stream.primitives), summary))
    words = [MAGIC, len(streams)] + offsets + body
    assert len(words) <= CASE_WORDS, f"{path} holds {len(words)} words"
    lines = [f"// generated by {COMMAND}"]
    for index, (name, primitives, summary) in enumerate(report):
        buffers, beats = summary[0][1], summary[0][2]
        variants = f", {len(summary)} variants" if len(summary) > 1 else ""
        lines.append(f"// stream {index} {name}: {primitives} primitives, {buffers} buffers, {beats} beats{variants}")
    lines += [f"{word:x}" for word in words]
    path.write_text("\n".join(lines) + "\n")
    return len(words)


# directed cases

def directed_streams():
    source = Source(11)
    streams = []

    single = []
    for region in range(REGIONS):
        single.append(source.in_region(region))
        single.append(source.tagged(region_rectangle(region)))
        single.append(source.tagged(tile_rectangle(region, (region * 5) & 15)))
    single[-1] = single[-1].replace(end_of_pass=True)
    streams.append(Stream("one region", single))

    several = []
    for region in (0, 1, 2, 4, 5, 6, 8, 9, 10):
        x0, y0 = region_origin(region)
        several.append(source.tagged(rectangle(x0 + 100, x0 + 150, y0 + 10, y0 + 60)))
        several.append(source.tagged(rectangle(x0 + 10, x0 + 60, y0 + 90, y0 + 170)))
        several.append(source.tagged(rectangle(x0 + 70, x0 + 200, y0 + 64, y0 + 191)))
        several.append(source.small_triangle(30, (x0 + 128, y0 + 128)))
    several.append(source.tagged(triangle([(100, 100), (250, 110), (110, 250)])))
    several.append(source.tagged(triangle([(140, 130), (260, 250), (130, 260)])))
    several[-1] = several[-1].replace(end_of_pass=True)
    streams.append(Stream("two and four regions", several))

    whole = [source.tagged(rectangle(0, 511, 0, 511)),
             source.tagged(triangle([(-600, -600), (1100, -600), (-600, 1100)])),
             source.tagged(triangle([(0, 0), (511, 0), (0, 511)])),
             source.tagged(triangle([(256, -300), (820, 256), (256, 820)])),
             source.tagged(rectangle(5, 506, 3, 509)),
             source.tagged(triangle([(-20, 40), (530, 20), (260, 530)]), end_of_pass=True)]
    streams.append(Stream("all regions", whole))

    edge_cases = []
    for index in range(REGIONS):
        edge_cases.append(culled(index, source.tag()))
        edge_cases.append(source.outside())
        edge_cases.append(source.in_region(index, 6))
    x_left = Edge(-1, 0, 10)
    edge_cases.append(Primitive((x_left, PASS_ALL, PASS_ALL), 40, 100, 10, 20, source.tag()))
    edge_cases.append(Primitive((PASS_ALL, Edge(0, -1, 300), PASS_ALL), 0, 300, 290, 420, source.tag()))
    edge_cases.append(Primitive((Edge(32767, 0, (1 << 31) - 1 - 32767 * 100), PASS_ALL, PASS_ALL),
                                0, 511, 0, 511, source.tag()))
    edge_cases.append(Primitive((Edge(-32768, 0, -(1 << 31) + 32768 * 50), PASS_ALL, PASS_ALL),
                                0, 511, 0, 511, source.tag()))
    edge_cases.append(Primitive((Edge(0, 32767, (1 << 31) - 1), Edge(-32768, -32768, (1 << 31) - 1),
                                 PASS_ALL), 0, 511, 0, 511, source.tag()))
    edge_cases.append(Primitive((Edge(0, -32768, -(1 << 31)), PASS_ALL, PASS_ALL), 0, 511, 0, 511, source.tag()))
    for corner_offset in (-1, 0, 1):
        edge_cases.append(Primitive((Edge(3, 5, -(3 * 127 + 5 * 127) + corner_offset), PASS_ALL, PASS_ALL),
                                    0, 200, 0, 200, source.tag()))
        edge_cases.append(Primitive((Edge(-7, -2, 7 * 160 + 2 * 288 + corner_offset), PASS_ALL, PASS_ALL),
                                    130, 300, 260, 400, source.tag()))
    for _ in range(40):
        edge_cases.append(source.extreme())
    edge_cases.append(source.tagged(source.in_region(9), end_of_pass=True))
    streams.append(Stream("culled, masks and arithmetic", edge_cases))

    list_full = [source.tagged(tile_rectangle(5, index % 16)) for index in range(127)]
    list_full.append(source.tagged(rectangle(300, 400, 140, 150)))
    list_full += [source.in_region(5) for _ in range(3)]
    list_full.append(culled(2, source.tag(), True))
    streams.append(Stream("list of 128", list_full))

    two_full = [source.tagged(rectangle(100, 150, 20, 40)) for _ in range(128)]
    two_full.append(source.tagged(source.in_region(12), end_of_pass=True))
    streams.append(Stream("two lists of 128", two_full))

    slot_last = []
    for index in range(256):
        slot_last.append(source.in_region(index % 16, 8))
        if index % 25 == 7:
            slot_last.append(source.outside())
    slot_last += [source.in_region(3) for _ in range(4)]
    slot_last.append(source.tagged(source.in_region(0), end_of_pass=True))
    streams.append(Stream("256th primitive", slot_last))

    pass_last = [source.in_region(index % 16, 8) for index in range(255)]
    pass_last.append(source.tagged(source.in_region(7), end_of_pass=True))
    pass_last.append(source.tagged(source.in_region(8), end_of_pass=True))
    streams.append(Stream("end_of_pass on the 256th", pass_last))

    all_at_once = [source.tagged(tile_rectangle(0, index % 16)) for index in range(127)]
    all_at_once += [source.in_region(1 + index % 15, 8) for index in range(128)]
    all_at_once.append(source.tagged(tile_rectangle(0, 9), end_of_pass=True))
    all_at_once.append(culled(4, source.tag(), True))
    streams.append(Stream("list, slot and end_of_pass together", all_at_once))

    passes = [source.in_region(index % 16, 10) for index in range(10)]
    passes.append(culled(6, source.tag(), True))
    passes.append(culled(7, source.tag(), True))
    passes.append(culled(8, source.tag()))
    passes.append(culled(9, source.tag(), True))
    passes += [source.in_region(index, 10) for index in (4, 4, 11)]
    passes.append(source.tagged(source.in_region(11), end_of_pass=True))
    streams.append(Stream("culled end_of_pass", passes))

    empty = [culled(0, source.tag(), True), culled(1, source.tag()), culled(15, source.tag(), True),
             source.in_region(2), culled(3, source.tag(), True)]
    streams.append(Stream("empty pass", empty))

    long_stall = [source.workload() for _ in range(320)]
    long_stall[99] = long_stall[99].replace(end_of_pass=True)
    long_stall[249] = long_stall[249].replace(end_of_pass=True)
    long_stall[-1] = long_stall[-1].replace(end_of_pass=True)
    streams.append(Stream("long rs_ready low", long_stall))

    enable = [source.mixed() for _ in range(160)]
    enable[-1] = enable[-1].replace(end_of_pass=True)
    streams.append(Stream("GS_ENABLE", enable))

    boundary = [source.boundary() for _ in range(300)]
    boundary[-1] = boundary[-1].replace(end_of_pass=True)
    streams.append(Stream("edges near zero", boundary))

    conflict = [source.tagged(tile_rectangle(3, index % 16)) for index in range(128)]
    conflict += [source.in_region(3, 6) for _ in range(128)]
    conflict.append(source.tagged(source.in_region(3), end_of_pass=True))
    streams.append(Stream("bank conflict", conflict))
    return streams


def flush_streams():
    source = Source(23)
    streams = []

    plain = [source.in_region(index % 16, 8) for index in range(15)]
    plain += [culled(index, source.tag()) for index in range(4)]
    plain += [source.workload() for _ in range(6)]
    plain.append(source.tagged(source.in_region(5), end_of_pass=True))
    plain += [source.workload() for _ in range(3)]
    plain += [source.in_region(index, 8) for index in range(10)]
    streams.append(Stream("flushes", plain, flushes=[0, 10, 15, 15, 19, 26, 29, 39]))

    def pending(count, name, special):
        primitives = [source.in_region(index % 16, 8) for index in range(47)]
        primitives.append(source.tagged(source.in_region(10), end_of_pass=True))
        primitives += [source.tagged(tile_rectangle(3, index % 16)) for index in range(128)]
        primitives += [source.workload() for _ in range(count)]
        primitives[-1] = primitives[-1].replace(end_of_pass=True)
        closing = 48 + 128
        if special:
            variants = [(position, [position]) for position in range(closing, closing + 17)]
            return Stream(name, primitives, special=closing, variants=variants)
        return Stream(name, primitives, flushes=[closing + 2])

    streams.append(pending(14, "flush waiting for the swap", False))
    streams.append(pending(24, "flush waiting for the swap, gs_valid held", True))

    flowing = [source.workload() for _ in range(56)]
    flowing[-1] = flowing[-1].replace(end_of_pass=True)
    start = 16
    variants = [(position, [position]) for position in range(start, len(flowing) + 1)]
    streams.append(Stream("flush with gs_valid held", flowing, special=start, variants=variants))

    after = [source.workload() for _ in range(30)]
    after[-1] = after[-1].replace(end_of_pass=True)
    streams.append(Stream("after the flush", after, flushes=[12]))
    return streams


def random_streams(seed, count, length):
    source = Source(seed)
    streams = []
    for number in range(count):
        primitives = []
        while len(primitives) < length:
            primitives.append(source.mixed())
            pick = source.rng.random()
            if pick < 0.008:
                primitives[-1] = primitives[-1].replace(end_of_pass=True)
            elif pick < 0.010:
                region = source.rng.randrange(REGIONS)
                primitives += [source.in_region(region, 4) for _ in range(129)]
        flushes = sorted(source.rng.sample(range(1, len(primitives) - 20), 4))
        streams.append(Stream(f"random {number}", primitives, flushes))
    return streams


def workload_stream(seed, length, pass_ends=()):
    source = Source(seed)
    primitives = [source.workload() for _ in range(length)]
    for index in list(pass_ends) + [length - 1]:
        primitives[index] = primitives[index].replace(end_of_pass=True)
    return Stream("workload", primitives)


def sorted_stream(passes):
    source = Source(37)
    primitives = []
    for _ in range(passes):
        for region in range(REGIONS):
            primitives += [source.in_region(region, 10) for _ in range(16)]
        primitives[-1] = primitives[-1].replace(end_of_pass=True)
    return Stream("sorted by region", primitives)


def reset_streams():
    source = Source(53)
    streams = []
    before = [source.mixed() for _ in range(300)]
    before[150] = before[150].replace(end_of_pass=True)
    streams.append(Stream("before the core reset", before))

    fresh = [source.mixed() for _ in range(150)]
    fresh[-1] = fresh[-1].replace(end_of_pass=True)
    streams.append(Stream("after the core reset", fresh))

    through = random_streams(59, 1, 400)[0]
    through.name = "through AHB resets"
    through.flushes = []
    streams.append(through)

    maybe = [source.workload() for _ in range(50)]
    maybe[-1] = maybe[-1].replace(end_of_pass=True)
    streams.append(Stream("flush cut by hresetn", maybe, special=30, variants=[(0, []), (1, [30])]))

    final = [source.workload() for _ in range(40)]
    final[-1] = final[-1].replace(end_of_pass=True)
    streams.append(Stream("after the AHB reset", final))
    return streams


def register_streams():
    source = Source(61)
    counted = [source.mixed() for _ in range(90)]
    counted[40] = counted[40].replace(end_of_pass=True)
    busy = [source.workload() for _ in range(300)]
    busy[-1] = busy[-1].replace(end_of_pass=True)
    later = [source.workload() for _ in range(60)]
    later[-1] = later[-1].replace(end_of_pass=True)
    return [Stream("counted", counted), Stream("counter writes", busy),
            Stream("no reset before", later, reset_before=False)]


def arbitration_streams():
    source = Source(31)

    def one_entry_regions():
        singles = [source.in_region(region) for region in range(REGIONS)]
        singles[-1] = singles[-1].replace(end_of_pass=True)
        return singles

    def whole_window(count):
        window = [rectangle(0, 511, 0, 511, source.tag()) for _ in range(count)]
        window[-1] = window[-1].replace(end_of_pass=True)
        return window

    return [Stream("one-entry regions, then whole-window primitives", one_entry_regions() + whole_window(40)),
            Stream("one-entry regions read during whole-window appends", one_entry_regions() + whole_window(60),
                   reset_before=False)]


CASES = {
    "directed": lambda: directed_streams(),
    "flush": lambda: flush_streams(),
    "random": lambda: random_streams(71, 2, 400),
    "workload": lambda: [workload_stream(83, 900)],
    "sorted": lambda: [sorted_stream(2)],
    "latency": lambda: [workload_stream(89, 320, (99, 199))],
    "resets": lambda: reset_streams(),
    "registers": lambda: register_streams(),
    "arbitration": lambda: arbitration_streams(),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="tests/cases", help="folder for the .hex files")
    args = parser.parse_args()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    for name, build in CASES.items():
        words = write_case(folder / f"{name}.hex", build())
        print(f"{name}.hex: {words} words")


if __name__ == "__main__":
    main()
