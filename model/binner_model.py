"""Reference model of the Biratnagar-BIN binner, from its interface specification."""

from dataclasses import dataclass

REGIONS = 16
TILES = 16
REGION_SIZE = 128
TILE_SIZE = 32
LIST_ENTRIES = 128
SLOTS = 256


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Edge:
    a: int
    b: int
    c: int

    def value(self, x, y):
        return self.a * x + self.b * y + self.c

    def rejects(self, x0, y0, size):
        x = x0 + (size - 1 if self.a >= 0 else 0)
        y = y0 + (size - 1 if self.b >= 0 else 0)
        return self.value(x, y) < 0

    def pack(self):
        return (self.a & 0xFFFF) | (self.b & 0xFFFF) << 16 | (self.c & 0xFFFFFFFF) << 32

    @classmethod
    def unpack(cls, word):
        return cls(to_signed(word, 16), to_signed(word >> 16, 16), to_signed(word >> 32, 32))


@dataclass(frozen=True)
class Primitive:
    edges: tuple
    x_min: int
    x_max: int
    y_min: int
    y_max: int
    tag: int = 0
    end_of_pass: bool = False
    reserved: int = 0

    def __post_init__(self):
        assert len(self.edges) == 3
        for edge in self.edges:
            assert -(1 << 15) <= edge.a < 1 << 15 and -(1 << 15) <= edge.b < 1 << 15
            assert -(1 << 31) <= edge.c < 1 << 31
        for bound in (self.x_min, self.x_max, self.y_min, self.y_max):
            assert 0 <= bound < 512
        assert 0 <= self.tag < 1 << 16 and 0 <= self.reserved < 1 << 11

    def pack(self):
        word = 0
        for index, edge in enumerate(self.edges):
            word |= edge.pack() << (64 * index)
        word |= self.x_min << 192 | self.x_max << 201 | self.y_min << 210 | self.y_max << 219
        word |= self.tag << 228 | int(self.end_of_pass) << 244 | self.reserved << 245
        return word

    @classmethod
    def unpack(cls, word):
        def bits(low, width):
            return (word >> low) & ((1 << width) - 1)
        edges = tuple(Edge.unpack(word >> (64 * index)) for index in range(3))
        return cls(edges, bits(192, 9), bits(201, 9), bits(210, 9), bits(219, 9),
                   bits(228, 16), bool(bits(244, 1)), bits(245, 11))

    def replace(self, **changes):
        fields = dict(edges=self.edges, x_min=self.x_min, x_max=self.x_max, y_min=self.y_min,
                      y_max=self.y_max, tag=self.tag, end_of_pass=self.end_of_pass, reserved=self.reserved)
        fields.update(changes)
        return Primitive(**fields)


def region_origin(region):
    return REGION_SIZE * (region & 3), REGION_SIZE * (region >> 2)


def touches(primitive, region):
    x0, y0 = region_origin(region)
    last = REGION_SIZE - 1
    if primitive.x_min > x0 + last or primitive.x_max < x0:
        return False
    if primitive.y_min > y0 + last or primitive.y_max < y0:
        return False
    return not any(edge.rejects(x0, y0, REGION_SIZE) for edge in primitive.edges)


def tile_range(primitive, region):
    x0, y0 = region_origin(region)
    last = REGION_SIZE - 1
    tile_x0 = (max(primitive.x_min, x0) - x0) // TILE_SIZE
    tile_x1 = (min(primitive.x_max, x0 + last) - x0) // TILE_SIZE
    tile_y0 = (max(primitive.y_min, y0) - y0) // TILE_SIZE
    tile_y1 = (min(primitive.y_max, y0 + last) - y0) // TILE_SIZE
    return tile_x0, tile_x1, tile_y0, tile_y1


def tile_mask(primitive, region):
    x0, y0 = region_origin(region)
    tile_x0, tile_x1, tile_y0, tile_y1 = tile_range(primitive, region)
    mask = 0
    for tile in range(TILES):
        column, row = tile & 3, tile >> 2
        if not (tile_x0 <= column <= tile_x1 and tile_y0 <= row <= tile_y1):
            continue
        tile_x, tile_y = x0 + TILE_SIZE * column, y0 + TILE_SIZE * row
        if not any(edge.rejects(tile_x, tile_y, TILE_SIZE) for edge in primitive.edges):
            mask |= 1 << tile
    return mask


def bin_primitive(primitive):
    """Touched regions of a primitive in ascending order, each with its tile mask."""
    return [(region, tile_mask(primitive, region)) for region in range(REGIONS) if touches(primitive, region)]


@dataclass(frozen=True)
class Beat:
    tile_mask: int
    slot: int
    region: int
    tag: int
    buffer: int
    end_of_region: bool = False
    end_of_buffer: bool = False
    end_of_pass: bool = False

    def pack(self):
        return (self.tile_mask | self.slot << 16 | self.region << 24 | self.tag << 28 | self.buffer << 44
                | int(self.end_of_region) << 45 | int(self.end_of_buffer) << 46 | int(self.end_of_pass) << 47)

    @classmethod
    def unpack(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 0xFF, (word >> 24) & 0xF, (word >> 28) & 0xFFFF,
                   (word >> 44) & 1, bool(word >> 45 & 1), bool(word >> 46 & 1), bool(word >> 47 & 1))


@dataclass
class ClosedBuffer:
    index: int
    end_of_pass: bool
    lists: dict
    slots: int

    @property
    def marker(self):
        return not self.lists

    def region_beats(self, region):
        """One region's beats in order, end_of_region on the last and the buffer flags clear."""
        entries = self.lists[region]
        return [Beat(mask, slot, region, tag, self.index, position == len(entries) - 1)
                for position, (slot, mask, tag) in enumerate(entries)]

    def beats(self, region_order=None):
        """The buffer as sent for one region order, ascending unless given."""
        if self.marker:
            return [Beat(0, 0, 0, 0, self.index, False, True, self.end_of_pass)]
        order = sorted(self.lists) if region_order is None else list(region_order)
        assert sorted(order) == sorted(self.lists)
        sent = [beat for region in order for beat in self.region_beats(region)]
        last = sent[-1]
        sent[-1] = Beat(last.tile_mask, last.slot, last.region, last.tag, last.buffer, True, True,
                        self.end_of_pass)
        return sent


@dataclass
class Counters:
    primitives: int = 0
    culled: int = 0
    entries: int = 0
    buffers: int = 0


class Binner:
    """Buffer state of the block, advanced by one accepted primitive or flush at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.open_index = 0
        self.closed = []
        self.counters = Counters()
        self._empty_open_buffer()

    def _empty_open_buffer(self):
        self.slots = 0
        self.lists = {}

    def _close(self, end_of_pass):
        self.closed.append(ClosedBuffer(self.open_index, end_of_pass, self.lists, self.slots))
        self.counters.buffers += 1
        self.open_index ^= 1
        self._empty_open_buffer()

    def accept(self, primitive):
        self.counters.primitives += 1
        touched = bin_primitive(primitive)
        if not touched:
            self.counters.culled += 1
            if primitive.end_of_pass:
                self._close(True)
            return
        slot = self.slots
        self.slots += 1
        list_full = False
        for region, mask in touched:
            entries = self.lists.setdefault(region, [])
            entries.append((slot, mask, primitive.tag))
            self.counters.entries += 1
            list_full |= len(entries) == LIST_ENTRIES
        if list_full or slot == SLOTS - 1 or primitive.end_of_pass:
            self._close(primitive.end_of_pass)

    def flush(self):
        if self.slots:
            self._close(False)

    def take_closed(self):
        closed, self.closed = self.closed, []
        return closed


def run(events, binner=None):
    """Buffers closed by a sequence of Primitive objects and "flush" strings."""
    binner = binner or Binner()
    for event in events:
        if event == "flush":
            binner.flush()
        else:
            binner.accept(event)
    return binner.take_closed()
