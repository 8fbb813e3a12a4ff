#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py
# Test cases and expected stamps from the model
# ------------------------------------------------------------------------------

import os
import random
import sys

import rast_model as model
from rast_model import Config, Setup, Triangle

TRIANGLE_DIGITS = 28
REGISTER_DIGITS = 8
RECORD_DIGITS   = 20
GENERATED       = ("triangles.hex", "broadcast.hex", "config_", "readback_", "expect_",
                   "summary_")


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def fixed(pixels):
    value = pixels * 16
    if value != int(value):
        raise ValueError("%r is not a multiple of 1/16 pixel" % pixels)
    return int(value)


def raw_view_word(x_units, y_units):
    return (model.pack_signed(y_units, 16) << 16) | model.pack_signed(x_units, 16)


def view_word(x_pixels, y_pixels):
    return raw_view_word(fixed(x_pixels), fixed(y_pixels))


def shape(points, tag, view_mask):
    coordinates = []
    for x, y in points:
        coordinates += [fixed(x), fixed(y)]
    return Triangle(*coordinates, tag & 0x3FF, view_mask)


def units_shape(points, tag, view_mask):
    coordinates = [value for point in points for value in point]
    return Triangle(*coordinates, tag & 0x3FF, view_mask)


def kite(block_x, block_y, variant, tag, view_mask):
    corners = [[(0, 0), (8, 4), (4, 8)],
               [(8, 0), (0, 4), (4, 8)],
               [(0, 8), (8, 4), (4, 0)],
               [(8, 8), (4, 0), (0, 4)]][variant]
    return shape([(8 * block_x + x, 8 * block_y + y) for x, y in corners], tag, view_mask)


def clamp(value):
    return min(max(value, 0), 65535)


# ------------------------------------------------------------------------------
# Writers
# ------------------------------------------------------------------------------

def hex_line(value, digits):
    if value >> (4 * digits):
        raise ValueError("%X does not fit %d digits" % (value, digits))
    return "%0*X" % (digits, value)


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(root, name, triangles, configs, phases=()):
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    for entry in os.listdir(directory):
        if entry.startswith(GENERATED):
            os.remove(os.path.join(directory, entry))

    write_lines(os.path.join(directory, "triangles.hex"),
                [hex_line(len(triangles), TRIANGLE_DIGITS)]
                + [hex_line(model.triangle_word(triangle), TRIANGLE_DIGITS)
                   for triangle in triangles])

    counts = []
    for index, written in enumerate(configs):
        config = Config.from_registers(written[0], written[1], written[2:])
        setups, streams = model.rasterize(triangles, config)
        records = []
        for tile in range(model.TILES):
            for triangle_index, stamp in streams[tile]:
                records.append((triangle_index << 64) | (tile << 48) | model.stamp_word(stamp))
        write_lines(os.path.join(directory, "config_%d.hex" % index),
                    [hex_line(word, REGISTER_DIGITS) for word in written])
        write_lines(os.path.join(directory, "readback_%d.hex" % index),
                    [hex_line(word, REGISTER_DIGITS) for word in config.registers()])
        write_lines(os.path.join(directory, "expect_%d.hex" % index),
                    [hex_line(len(records), RECORD_DIGITS)]
                    + [hex_line(record, RECORD_DIGITS) for record in records])
        phase_lines = [(label, first, last) for label, first, last, phase_config in phases
                       if phase_config == index]
        write_lines(os.path.join(directory, "summary_%d.txt" % index),
                    summary(name, index, written, config, triangles, setups, streams,
                            phase_lines))
        counts.append(len(records))
    return counts


def summary(name, index, written, config, triangles, setups, streams, phases):
    cull_names = ["none", "back-facing", "front-facing", "both"]
    lines = ["Case %s, configuration %d" % (name, index), ""]
    lines.append("Registers written  " + "  ".join(
        "%s %08X" % (label, word) for label, word in
        zip(["CONTROL", "VIEW_SCALE", "VIEW0", "VIEW1", "VIEW2", "VIEW3"], written)))
    lines.append("Views              %d" % config.view_count)
    lines.append("Cull mode          %d (%s)" % (config.cull, cull_names[config.cull]))
    lines.append("")
    lines.append("View  Scale  Offset x (px)  Offset y (px)")
    for view in range(config.view_count):
        offset_x, offset_y = config.offsets[view]
        lines.append("%-4d  1/%-3d  %13.4f  %13.4f" % (view, 1 << config.scales[view],
                                                      offset_x / 16.0, offset_y / 16.0))
    lines.append("")

    culled = [(position, setup.cull_reason) for position, setup in enumerate(setups)
              if setup.culled]
    total = sum(len(stream) for stream in streams)
    lines.append("Triangles          %d (%d culled)" % (len(triangles), len(culled)))
    lines.append("Stamps             %d" % total)
    lines.append("")
    lines.append("Tile  View  Triangles  Stamps")
    for tile in range(model.TILES):
        if not config.tile_active(tile):
            lines.append("%-4d  idle" % tile)
            continue
        taken = sum(1 for setup in setups if setup.tile_mask >> tile & 1)
        lines.append("%-4d  %-4d  %9d  %6d" % (tile, config.tile_view(tile), taken,
                                              len(streams[tile])))
    lines.append("")

    lines.append("Ideal rate, all triangles   %7.1f per 1000 cycles"
                 % model.ideal_throughput(triangles, config))
    for label, first, last in phases:
        rate = model.ideal_throughput(triangles[first:last + 1], config)
        lines.append("Ideal rate, %-15s %7.1f per 1000 cycles (triangles %d to %d)"
                     % (label, rate, first, last))
    lines.append("")

    lines.append("Culled triangles")
    if not culled:
        lines.append("none")
    for position, reason in culled:
        lines.append("%5d  %s" % (position, reason))
    return lines


# ------------------------------------------------------------------------------
# smoke
# ------------------------------------------------------------------------------

def smoke_case():
    triangles = [
        shape([(24, 24), (32, 28), (28, 32)], 0x001, 0x3),
        shape([(40, 10), (52, 14), (44, 22)], 0x002, 0x3),
        shape([(70.5, 40.25), (61, 52), (80.75, 55)], 0x003, 0x1),
        shape([(100, 100), (96, 120), (112, 110)], 0x004, 0x2),
        shape([(30, 60), (39, 60), (30, 69)], 0x3FF, 0xF),
        shape([(120, 20), (140, 30), (126, 44)], 0x000, 0xF),
        shape([(200, 200), (216, 200), (208, 208)], 0x155, 0xF),
        shape([(10, 10), (20, 20), (30, 30)], 0x2AA, 0x3),
    ]
    configs = [
        [0x00000001, 0x00000000, 0, 0, 0, 0],
        [0x00000013, 0x00000024, view_word(0, 0), view_word(-16, 8),
         view_word(40.5, -3.25), view_word(-100, 20)],
    ]
    return triangles, configs, ()


# ------------------------------------------------------------------------------
# workload
# ------------------------------------------------------------------------------

WORKLOAD_PHASE = 600
ORDER_COLUMNS  = 32
ORDER_ROWS     = 8


def workload_case():
    generator = random.Random(1001)
    triangles = []
    for index in range(2 * WORKLOAD_PHASE):
        four_views = index >= WORKLOAD_PHASE
        while True:
            bin_x = generator.randrange(4, 120)
            bin_y = generator.randrange(4, 120)
            if four_views and (bin_x + bin_y) % 2 == index % 2:
                break
            if not four_views and (bin_x + bin_y) % 4 == index % 4:
                break
        block_x = 4 * bin_x + generator.randrange(4)
        block_y = 4 * bin_y + generator.randrange(4)
        triangles.append(kite(block_x, block_y, generator.randrange(4), index,
                              0xF if four_views else 0x3))

    # One triangle per bin in bin-row order, then in bin-column order, named in
    # every view so that both configurations use them.
    ordered = [(bin_x, bin_y) for bin_y in range(ORDER_ROWS) for bin_x in range(ORDER_COLUMNS)]
    ordered += [(bin_x, bin_y) for bin_x in range(ORDER_ROWS) for bin_y in range(ORDER_COLUMNS)]
    for bin_x, bin_y in ordered:
        block_x = 4 * (bin_x + 8) + generator.randrange(4)
        block_y = 4 * (bin_y + 8) + generator.randrange(4)
        triangles.append(kite(block_x, block_y, generator.randrange(4), len(triangles), 0xF))

    configs = [
        [0x00000001, 0x00000000, view_word(0, 0), view_word(32, -64), 0, 0],
        [0x00000003, 0x00000000, view_word(0, 0), view_word(32, 0),
         view_word(-64, 32), view_word(96, -32)],
    ]
    rows_first = 2 * WORKLOAD_PHASE
    columns_first = rows_first + ORDER_COLUMNS * ORDER_ROWS
    columns_last = columns_first + ORDER_COLUMNS * ORDER_ROWS - 1
    phases = [("two views", 0, WORKLOAD_PHASE - 1, 0),
              ("two views, rows", rows_first, columns_first - 1, 0),
              ("two views, columns", columns_first, columns_last, 0),
              ("four views", WORKLOAD_PHASE, 2 * WORKLOAD_PHASE - 1, 1),
              ("four views, rows", rows_first, columns_first - 1, 1),
              ("four views, columns", columns_first, columns_last, 1)]

    # Every benchmark triangle takes one tile per view and four stamps there. The
    # random phases visit the tiles of each view in turn, and the ordered phases
    # give every tile of a view the same number of triangles.
    for label, first, last, index in phases:
        written = configs[index]
        config = Config.from_registers(written[0], written[1], written[2:])
        share = 4 if config.view_count == 2 else 2
        history = [[] for _ in range(config.view_count)]
        for position in range(first, last + 1):
            setup = Setup(triangles[position], config)
            for view in range(config.view_count):
                tiles = [tile for tile in range(model.TILES)
                         if setup.tile_mask >> tile & 1 and config.tile_view(tile) == view]
                if len(tiles) != 1:
                    raise AssertionError("workload triangle %d view %d tiles %r"
                                         % (position, view, tiles))
                if len(model.tile_stamps(setup, config, tiles[0])) != 4:
                    raise AssertionError("workload triangle %d not four stamps" % position)
                history[view].append(tiles[0])
                if "," in label:
                    continue
                recent = history[view][-share - 1:]
                if len(recent) > share and (recent[0] != recent[-1]
                                            or len(set(recent[1:])) != share):
                    raise AssertionError("workload triangle %d out of turn" % position)
        for view, tiles in enumerate(history):
            counts = [tiles.count(tile) for tile in set(tiles)]
            if len(counts) != share or len(set(counts)) != 1:
                raise AssertionError("workload phase %s view %d tile counts %r"
                                     % (label, view, counts))
    return triangles, configs, phases


# ------------------------------------------------------------------------------
# random
# ------------------------------------------------------------------------------

def random_case():
    generator = random.Random(2002)
    triangles = []
    for index in range(240):
        kind = generator.random()
        if kind < 0.70:
            extent = generator.randrange(16, 14 * 16)
        elif kind < 0.90:
            extent = generator.randrange(14 * 16, 44 * 16)
        else:
            extent = generator.randrange(44 * 16, 100 * 16)
        if generator.random() < 0.8:
            base_x = generator.randrange(0, 560 * 16)
            base_y = generator.randrange(0, 560 * 16)
        else:
            base_x = generator.randrange(0, 65536 - extent)
            base_y = generator.randrange(0, 65536 - extent)
        tall = generator.random() < 0.15
        width = max(extent // 5, 24) if tall else extent
        points = [(clamp(base_x + generator.randrange(width)),
                   clamp(base_y + generator.randrange(extent))) for _ in range(3)]
        view_mask = generator.choice([1, 2, 3, 3, 3, 3, 5, 7, 0xF, 0xC, 0])
        triangles.append(units_shape(points, generator.randrange(1024), view_mask))

    configs = [
        [0x00000001, 0x00000004, view_word(37.5625, -12.25), view_word(100, 60.5), 0, 0],
        [0x00000001, 0x00000000, 0, 0, 0, 0],
    ]
    return triangles, configs, ()


# ------------------------------------------------------------------------------
# views
# ------------------------------------------------------------------------------

def views_case():
    generator = random.Random(3003)
    triangles = []

    def add(points, view_mask=0xF):
        triangles.append(shape(points, len(triangles), view_mask))

    def add_units(points, view_mask=0xF):
        triangles.append(units_shape(points, len(triangles), view_mask))

    # view edges
    add([(0, 0), (20, 0), (0, 14)])
    add([(0, 0), (0, 18), (12, 9)])
    add_units([(65535, 65535), (65535 - 16 * 20, 65535), (65535, 65535 - 16 * 16)])
    add_units([(65535, 0), (65535, 16 * 22), (65535 - 16 * 12, 16 * 6)])
    add_units([(0, 65535), (16 * 18, 65535), (0, 65535 - 16 * 15)])
    add_units([(65527, 65527), (65535, 65527), (65527, 65535)])
    add([(2040, 0), (2100, 0), (2070, 6)])
    add([(0, 3000), (5, 3020), (0, 3040)])

    # degenerate
    add([(100, 100), (110, 110), (120, 120)])
    add([(300, 40), (300, 40), (340, 90)])
    add([(512, 512), (512, 512), (512, 512)])
    add_units([(0, 0), (65535, 65535), (32767, 32767)])

    # back-facing and their front-facing twins
    for index in range(6):
        x = 40 + 150 * index
        y = 300 + 37 * index
        add([(x, y), (x + 6 + 2 * index, y + 10), (x + 14, y + 1)])
        add([(x + 20, y), (x + 34, y + 1), (x + 26 + 2 * index, y + 10)])

    # no pixel centre covered
    add_units([(9, 9), (23, 9), (9, 23)])
    add_units([(16 * 600 + 1, 16 * 700 + 1), (16 * 600 + 14, 16 * 700 + 1),
               (16 * 600 + 1, 16 * 700 + 14)])
    add_units([(16 * 700 + 17, 16 * 700 + 17), (16 * 700 + 30, 16 * 700 + 17),
               (16 * 700 + 17, 16 * 700 + 30)])
    add_units([(16 * 800, 16 * 800 + 9), (16 * 860, 16 * 800 + 10), (16 * 800, 16 * 800 + 11)])

    # several block rows in one bin
    add([(66, 64.5), (72, 64), (70, 95.5)])
    add([(97, 96), (127.5, 100), (100, 127)])
    add([(3500, 1600), (3504, 1631), (3499, 1630)])
    add([(2050.25, 2080.75), (2056, 2111), (2051, 2110)])

    # across the view edges of each configuration
    for x, y in ((202, 900), (1024, 1500), (2048, 2600), (3000, 2048), (2048, 2048),
                 (2500, 500), (3972, 1200), (3972, 4095)):
        add([(x - 9, y - 7), (x + 6, y - 3), (x - 2, min(y + 10, 4095.9375))])
        add([(x - 1.5, y - 20), (x + 2.25, y - 18), (x + 0.5, min(y + 17, 4095.9375))])

    # scattered small and medium triangles
    for index in range(100):
        extent = 16 * generator.choice([3, 5, 8, 12, 20, 28, 40, 64])
        base_x = generator.randrange(0, 65536 - extent)
        base_y = generator.randrange(0, 65536 - extent)
        points = [(base_x + generator.randrange(extent), base_y + generator.randrange(extent))
                  for _ in range(3)]
        add_units(points, generator.choice([1, 2, 4, 8, 3, 12, 0xF, 0xF, 0xF]))

    configs = [
        [0x00000000, 0x00000001, view_word(-100.5, -20.25), 0x12345678, 0x9ABCDEF0,
         0x0F0F0F0F],
        [0x00000011, 0x00000002, view_word(2000, 1000.5), raw_view_word(-32768, -8000),
         0, 0],
        [0x00000022, 0x0000000D, view_word(-3.5, 7.25), raw_view_word(32767, 32767),
         view_word(123.4375, -0.0625), view_word(1, 1)],
        [0x000000C3, 0x000000E4, raw_view_word(-32768, -32768), view_word(-512, 256),
         raw_view_word(32767, 0), view_word(8, 8)],
        [0x00000033, 0x00000000, 0, 0, 0, 0],
    ]
    return triangles, configs, ()


# ------------------------------------------------------------------------------
# reviewcases
# ------------------------------------------------------------------------------

def review_case():
    triangles = []

    def add(points, view_mask):
        triangles.append(shape(points, len(triangles), view_mask))
        return len(triangles) - 1

    # DR-3
    benchmark = add([(24, 24), (32, 28), (28, 32)], 0xF)
    add([(1024, 512), (1032, 516), (1028, 520)], 0xF)

    # DR-2
    add([(1000, 600), (1016, 600), (1000, 616)], 0xF)
    add([(3900, 3700), (3916, 3716), (3900, 3716)], 0xF)
    add([(4000, 100), (4016, 108), (4004, 116)], 0x3)
    add([(100, 4000), (116, 4006), (108, 4016)], 0x3)
    add([(2040, 2040), (2056, 2044), (2044, 2056)], 0xF)

    # DR-1
    add([(100, 100), (612, 100), (100, 612)], 0x2)
    add([(0, 4095.9375), (4095.9375, 0), (4095.9375, 1.5)], 0x2)
    add([(4060, 4060), (4095.9375, 4070), (4070, 4095.9375)], 0xF)
    add([(0, 4080), (30, 4095.9375), (0, 4095.9375)], 0xF)
    add([(2500, 2600), (3011, 2620), (2520, 2622)], 0x2)
    add([(3000, 2000), (3030, 2010), (3004, 2036)], 0xF)

    # DR-4
    for index in range(6):
        x = 98 + 4 * index
        add([(x, 64.5), (x + 3, 64), (x + 1.5, 95.5)], 0x3)
    add([(65, 129), (94, 131), (70, 159)], 0x3)
    add([(200.5, 32), (206, 63.5), (201, 62)], 0x3)

    # DR-5
    for index in range(24):
        x = 260 + (index % 3) * 2
        y = 260 + (index % 4) * 3
        add([(x, y), (x + 14, y + 3), (x + 4, y + 15)], 0x1)

    # DR-16, pixels (8, 0) to (8, 7) of view 0 under configuration 2
    sliver = add([(7.75, 0), (8.25, 0), (8, 8)], 0x1)

    # DR-17, one triangle per bin along a bin row and a bin column
    for bin_x in range(8):
        add([(32 * bin_x + 8, 40), (32 * bin_x + 16, 44), (32 * bin_x + 12, 48)], 0xF)
    for bin_y in range(8):
        add([(200, 32 * bin_y + 8), (208, 32 * bin_y + 12), (204, 32 * bin_y + 16)], 0xF)

    # DR-17, boxes one to four bins wide and several bin rows tall
    for bins in range(1, 5):
        left = 1024 + 160 * bins + 6
        add([(left, 300), (left + 32 * bins - 12, 310), (left + 3, 505)], 0x3)

    configs = [
        [0x00000001, 0x00000008, 0, raw_view_word(32767, 32767), 0, 0],
        [0x00000003, 0x00000098, raw_view_word(-32768, -32768), raw_view_word(32767, 0),
         raw_view_word(32767, -16384), raw_view_word(-8192, -8192)],
        [0x00000000, 0x00000000, raw_view_word(8, 0), 0, 0, 0],
    ]

    config = Config.from_registers(*configs[2][:2], configs[2][2:])
    setup = Setup(triangles[sliver], config)
    pixels = set()
    for tile in range(model.TILES):
        if config.tile_view(tile) == 0:
            for stamp in model.tile_stamps(setup, config, tile):
                pixels.update(model.stamp_pixels(stamp))
    if pixels != {(8, row) for row in range(8)}:
        raise AssertionError("DR-16 triangle covers %r" % sorted(pixels))

    for index, written in enumerate(configs):
        config = Config.from_registers(written[0], written[1], written[2:])
        setup = Setup(triangles[benchmark], config)
        for view in range(config.view_count):
            tiles = [tile for tile in range(model.TILES)
                     if setup.tile_mask >> tile & 1 and config.tile_view(tile) == view]
            if len(tiles) > 1:
                raise AssertionError("benchmark triangle takes tiles %r" % tiles)
    return triangles, configs, ()


# ------------------------------------------------------------------------------
# stall
# ------------------------------------------------------------------------------

# Three triangles in four land in bin (4, 4), which tiles 0 and 4 own in the two
# views. Their sizes vary, so their last stamps reach the queue at varied
# points of a stall. Every tag differs.
def stall_case():
    generator = random.Random(5005)
    triangles = []
    for index in range(180):
        if index % 4 == 3:
            bin_x = 4 * generator.randrange(2, 20) + 1
            bin_y = 4 * generator.randrange(2, 20) + generator.randrange(4)
        else:
            bin_x = 4
            bin_y = 4
        extent = 16 * generator.randrange(4, 28)
        base_x = 16 * 32 * bin_x + generator.randrange(0, 16 * 32 - extent + 1)
        base_y = 16 * 32 * bin_y + generator.randrange(0, 16 * 32 - extent + 1)
        points = [(base_x + generator.randrange(extent + 1),
                   base_y + generator.randrange(extent + 1)) for _ in range(3)]
        triangles.append(units_shape(points, index, 0x3))
    configs = [
        [0x00000001, 0x00000000, 0, 0, 0, 0],
    ]
    return triangles, configs, ()


# ------------------------------------------------------------------------------
# commit
# ------------------------------------------------------------------------------

def commit_case():
    generator = random.Random(4004)
    triangles = []
    for index in range(120):
        extent = generator.randrange(4 * 16, 22 * 16)
        base_x = generator.randrange(0, 700 * 16)
        base_y = generator.randrange(0, 700 * 16)
        points = [(base_x + generator.randrange(extent), base_y + generator.randrange(extent))
                  for _ in range(3)]
        triangles.append(units_shape(points, index, 0xF))
    configs = [
        [0x00000001, 0x00000000, 0, view_word(8, 0), 0, 0],
        [0x00000013, 0x00000064, view_word(-16, -16), view_word(48.5, 0),
         view_word(20, 30.25), view_word(-200, 100)],
    ]
    return triangles, configs, ()


# ------------------------------------------------------------------------------
# directed
# ------------------------------------------------------------------------------

SLIVER_COUNT = 24


# A sliver lies between two pixel centres, right of the last centre of its
# block column, so every block of its walk is rejected and the walker sets
# the pace. Its box is one block wide and sixteen bins tall. The first batch
# starts at block column 3 of its bin and the second at block column 0. Both
# walk the same number of blocks and bins in every tile.
def sliver(left, tag):
    top = 1040
    return shape([(left, top), (left + 0.375, top + 511.5), (left + 0.1875, top + 8)],
                 tag, 0x1)


def directed_case():
    triangles = []

    def add(points, view_mask):
        triangles.append(shape(points, len(triangles), view_mask))
        return len(triangles) - 1

    # View 0 is at half scale and shows canonical x from 3920 pixels. These
    # two lie below canonical row 4000.
    bottom = [add([(3940, 4010), (4004, 4020), (3960, 4090)], 0x1),
              add([(4000.5, 4001), (4010, 4094.5), (3960, 4060)], 0x1)]

    # A1 = 2048 and -2048, so bits 11 to 9 of A1 read 100
    steep = [add([(3930, 300), (4050, 428), (3970, 300)], 0x3),
             add([(3970, 300), (4050, 428), (3930, 300)], 0x3),
             add([(3926, 40), (3970, 168), (3930, 40)], 0x3)]

    # edge 0 across the whole canonical space, so that the blocks of the
    # visible strip lie up to 2^32 outside it
    large = add([(0, 4095.9375), (4095.9375, 0), (0, 0)], 0x1)

    # walk time, one marker stamp after each batch
    shifted = [sliver(32 * 9 + 31.5625, 0x200 + index) for index in range(SLIVER_COUNT)]
    aligned = [sliver(32 * 9 + 7.5625, 0x300 + index) for index in range(SLIVER_COUNT)]
    first_shifted = len(triangles)
    triangles += shifted
    marker_shifted = add([(4, 4), (12, 6), (6, 12)], 0x1)
    first_aligned = len(triangles)
    triangles += aligned
    marker_aligned = add([(4, 4), (12, 6), (6, 12)], 0x1)

    configs = [
        [0x00000001, 0x00000001, view_word(-1960, 100), view_word(-40, 12.5), 0, 0],
        [0x00000001, 0x00000000, 0, 0, 0, 0],
    ]

    half = Config.from_registers(configs[0][0], configs[0][1], configs[0][2:])
    for index in bottom:
        setup = Setup(triangles[index], half)
        if not any(model.tile_stamps(setup, half, tile) for tile in range(4)):
            raise AssertionError("directed triangle %d has no stamps in view 0" % index)
    for index in steep:
        setup = Setup(triangles[index], half)
        if (setup.edges[1].a >> 9) & 7 != 4 or not setup.tile_mask & 1:
            raise AssertionError("directed triangle %d: A1 %d, tile mask %02X"
                                 % (index, setup.edges[1].a, setup.tile_mask))
    setup = Setup(triangles[large], half)
    if not setup.tile_mask & 1:
        raise AssertionError("directed triangle %d misses tile 0" % large)

    full = Config.from_registers(configs[1][0], configs[1][1], configs[1][2:])
    for first, marker in ((first_shifted, marker_shifted), (first_aligned, marker_aligned)):
        for index in range(first, first + SLIVER_COUNT):
            setup = Setup(triangles[index], full)
            walks = [len(model.tile_blocks(setup, full, tile)) for tile in range(4)]
            if walks != [16] * 4 or any(model.tile_stamps(setup, full, tile)
                                        for tile in range(model.TILES)):
                raise AssertionError("sliver %d walks %r" % (index, walks))
        if len(model.tile_stamps(Setup(triangles[marker], full), full, 0)) == 0:
            raise AssertionError("marker %d has no stamp in tile 0" % marker)
    return triangles, configs, ()


# ------------------------------------------------------------------------------
# tile
# ------------------------------------------------------------------------------

BROADCAST_DIGITS = 62
EDGE_OFFSET      = 512


# Setup culls a triangle that no tile takes, but the tile bench still sends
# it, so the word is formed here for every triangle of nonzero area.
def tile_broadcast_word(setup):
    fields = []
    for edge in setup.edges:
        fields += [(model.pack_signed(edge.a, 17), 17), (model.pack_signed(edge.b, 17), 17),
                   (model.pack_signed(edge.c, 33), 33)]
    fields += [(model.pack_unsigned(value, 9), 9) for value in setup.box]
    fields.append((model.pack_unsigned(setup.tag, 10), 10))
    return model.pack_fields(fields)


def write_broadcasts(root, name, triangles):
    words = [tile_broadcast_word(Setup(triangle, Config.reset())) for triangle in triangles]
    write_lines(os.path.join(root, name, "broadcast.hex"),
                [hex_line(len(words), BROADCAST_DIGITS)]
                + [hex_line(word, BROADCAST_DIGITS) for word in words])


# The tile bench sends every triangle to one tile, whatever the tile mask, so
# every view mask is F and nothing is culled but for want of a tile. The
# tile's records are then exactly what it must emit. Three triangles lie past
# the right edge, the bottom edge or both of a full-scale view at offset
# (512, 512) pixels. Their view box there is empty while they cover the
# pixels beyond that edge, and a tile of that view must emit nothing for them.
def tile_case():
    generator = random.Random(6006)
    triangles = []

    def add(points):
        triangles.append(units_shape(points, len(triangles), 0xF))

    # past the view edges
    start = 4096 - EDGE_OFFSET
    beyond = [
        [(start, start - 64), (start + 160, start - 64), (start, start + 96)],
        [(start - 64, start), (start - 64, start + 160), (start + 96, start)],
        [(start, start), (start + 128, start), (start, start + 128)],
    ]
    beyond_stamps = [(1024, 1022), (1022, 1024), (1024, 1024)]
    beyond_index = []

    for index in range(150):
        if index in (3, 70, 146):
            for points in beyond:
                beyond_index.append(len(triangles))
                add([(fixed(x), fixed(y)) for x, y in points])
        kind = generator.random()
        if kind < 0.55:
            extent = generator.randrange(2 * 16, 12 * 16)
        elif kind < 0.85:
            extent = generator.randrange(12 * 16, 40 * 16)
        else:
            extent = generator.randrange(40 * 16, 120 * 16)
        base_x = generator.randrange(0, 600 * 16)
        base_y = generator.randrange(0, 600 * 16)
        while True:
            points = [(base_x + generator.randrange(extent), base_y + generator.randrange(extent))
                      for _ in range(3)]
            if model.doubled_area(units_shape(points, 0, 0xF)) != 0:
                break
        add(points)

    configs = [
        [0x00000000, 0x00000000, view_word(EDGE_OFFSET, EDGE_OFFSET), 0, 0, 0],
        [0x00000001, 0x00000001, view_word(-40.5, 12.25), view_word(EDGE_OFFSET, EDGE_OFFSET),
         0, 0],
        [0x00000003, 0x00000060, view_word(8, -16), view_word(EDGE_OFFSET, EDGE_OFFSET),
         view_word(-60, -30.5), view_word(100, 3.75)],
    ]
    edge_views = [0, 1, 1]

    for index, written in enumerate(configs):
        config = Config.from_registers(written[0], written[1], written[2:])
        for position, triangle in enumerate(triangles):
            setup = Setup(triangle, config)
            if setup.culled and setup.cull_reason != "no tile":
                raise AssertionError("tile triangle %d culled for %s" % (position,
                                                                        setup.cull_reason))
        view = edge_views[index]
        for position, (column, row) in zip(beyond_index, beyond_stamps * 3):
            setup = Setup(triangles[position], config)
            if setup.view_boxes[view] is not None or \
                    not model.stamp_mask(setup, config, view, column, row):
                raise AssertionError("tile triangle %d is not past the edge of view %d"
                                     % (position, view))
    return triangles, configs, ()


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

CASES = [
    ("smoke", smoke_case),
    ("workload", workload_case),
    ("random", random_case),
    ("views", views_case),
    ("reviewcases", review_case),
    ("commit", commit_case),
    ("stall", stall_case),
    ("directed", directed_case),
    ("tile", tile_case),
]

BROADCAST_CASES = ("tile",)


def main(arguments):
    here = os.path.dirname(os.path.abspath(__file__))
    root = arguments[0] if arguments else os.path.join(here, "..", "tests", "cases")
    for name, build in CASES:
        triangles, configs, phases = build()
        counts = write_case(root, name, triangles, configs, phases)
        if name in BROADCAST_CASES:
            write_broadcasts(root, name, triangles)
        print("%-12s %5d triangles  stamps %s" % (name, len(triangles),
                                                  " ".join(str(count) for count in counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
