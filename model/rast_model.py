# ------------------------------------------------------------------------------
# rast_model.py
# Bit-exact reference model of the multiview rasterizer
# ------------------------------------------------------------------------------

from collections import namedtuple

# ------------------------------------------------------------------------------
# Sizes and register map
# ------------------------------------------------------------------------------

TILES          = 8
VIEWS          = 4
VIEW_PIXELS    = 4096
SUBPIXELS      = 16
BLOCK_PIXELS   = 8
STAMP_PIXELS   = 4
BLOCK_UNITS    = BLOCK_PIXELS * SUBPIXELS

CONTROL        = 0x000
VIEW_SCALE     = 0x004
VIEW0          = 0x008
VIEW1          = 0x00C
VIEW2          = 0x010
VIEW3          = 0x014
COMMIT         = 0x018
STATUS         = 0x01C

CULL_NONE      = 0
CULL_BACK      = 1
CULL_FRONT     = 2
CULL_BOTH      = 3

TRIANGLE_BITS  = 110
BROADCAST_BITS = 247
BUFFER_BITS    = 256
ENTRY_BITS     = 230
STAMP_BITS     = 48

Triangle  = namedtuple("Triangle", "x0 y0 x1 y1 x2 y2 tag view_mask")
Edge      = namedtuple("Edge", "a b c")
Box       = namedtuple("Box", "first_column last_column first_row last_row")
Stamp     = namedtuple("Stamp", "mask x y tag layer")
Broadcast = namedtuple("Broadcast", "edges box tag tile_mask")
Entry     = namedtuple("Entry", "a0 a1 b0 b1 e0 e1 e2 first_column last_column "
                                "first_row last_row tag scale")


# ------------------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------------------

def ceil_div(numerator, denominator):
    return -((-numerator) // denominator)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def pack_signed(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError("%d does not fit %d signed bits" % (value, width))
    return value & ((1 << width) - 1)


def pack_unsigned(value, width):
    if not 0 <= value < (1 << width):
        raise ValueError("%d does not fit %d unsigned bits" % (value, width))
    return value


def pack_fields(fields):
    word = 0
    position = 0
    for value, width in fields:
        word |= value << position
        position += width
    return word


def unpack_fields(word, widths):
    if word >> sum(widths):
        raise ValueError("word wider than %d bits" % sum(widths))
    values = []
    for width in widths:
        values.append(word & ((1 << width) - 1))
        word >>= width
    return values


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

def stored_value(address, written):
    if address == CONTROL:
        return written & 0x33
    if address == VIEW_SCALE:
        stored = 0
        for view in range(VIEWS):
            scale = (written >> (2 * view)) & 3
            stored |= min(scale, 2) << (2 * view)
        return stored
    if address in (VIEW0, VIEW1, VIEW2, VIEW3):
        return written & 0xFFFFFFFF
    if address == COMMIT:
        return 0
    raise ValueError("no stored value at 0x%03X" % address)


class Config:

    def __init__(self, view_count=2, cull=CULL_NONE, scales=(0, 0, 0, 0),
                 offsets=((0, 0), (0, 0), (0, 0), (0, 0))):
        if view_count not in (1, 2, 3, 4):
            raise ValueError("view count %d" % view_count)
        if cull not in (0, 1, 2, 3):
            raise ValueError("cull mode %d" % cull)
        if len(scales) != VIEWS or any(k not in (0, 1, 2) for k in scales):
            raise ValueError("scales %r" % (scales,))
        if len(offsets) != VIEWS:
            raise ValueError("offsets %r" % (offsets,))
        for offset_x, offset_y in offsets:
            pack_signed(offset_x, 16)
            pack_signed(offset_y, 16)
        self.view_count = view_count
        self.cull = cull
        self.scales = tuple(scales)
        self.offsets = tuple(tuple(offset) for offset in offsets)

    @classmethod
    def from_registers(cls, control, view_scale, view_words):
        control = stored_value(CONTROL, control)
        view_scale = stored_value(VIEW_SCALE, view_scale)
        scales = [(view_scale >> (2 * view)) & 3 for view in range(VIEWS)]
        offsets = [(to_signed(word, 16), to_signed(word >> 16, 16))
                   for word in view_words]
        return cls(view_count=(control & 3) + 1, cull=(control >> 4) & 3,
                   scales=scales, offsets=offsets)

    @classmethod
    def reset(cls):
        return cls.from_registers(0x00000001, 0, [0, 0, 0, 0])

    def registers(self):
        control = (self.view_count - 1) | (self.cull << 4)
        view_scale = 0
        for view in range(VIEWS):
            view_scale |= self.scales[view] << (2 * view)
        words = [control, view_scale]
        for offset_x, offset_y in self.offsets:
            words.append(pack_signed(offset_x, 16) | (pack_signed(offset_y, 16) << 16))
        return words

    def __eq__(self, other):
        return isinstance(other, Config) and self.registers() == other.registers()

    def __repr__(self):
        return "Config(%s)" % ", ".join("%08X" % word for word in self.registers())

    # -- Tile assignment -------------------------------------------------------

    @property
    def mode(self):
        return {1: 0, 2: 1, 3: 2, 4: 2}[self.view_count]

    def tile_view(self, tile):
        if self.view_count == 1:
            return 0
        if self.view_count == 2:
            return tile >> 2
        return tile >> 1

    def tile_slot(self, tile):
        if self.view_count == 1:
            return tile
        if self.view_count == 2:
            return tile & 3
        return tile & 1

    def tile_active(self, tile):
        return self.tile_view(tile) < self.view_count

    def owns_bin(self, tile, bin_x, bin_y):
        slot = self.tile_slot(tile)
        if self.view_count == 1:
            return 4 * (bin_y % 2) + (bin_x % 4) == slot
        if self.view_count == 2:
            return (bin_x + bin_y) % 4 == slot
        return (bin_x + bin_y) % 2 == slot

    def effective_mask(self, view_mask):
        return view_mask & ((1 << self.view_count) - 1)


# ------------------------------------------------------------------------------
# Link triangle
# ------------------------------------------------------------------------------

def triangle_word(triangle):
    return pack_fields([
        (pack_unsigned(triangle.x0, 16), 16),
        (pack_unsigned(triangle.y0, 16), 16),
        (pack_unsigned(triangle.x1, 16), 16),
        (pack_unsigned(triangle.y1, 16), 16),
        (pack_unsigned(triangle.x2, 16), 16),
        (pack_unsigned(triangle.y2, 16), 16),
        (pack_unsigned(triangle.tag, 10), 10),
        (pack_unsigned(triangle.view_mask, 4), 4),
    ])


def triangle_from_word(word):
    return Triangle(*unpack_fields(word & ((1 << TRIANGLE_BITS) - 1),
                                   [16, 16, 16, 16, 16, 16, 10, 4]))


def vertices(triangle):
    return ((triangle.x0, triangle.y0), (triangle.x1, triangle.y1),
            (triangle.x2, triangle.y2))


# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

def edge_coefficients(triangle):
    points = vertices(triangle)
    edges = []
    for k in range(3):
        x_start, y_start = points[k]
        x_end, y_end = points[(k + 1) % 3]
        edges.append(Edge(y_start - y_end, x_end - x_start,
                          x_start * y_end - x_end * y_start))
    return edges


def doubled_area(triangle):
    return sum(edge.c for edge in edge_coefficients(triangle))


def top_left(edge):
    return edge.a > 0 or (edge.a == 0 and edge.b > 0)


def canonical_box(triangle):
    # Blocks that hold any point of the half-open extent [min, max) of the vertices. A
    # sample on the maximum x or y of a triangle is never covered under the top-left rule.
    xs = (triangle.x0, triangle.x1, triangle.x2)
    ys = (triangle.y0, triangle.y1, triangle.y2)
    if max(xs) == min(xs) or max(ys) == min(ys):
        return None
    return Box(min(xs) >> 7, (max(xs) - 1) >> 7, min(ys) >> 7, (max(ys) - 1) >> 7)


def view_span(first_block, last_block, offset, scale):
    first = ceil_div(((BLOCK_UNITS * first_block) >> scale) + offset - 8, 16)
    last = ceil_div(((BLOCK_UNITS * (last_block + 1)) >> scale) + offset - 8, 16) - 1
    first = max(first, 0)
    last = min(last, VIEW_PIXELS - 1)
    if last < first:
        return None
    return first >> 3, last >> 3


def view_box(box, config, view):
    offset_x, offset_y = config.offsets[view]
    scale = config.scales[view]
    columns = view_span(box.first_column, box.last_column, offset_x, scale)
    rows = view_span(box.first_row, box.last_row, offset_y, scale)
    if columns is None or rows is None:
        return None
    return Box(columns[0], columns[1], rows[0], rows[1])


def owns_any_bin(config, tile, blocks):
    # Ownership repeats every 4 bin columns and 4 bin rows, so the corner window decides.
    first_x = blocks.first_column >> 2
    first_y = blocks.first_row >> 2
    last_x = min(blocks.last_column >> 2, first_x + 3)
    last_y = min(blocks.last_row >> 2, first_y + 3)
    for bin_y in range(first_y, last_y + 1):
        for bin_x in range(first_x, last_x + 1):
            if config.owns_bin(tile, bin_x, bin_y):
                return True
    return False


def tile_bins(config, tile, blocks):
    bins = []
    for bin_y in range(blocks.first_row >> 2, (blocks.last_row >> 2) + 1):
        for bin_x in range(blocks.first_column >> 2, (blocks.last_column >> 2) + 1):
            if config.owns_bin(tile, bin_x, bin_y):
                bins.append((bin_x, bin_y))
    return bins


class Setup:

    def __init__(self, triangle, config):
        self.triangle = triangle
        self.tag = triangle.tag
        self.area2 = doubled_area(triangle)
        self.negated = self.area2 < 0
        self.effective_mask = config.effective_mask(triangle.view_mask)
        self.box = canonical_box(triangle)
        self.view_boxes = [None] * VIEWS
        self.tile_mask = 0
        self.cull_reason = None

        edges = edge_coefficients(triangle)
        if self.negated:
            edges = [Edge(-edge.a, -edge.b, -edge.c) for edge in edges]
        self.edges = [edge if top_left(edge) else Edge(edge.a, edge.b, edge.c - 1)
                      for edge in edges]

        if self.effective_mask == 0:
            self.cull_reason = "view mask"
        elif self.area2 == 0:
            self.cull_reason = "zero area"
        elif self.area2 < 0 and config.cull & CULL_BACK:
            self.cull_reason = "back-facing"
        elif self.area2 > 0 and config.cull & CULL_FRONT:
            self.cull_reason = "front-facing"
        else:
            for view in range(config.view_count):
                if self.effective_mask >> view & 1:
                    self.view_boxes[view] = view_box(self.box, config, view)
            for tile in range(TILES):
                blocks = self.view_boxes[config.tile_view(tile)] \
                    if config.tile_active(tile) else None
                if blocks is not None and owns_any_bin(config, tile, blocks):
                    self.tile_mask |= 1 << tile
            if self.tile_mask == 0:
                self.cull_reason = "no tile"

    @property
    def culled(self):
        return self.cull_reason is not None


# ------------------------------------------------------------------------------
# Coverage and walk
# ------------------------------------------------------------------------------

def sample_point(config, view, column, row):
    offset_x, offset_y = config.offsets[view]
    scale = config.scales[view]
    return ((16 * column + 8 - offset_x) << scale, (16 * row + 8 - offset_y) << scale)


def edge_value(edge, x, y):
    return edge.a * x + edge.b * y + edge.c


def covered(edges, x, y):
    return all(edge_value(edge, x, y) >= 0 for edge in edges)


def stamp_mask(setup, config, view, stamp_column, stamp_row):
    mask = 0
    for row in range(STAMP_PIXELS):
        for column in range(STAMP_PIXELS):
            x, y = sample_point(config, view, 4 * stamp_column + column,
                                4 * stamp_row + row)
            if covered(setup.edges, x, y):
                mask |= 1 << (4 * row + column)
    return mask


def tile_blocks(setup, config, tile):
    if not setup.tile_mask >> tile & 1:
        return []
    blocks = setup.view_boxes[config.tile_view(tile)]
    walk = []
    for bin_x, bin_y in tile_bins(config, tile, blocks):
        rows = range(max(4 * bin_y, blocks.first_row), min(4 * bin_y + 3, blocks.last_row) + 1)
        columns = range(max(4 * bin_x, blocks.first_column),
                        min(4 * bin_x + 3, blocks.last_column) + 1)
        for block_row in rows:
            for block_column in columns:
                walk.append((block_column, block_row))
    return walk


def tile_stamps(setup, config, tile):
    view = config.tile_view(tile)
    stamps = []
    for block_column, block_row in tile_blocks(setup, config, tile):
        for stamp_x, stamp_y in ((0, 0), (1, 0), (0, 1), (1, 1)):
            column = 2 * block_column + stamp_x
            row = 2 * block_row + stamp_y
            mask = stamp_mask(setup, config, view, column, row)
            if mask:
                stamps.append(Stamp(mask, column, row, setup.tag, view))
    return stamps


def rasterize(triangles, config):
    setups = [Setup(triangle, config) for triangle in triangles]
    streams = [[] for _ in range(TILES)]
    for index, setup in enumerate(setups):
        for tile in range(TILES):
            for stamp in tile_stamps(setup, config, tile):
                streams[tile].append((index, stamp))
    return setups, streams


def stamp_pixels(stamp):
    for bit in range(16):
        if stamp.mask >> bit & 1:
            yield 4 * stamp.x + (bit & 3), 4 * stamp.y + (bit >> 2)


# ------------------------------------------------------------------------------
# Broadcast and buffer entry
# ------------------------------------------------------------------------------

def broadcast_word(setup):
    if setup.culled:
        raise ValueError("a culled triangle has no broadcast word")
    fields = []
    for edge in setup.edges:
        fields += [(pack_signed(edge.a, 17), 17), (pack_signed(edge.b, 17), 17),
                   (pack_signed(edge.c, 33), 33)]
    fields += [(pack_unsigned(value, 9), 9) for value in setup.box]
    fields.append((pack_unsigned(setup.tag, 10), 10))
    return pack_fields(fields)


def buffer_entry_word(setup):
    return broadcast_word(setup) | (pack_unsigned(setup.tile_mask, 8) << BROADCAST_BITS)


def buffer_entry_fields(word):
    values = unpack_fields(word, [17, 17, 33] * 3 + [9] * 4 + [10, 8, 1])
    if values[-1]:
        raise ValueError("buffer entry bit %d set" % (BUFFER_BITS - 1))
    edges = [Edge(to_signed(values[3 * k], 17), to_signed(values[3 * k + 1], 17),
                  to_signed(values[3 * k + 2], 33)) for k in range(3)]
    return Broadcast(edges, Box(*values[9:13]), values[13], values[14])


# ------------------------------------------------------------------------------
# Register-file entry
# ------------------------------------------------------------------------------

def register_entry(setup, config, tile):
    walk = tile_blocks(setup, config, tile)
    if not walk:
        raise ValueError("tile %d does not take this triangle" % tile)
    view = config.tile_view(tile)
    block_column, block_row = walk[0]
    x, y = sample_point(config, view, 8 * block_column, 8 * block_row)
    values = [edge_value(edge, x, y) for edge in setup.edges]
    blocks = setup.view_boxes[view]
    return Entry(setup.edges[0].a, setup.edges[1].a, setup.edges[0].b, setup.edges[1].b,
                 values[0], values[1], values[2], blocks.first_column, blocks.last_column,
                 blocks.first_row, blocks.last_row, setup.tag, config.scales[view])


def register_entry_word(entry):
    return pack_fields([
        (pack_signed(entry.a0, 17), 17),
        (pack_signed(entry.a1, 17), 17),
        (pack_signed(entry.b0, 17), 17),
        (pack_signed(entry.b1, 17), 17),
        (pack_signed(entry.e0, 38), 38),
        (pack_signed(entry.e1, 38), 38),
        (pack_signed(entry.e2, 38), 38),
        (pack_unsigned(entry.first_column, 9), 9),
        (pack_unsigned(entry.last_column, 9), 9),
        (pack_unsigned(entry.first_row, 9), 9),
        (pack_unsigned(entry.last_row, 9), 9),
        (pack_unsigned(entry.tag, 10), 10),
        (pack_unsigned(entry.scale, 2), 2),
    ])


def register_entry_from_word(word):
    values = unpack_fields(word, [17, 17, 17, 17, 38, 38, 38, 9, 9, 9, 9, 10, 2])
    for index, width in enumerate([17, 17, 17, 17, 38, 38, 38]):
        values[index] = to_signed(values[index], width)
    return Entry(*values)


# ------------------------------------------------------------------------------
# Stamp word
# ------------------------------------------------------------------------------

def stamp_word(stamp):
    return pack_fields([
        (pack_unsigned(stamp.mask, 16), 16),
        (pack_unsigned(stamp.x, 10), 10),
        (pack_unsigned(stamp.y, 10), 10),
        (pack_unsigned(stamp.tag, 10), 10),
        (pack_unsigned(stamp.layer, 2), 2),
    ])


def stamp_from_word(word):
    return Stamp(*unpack_fields(word & ((1 << STAMP_BITS) - 1), [16, 10, 10, 10, 2]))


# ------------------------------------------------------------------------------
# Throughput bound
# ------------------------------------------------------------------------------

def tile_cycles(setup, config, tile):
    walk = tile_blocks(setup, config, tile)
    if not walk:
        return 0
    view = config.tile_view(tile)
    live_blocks = 0
    for block_column, block_row in walk:
        if any(stamp_mask(setup, config, view, 2 * block_column + stamp_x,
                          2 * block_row + stamp_y)
               for stamp_x in (0, 1) for stamp_y in (0, 1)):
            live_blocks += 1
    return max(1, len(walk), 4 * live_blocks)


# One triangle is accepted per cycle, and a tile walks one block and evaluates one
# stamp per cycle. Stalls and pipeline fill are left out, so this is an upper bound.
def ideal_throughput(triangles, config):
    load = [0] * TILES
    for triangle in triangles:
        setup = Setup(triangle, config)
        for tile in range(TILES):
            load[tile] += tile_cycles(setup, config, tile)
    cycles = max([len(triangles)] + load)
    return 1000.0 * len(triangles) / cycles if cycles else 0.0
