# ------------------------------------------------------------------------------
# test_model.py
# Self-test of the rasterizer reference model
# ------------------------------------------------------------------------------

import os
import random
import sys
import tempfile
import unittest
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import rast_model as model
from rast_model import Config, Edge, Box, Triangle, Setup


def single_view(scale=0, offset=(0, 0)):
    return Config(view_count=1, scales=(scale, 0, 0, 0),
                  offsets=(offset, (0, 0), (0, 0), (0, 0)))


def view_pixels(triangle, config, view):
    setup = Setup(triangle, config)
    pixels = set()
    for tile in range(model.TILES):
        if config.tile_active(tile) and config.tile_view(tile) == view:
            for stamp in model.tile_stamps(setup, config, tile):
                pixels.update(model.stamp_pixels(stamp))
    return pixels


def pixel_triangle(points, tag=0, view_mask=0xF):
    coordinates = []
    for x, y in points:
        coordinates += [16 * x, 16 * y]
    return Triangle(*coordinates, tag, view_mask)


# ------------------------------------------------------------------------------
# Float-free brute force, written apart from the model
# ------------------------------------------------------------------------------

def brute_inside(points, point):
    for index in range(3):
        start = points[index]
        end = points[(index + 1) % 3]
        opposite = points[(index + 2) % 3]
        dx = end[0] - start[0]
        dy = end[1] - start[1]
        side = dx * (point[1] - start[1]) - dy * (point[0] - start[0])
        reference = dx * (opposite[1] - start[1]) - dy * (opposite[0] - start[0])
        if side * reference < 0:
            return False
        if side == 0:
            normal = (-dy, dx) if reference > 0 else (dy, -dx)
            if not (normal[0] > 0 or (normal[0] == 0 and normal[1] > 0)):
                return False
    return True


def brute_view_pixels(triangle, config, view):
    points = [(Fraction(x, 16), Fraction(y, 16)) for x, y in model.vertices(triangle)]
    if brute_area(points) == 0:
        return set()

    # view pixels near the vertex extent, tested one by one
    factor = 2 ** config.scales[view]
    spans = []
    for axis in (0, 1):
        offset = Fraction(config.offsets[view][axis], 16)
        low = min(point[axis] for point in points) / factor + offset
        high = max(point[axis] for point in points) / factor + offset
        spans.append((max(int(low) - 2, 0), min(int(high) + 2, 4095)))

    offset_x = Fraction(config.offsets[view][0], 16)
    offset_y = Fraction(config.offsets[view][1], 16)
    pixels = set()
    for column in range(spans[0][0], spans[0][1] + 1):
        for row in range(spans[1][0], spans[1][1] + 1):
            point = ((column + Fraction(1, 2) - offset_x) * factor,
                     (row + Fraction(1, 2) - offset_y) * factor)
            if brute_inside(points, point):
                pixels.add((column, row))
    return pixels


def brute_area(points):
    return ((points[1][0] - points[0][0]) * (points[2][1] - points[0][1])
            - (points[2][0] - points[0][0]) * (points[1][1] - points[0][1]))


# ------------------------------------------------------------------------------
# Setup arithmetic
# ------------------------------------------------------------------------------

class SetupTest(unittest.TestCase):

    triangle = Triangle(16, 32, 80, 48, 48, 112, 7, 1)

    def test_coefficients_by_hand(self):
        self.assertEqual(model.edge_coefficients(self.triangle),
                         [Edge(-16, 64, -1792), Edge(-64, -32, 6656), Edge(80, -32, -256)])
        self.assertEqual(model.doubled_area(self.triangle), 4608)

    def test_fill_rule_bias(self):
        setup = Setup(self.triangle, single_view())
        self.assertFalse(setup.negated)
        self.assertEqual(setup.edges,
                         [Edge(-16, 64, -1793), Edge(-64, -32, 6655), Edge(80, -32, -256)])

    def test_clockwise_negated(self):
        clockwise = Triangle(16, 32, 48, 112, 80, 48, 7, 1)
        setup = Setup(clockwise, single_view())
        self.assertEqual(setup.area2, -4608)
        self.assertTrue(setup.negated)
        self.assertEqual(setup.edges,
                         [Edge(80, -32, -256), Edge(-64, -32, 6655), Edge(-16, 64, -1793)])
        config = single_view()
        self.assertEqual(view_pixels(clockwise, config, 0),
                         view_pixels(self.triangle, config, 0))

    def test_steps_sum_to_zero(self):
        generator = random.Random(11)
        for _ in range(500):
            triangle = Triangle(*[generator.randrange(65536) for _ in range(6)], 0, 1)
            edges = Setup(triangle, single_view()).edges
            self.assertEqual(sum(edge.a for edge in edges), 0)
            self.assertEqual(sum(edge.b for edge in edges), 0)
            for edge in edges:
                model.pack_signed(edge.a, 17)
                model.pack_signed(edge.b, 17)
                model.pack_signed(edge.c, 33)

    def test_extreme_coefficients_fit(self):
        corner = Triangle(65535, 0, 0, 65535, 0, 0, 0, 1)
        setup = Setup(corner, single_view())
        self.assertEqual(setup.edges[0], Edge(-65535, -65535, 65535 * 65535 - 1))
        model.broadcast_word(setup)
        flipped = Triangle(0, 65535, 65535, 0, 65535, 65535, 0, 1)
        model.broadcast_word(Setup(flipped, single_view()))


# ------------------------------------------------------------------------------
# Fill rule
# ------------------------------------------------------------------------------

class FillRuleTest(unittest.TestCase):

    def test_top_and_left_edges_covered(self):
        triangle = Triangle(8, 8, 8 + 64, 8, 8, 8 + 64, 0, 1)
        pixels = view_pixels(triangle, single_view(), 0)
        for column in range(4):
            self.assertIn((column, 0), pixels)
        for row in range(4):
            self.assertIn((0, row), pixels)

    def test_bottom_and_right_edges_not_covered(self):
        triangle = Triangle(8 + 64, 8, 8 + 64, 8 + 64, 8, 8 + 64, 0, 1)
        pixels = view_pixels(triangle, single_view(), 0)
        for column in range(5):
            self.assertNotIn((column, 4), pixels)
        for row in range(5):
            self.assertNotIn((4, row), pixels)
        self.assertEqual(pixels, {(column, row) for column in range(1, 4)
                                  for row in range(1, 4) if column + row >= 4})

    def test_shared_edge_covered_once(self):
        generator = random.Random(5)
        checked = 0
        for pair in range(400):
            offset = (16 * generator.randrange(-40, 40), 16 * generator.randrange(-40, 40)) \
                if pair % 4 == 3 else (0, 0)
            config = single_view(offset=offset)
            triangles, edge_pixels = shared_edge_pair(generator)
            first = view_pixels(triangles[0], config, 0)
            second = view_pixels(triangles[1], config, 0)
            self.assertFalse(first & second)
            for column, row in edge_pixels:
                view_pixel = (column + offset[0] // 16, row + offset[1] // 16)
                if 0 <= view_pixel[0] < 4096 and 0 <= view_pixel[1] < 4096:
                    self.assertIn(view_pixel, first | second)
                    checked += 1
        self.assertGreater(checked, 1000)

    def test_shared_edge_never_covered_twice_in_scaled_views(self):
        generator = random.Random(9)
        for _ in range(150):
            config = single_view(scale=generator.randrange(3),
                                 offset=(generator.randrange(-800, 800),
                                         generator.randrange(-800, 800)))
            triangles, _ = shared_edge_pair(generator)
            first = view_pixels(triangles[0], config, 0)
            second = view_pixels(triangles[1], config, 0)
            self.assertFalse(first & second)


def shared_edge_pair(generator):
    while True:
        column = generator.randrange(16, 4000)
        row = generator.randrange(16, 4000)
        step_x = generator.randrange(-4, 5)
        step_y = generator.randrange(-4, 5)
        length = generator.randrange(2, 8)
        if (step_x, step_y) == (0, 0):
            continue
        end = (column + length * step_x, row + length * step_y)
        if not (0 <= end[0] < 4095 and 0 <= end[1] < 4095):
            continue
        start_point = (16 * column + 8, 16 * row + 8)
        end_point = (16 * end[0] + 8, 16 * end[1] + 8)
        others = [(start_point[0] + generator.randrange(-600, 600),
                   start_point[1] + generator.randrange(-600, 600)) for _ in range(2)]
        if not all(0 <= value < 65536 for point in others for value in point):
            continue
        sides = [(end_point[0] - start_point[0]) * (point[1] - start_point[1])
                 - (end_point[1] - start_point[1]) * (point[0] - start_point[0])
                 for point in others]
        if sides[0] * sides[1] >= 0:
            continue
        first = [start_point, end_point, others[0]]
        second = [end_point, start_point, others[1]]
        generator.shuffle(first)
        generator.shuffle(second)
        triangles = [Triangle(*(value for point in points for value in point), 0, 1)
                     for points in (first, second)]
        edge_pixels = [(column + t * step_x, row + t * step_y) for t in range(1, length)]
        return triangles, edge_pixels


# ------------------------------------------------------------------------------
# Culling
# ------------------------------------------------------------------------------

class CullTest(unittest.TestCase):

    front = Triangle(16, 32, 80, 48, 48, 112, 0, 3)
    back = Triangle(16, 32, 48, 112, 80, 48, 0, 3)

    def reason(self, triangle, cull=0, view_count=2):
        return Setup(triangle, Config(view_count=view_count, cull=cull)).cull_reason

    def test_cull_modes(self):
        self.assertIsNone(self.reason(self.front, 0))
        self.assertIsNone(self.reason(self.back, 0))
        self.assertIsNone(self.reason(self.front, 1))
        self.assertEqual(self.reason(self.back, 1), "back-facing")
        self.assertEqual(self.reason(self.front, 2), "front-facing")
        self.assertIsNone(self.reason(self.back, 2))
        self.assertEqual(self.reason(self.front, 3), "front-facing")
        self.assertEqual(self.reason(self.back, 3), "back-facing")

    def test_zero_area(self):
        collinear = Triangle(0, 0, 160, 160, 320, 320, 0, 1)
        repeated = Triangle(100, 200, 100, 200, 900, 40, 0, 1)
        point = Triangle(500, 500, 500, 500, 500, 500, 0, 1)
        for triangle in (collinear, repeated, point):
            self.assertEqual(self.reason(triangle), "zero area")

    def test_view_mask_before_area(self):
        unnamed = self.front._replace(view_mask=0b1100)
        self.assertEqual(self.reason(unnamed), "view mask")
        self.assertIsNone(self.reason(unnamed, view_count=3))
        collinear = Triangle(0, 0, 160, 160, 320, 320, 0, 0)
        self.assertEqual(self.reason(collinear), "view mask")

    def test_no_pixel_centre(self):
        # No canonical pixel centre inside: not culled, and nothing covered at full scale
        between = Triangle(9, 9, 23, 9, 9, 23, 0, 1)
        self.assertIsNone(self.reason(between))
        self.assertEqual(view_pixels(between, Config(view_count=2), 0), set())
        corner = Triangle(17, 17, 30, 17, 17, 30, 0, 1)
        self.assertIsNone(self.reason(corner))
        self.assertEqual(view_pixels(corner, Config(view_count=2), 0), set())

    def test_sliver_between_centres_covered_in_offset_view(self):
        # A sliver between canonical pixel centres covers a sample of a view whose
        # offset is not a whole pixel.
        sliver = Triangle(121, 0, 127, 0, 121, 400, 0, 1)
        config = single_view(offset=(-1, 0))
        self.assertIsNone(self.reason(sliver, view_count=1))
        produced = view_pixels(sliver, config, 0)
        self.assertTrue(produced)
        self.assertEqual(produced, brute_view_pixels(sliver, config, 0))

    def test_box_outside_every_named_view(self):
        config = Config(view_count=2, offsets=((-32768, 0), (0, 0), (0, 0), (0, 0)))
        left = pixel_triangle([(10, 10), (40, 10), (10, 40)], view_mask=1)
        self.assertEqual(Setup(left, config).cull_reason, "no tile")
        self.assertIsNone(Setup(left._replace(view_mask=3), config).cull_reason)


# ------------------------------------------------------------------------------
# Box rule and tile mask
# ------------------------------------------------------------------------------

class BoxTest(unittest.TestCase):

    benchmark = pixel_triangle([(24, 24), (32, 28), (28, 32)])

    def test_benchmark_triangle_box(self):
        self.assertEqual(model.canonical_box(self.benchmark), Box(3, 3, 3, 3))

    def test_benchmark_triangle_one_tile_per_view(self):
        two = Setup(self.benchmark, Config(view_count=2))
        self.assertEqual(two.tile_mask, 0b00010001)
        four = Setup(self.benchmark, Config(view_count=4))
        self.assertEqual(four.tile_mask, 0b01010101)
        shifted = Config(view_count=4, offsets=((0, 0), (512, 0), (0, 512), (512, 512)))
        self.assertEqual(Setup(self.benchmark, shifted).tile_mask, 0b01101001)
        one = Setup(self.benchmark, Config(view_count=1))
        self.assertEqual(one.tile_mask, 0b00000001)
        stamps = model.tile_stamps(two, Config(view_count=2), 0)
        self.assertEqual([(stamp.x, stamp.y) for stamp in stamps],
                         [(6, 6), (7, 6), (6, 7), (7, 7)])

    def test_box_edges(self):
        self.assertEqual(model.canonical_box(Triangle(8, 8, 24, 8, 8, 24, 0, 1)), Box(0, 0, 0, 0))
        self.assertEqual(model.canonical_box(Triangle(120, 8, 136, 8, 120, 129, 0, 1)),
                         Box(0, 1, 0, 1))
        self.assertEqual(model.canonical_box(Triangle(0, 0, 128, 0, 0, 128, 0, 1)),
                         Box(0, 0, 0, 0))
        self.assertEqual(model.canonical_box(Triangle(0, 0, 65535, 0, 0, 65535, 0, 1)),
                         Box(0, 511, 0, 511))
        self.assertIsNone(model.canonical_box(Triangle(5, 5, 5, 90, 5, 200, 0, 1)))

    def test_view_box_full_scale_block_offset(self):
        box = Box(10, 12, 20, 20)
        config = Config(view_count=2, offsets=((0, 0), (-256, 384), (0, 0), (0, 0)))
        self.assertEqual(model.view_box(box, config, 0), box)
        self.assertEqual(model.view_box(box, config, 1), Box(8, 10, 23, 23))

    def test_view_box_widened(self):
        box = Box(10, 12, 20, 20)
        half = Config(view_count=2, scales=(1, 2, 0, 0), offsets=((0, 0), (-24, 40), (0, 0), (0, 0)))
        self.assertEqual(model.view_box(box, half, 0), Box(5, 6, 10, 10))
        self.assertEqual(model.view_box(box, half, 1), Box(2, 2, 5, 5))

    def test_view_box_clipped(self):
        box = Box(0, 511, 0, 511)
        config = Config(view_count=2, scales=(2, 0, 0, 0),
                        offsets=((32767, 0), (-32768, 32767), (0, 0), (0, 0)))
        self.assertEqual(model.view_box(box, config, 0), Box(256, 383, 0, 127))
        self.assertEqual(model.view_box(box, config, 1), Box(0, 255, 256, 511))
        for offset in ((-32768, 0), (0, -32768)):
            gone = Config(view_count=1, scales=(2, 0, 0, 0),
                          offsets=(offset, (0, 0), (0, 0), (0, 0)))
            self.assertIsNone(model.view_box(box, gone, 0))

    def test_tile_mask_by_ownership(self):
        generator = random.Random(21)
        for _ in range(300):
            config = random_config(generator)
            triangle = random_triangle(generator, 4000)
            setup = Setup(triangle, config)
            for tile in range(model.TILES):
                view = config.tile_view(tile)
                expected = False
                if config.tile_active(tile) and setup.effective_mask >> view & 1 \
                        and setup.cull_reason in (None, "no tile"):
                    blocks = model.view_box(setup.box, config, view)
                    if blocks is not None:
                        expected = any(config.owns_bin(tile, block_x >> 2, block_y >> 2)
                                       for block_x in range(blocks.first_column,
                                                            blocks.last_column + 1)
                                       for block_y in range(blocks.first_row,
                                                            blocks.last_row + 1))
                self.assertEqual(bool(setup.tile_mask >> tile & 1), expected)


def random_config(generator):
    view_count = generator.choice([1, 2, 3, 4])
    scales = [generator.randrange(3) for _ in range(4)]
    offsets = [(generator.randrange(-4000, 4000), generator.randrange(-4000, 4000))
               for _ in range(4)]
    return Config(view_count=view_count, scales=scales, offsets=offsets)


def random_triangle(generator, spread, tag=0):
    base_x = generator.randrange(0, 65536 - spread)
    base_y = generator.randrange(0, 65536 - spread)
    coordinates = []
    for _ in range(3):
        coordinates += [base_x + generator.randrange(spread), base_y + generator.randrange(spread)]
    return Triangle(*coordinates, tag, generator.randrange(1, 16))


# ------------------------------------------------------------------------------
# View transform against brute force
# ------------------------------------------------------------------------------

class ViewTest(unittest.TestCase):

    def test_scaled_views_against_brute_force(self):
        generator = random.Random(13)
        checked = 0
        for trial in range(80):
            scale = 1 + trial % 2
            spread = generator.choice([40, 200, 1200])
            triangle = random_triangle(generator, spread)._replace(view_mask=3)
            reach_x = (min(triangle.x0, triangle.x1, triangle.x2) >> scale) + 64
            reach_y = (min(triangle.y0, triangle.y1, triangle.y2) >> scale) + 64
            offsets = [(-generator.randrange(min(reach_x, 32768)),
                        -generator.randrange(min(reach_y, 32768))),
                       (generator.randrange(-600, 600), generator.randrange(-600, 600)),
                       (0, 0), (0, 0)]
            config = Config(view_count=2, scales=(scale, 3 - scale, 0, 0), offsets=offsets)
            for view in (0, 1):
                expected = brute_view_pixels(triangle, config, view)
                self.assertEqual(view_pixels(triangle, config, view), expected)
                checked += len(expected)
        self.assertGreater(checked, 3000)

    def test_view_near_origin_against_brute_force(self):
        generator = random.Random(17)
        for trial in range(90):
            scale = trial % 3
            config = single_view(scale=scale,
                                 offset=(generator.randrange(-200, 200),
                                         generator.randrange(-200, 200)))
            triangle = Triangle(*[generator.randrange(0, 600) for _ in range(6)], 0, 1)
            self.assertEqual(view_pixels(triangle, config, 0),
                             brute_view_pixels(triangle, config, 0))

    def test_edges_on_samples_against_brute_force(self):
        generator = random.Random(19)
        checked = 0
        for trial in range(150):
            scale = trial % 3
            config = single_view(scale=scale,
                                 offset=(generator.randrange(-300, 300),
                                         generator.randrange(-300, 300)))
            while True:
                columns = [generator.randrange(20, 60) for _ in range(2)]
                rows = [generator.randrange(20, 60) for _ in range(2)]
                corners = [model.sample_point(config, 0, columns[0], rows[0]),
                           model.sample_point(config, 0, columns[1], rows[0]),
                           model.sample_point(config, 0, columns[trial % 2], rows[1])]
                if all(0 <= value < 65536 for corner in corners for value in corner):
                    break
            generator.shuffle(corners)
            triangle = Triangle(*(value for corner in corners for value in corner), 0, 1)
            expected = brute_view_pixels(triangle, config, 0)
            self.assertEqual(view_pixels(triangle, config, 0), expected)
            checked += len(expected)
        self.assertGreater(checked, 3000)

    def test_off_grid_sample_produced(self):
        # A sample off the canonical grid near the box edge is produced
        triangle = Triangle(1925, 1945, 1863, 1873, 1905, 1898, 0, 1)
        config = single_view(offset=(7, 39))
        self.assertTrue(model.covered(Setup(triangle, config).edges,
                                      *model.sample_point(config, 0, 120, 123)))
        self.assertIn((120, 123), view_pixels(triangle, config, 0))

    def test_sliver_in_half_pixel_offset_view(self):
        # A canonical box of pixel centres holds no centre of this triangle, but
        # view 0 offset by half a pixel samples it in column 8.
        triangle = Triangle(124, 0, 132, 0, 128, 128, 0, 1)
        config = Config(view_count=2, offsets=((8, 0), (0, 0), (0, 0), (0, 0)))
        expected = {(8, row) for row in range(8)}
        self.assertEqual(brute_view_pixels(triangle, config, 0), expected)
        self.assertEqual(view_pixels(triangle, config, 0), expected)

    def test_slivers_in_sub_pixel_offsets_against_brute_force(self):
        slivers = [Triangle(124, 0, 132, 0, 128, 128, 0, 1),
                   Triangle(1000, 2003, 1000, 2013, 1130, 2008, 0, 1),
                   Triangle(3001, 500, 3011, 500, 3006, 530, 0, 1),
                   Triangle(517, 700, 650, 703, 517, 706, 0, 1)]
        checked = 0
        for scale in range(3):
            for offset in range(-16, 17):
                config = single_view(scale=scale, offset=(offset, (5 * offset) % 23 - 11))
                for triangle in slivers:
                    expected = brute_view_pixels(triangle, config, 0)
                    self.assertEqual(view_pixels(triangle, config, 0), expected)
                    checked += len(expected)
        self.assertGreater(checked, 200)

    def test_sample_points(self):
        config = Config(view_count=4, scales=(0, 1, 2, 2),
                        offsets=((0, 0), (-40, 24), (32767, -32768), (0, 0)))
        self.assertEqual(model.sample_point(config, 0, 3, 5), (56, 88))
        self.assertEqual(model.sample_point(config, 1, 3, 5), (192, 128))
        self.assertEqual(model.sample_point(config, 2, 0, 4095), (-131036, 393184))


# ------------------------------------------------------------------------------
# Tiles and walk order
# ------------------------------------------------------------------------------

class WalkTest(unittest.TestCase):

    def test_tiles_partition_view_and_walk_in_order(self):
        generator = random.Random(23)
        for _ in range(120):
            config = random_config(generator)
            triangle = random_triangle(generator, generator.choice([100, 800, 2400]))
            setup = Setup(triangle, config)
            for view in range(config.view_count):
                seen = {}
                for tile in range(model.TILES):
                    if not config.tile_active(tile) or config.tile_view(tile) != view:
                        continue
                    stamps = model.tile_stamps(setup, config, tile)
                    keys = []
                    for stamp in stamps:
                        self.assertEqual(stamp.layer, view)
                        self.assertEqual(stamp.tag, triangle.tag)
                        self.assertNotEqual(stamp.mask, 0)
                        self.assertTrue(config.owns_bin(tile, stamp.x >> 3, stamp.y >> 3))
                        keys.append((stamp.y >> 3, stamp.x >> 3, stamp.y >> 1, stamp.x >> 1,
                                     stamp.y & 1, stamp.x & 1))
                        for pixel in model.stamp_pixels(stamp):
                            self.assertNotIn(pixel, seen)
                            seen[pixel] = tile
                    self.assertEqual(keys, sorted(set(keys)))
                direct = set()
                if setup.tile_mask and setup.view_boxes[view] is not None:
                    blocks = setup.view_boxes[view]
                    for column in range(8 * blocks.first_column, 8 * blocks.last_column + 8):
                        for row in range(8 * blocks.first_row, 8 * blocks.last_row + 8):
                            if model.covered(setup.edges,
                                             *model.sample_point(config, view, column, row)):
                                direct.add((column, row))
                self.assertEqual(set(seen), direct)

    def test_bin_owners_by_hand(self):
        owners = {1: {(0, 0): 0, (3, 0): 3, (5, 1): 5, (2, 3): 6},
                  2: {(0, 0): 0, (1, 0): 1, (0, 1): 1, (3, 5): 0, (4, 2): 2, (2, 3): 1},
                  4: {(0, 0): 0, (1, 0): 1, (1, 1): 0, (2, 5): 1}}
        for view_count, bins in owners.items():
            config = Config(view_count=view_count)
            for (bin_x, bin_y), slot in bins.items():
                tiles = [tile for tile in range(model.TILES)
                         if config.tile_view(tile) == 0 and config.owns_bin(tile, bin_x, bin_y)]
                self.assertEqual(tiles, [slot])
        config = Config(view_count=2)
        triangle = pixel_triangle([(32 + 24, 24), (32 + 32, 28), (32 + 28, 32)])
        self.assertEqual(Setup(triangle, config).tile_mask, 0b00100010)
        triangle = pixel_triangle([(24, 32 + 24), (32, 32 + 28), (28, 32 + 32)])
        self.assertEqual(Setup(triangle, config).tile_mask, 0b00100010)
        triangle = pixel_triangle([(24, 96 + 24), (32, 96 + 28), (28, 96 + 32)])
        self.assertEqual(Setup(triangle, config).tile_mask, 0b10001000)

    def test_tile_mask_against_every_bin(self):
        generator = random.Random(29)
        for _ in range(400):
            config = random_config(generator)
            first_x = generator.randrange(0, 500)
            first_y = generator.randrange(0, 500)
            blocks = Box(first_x, min(first_x + generator.choice([0, 3, 4, 7, 9, 15, 40]), 511),
                         first_y, min(first_y + generator.choice([0, 3, 4, 7, 9, 15, 40]), 511))
            for tile in range(model.TILES):
                if not config.tile_active(tile):
                    continue
                self.assertEqual(model.owns_any_bin(config, tile, blocks),
                                 bool(model.tile_bins(config, tile, blocks)))

    def test_bin_rows_and_columns_spread_over_tiles(self):
        # Four bins in a row or a column go to four different tiles of a view
        for view_count, share in ((2, 4), (4, 2)):
            config = Config(view_count=view_count)
            for start in range(8):
                row = {config.tile_slot(tile) for tile in range(model.TILES)
                       for offset in range(share)
                       if config.tile_view(tile) == 0
                       and config.owns_bin(tile, start + offset, 5)}
                column = {config.tile_slot(tile) for tile in range(model.TILES)
                          for offset in range(share)
                          if config.tile_view(tile) == 0
                          and config.owns_bin(tile, 5, start + offset)}
                self.assertEqual(len(row), share)
                self.assertEqual(len(column), share)

    def test_idle_tiles_with_three_views(self):
        config = Config(view_count=3)
        triangle = pixel_triangle([(0, 0), (300, 0), (0, 300)])
        setup = Setup(triangle, config)
        self.assertEqual(setup.tile_mask, 0b00111111)
        self.assertEqual(config.mode, 2)


# ------------------------------------------------------------------------------
# Entries and words
# ------------------------------------------------------------------------------

class FormatTest(unittest.TestCase):

    def test_register_entry_matches_coverage(self):
        generator = random.Random(29)
        for _ in range(150):
            config = random_config(generator)
            triangle = random_triangle(generator, generator.choice([60, 600]))
            setup = Setup(triangle, config)
            for tile in range(model.TILES):
                if not setup.tile_mask >> tile & 1:
                    continue
                entry = model.register_entry(setup, config, tile)
                word = model.register_entry_word(entry)
                self.assertLess(word, 1 << model.ENTRY_BITS)
                self.assertEqual(model.register_entry_from_word(word), entry)
                first_column, first_row = model.tile_blocks(setup, config, tile)[0]
                steps = [(entry.a0, entry.b0), (entry.a1, entry.b1),
                         (-entry.a0 - entry.a1, -entry.b0 - entry.b1)]
                values = (entry.e0, entry.e1, entry.e2)
                view = config.tile_view(tile)
                shift = 4 + entry.scale
                for stamp in model.tile_stamps(setup, config, tile)[:6]:
                    for column, row in model.stamp_pixels(stamp):
                        x, y = model.sample_point(config, view, column, row)
                        for k in range(3):
                            stepped = values[k] \
                                + (steps[k][0] << shift) * (column - 8 * first_column) \
                                + (steps[k][1] << shift) * (row - 8 * first_row)
                            self.assertEqual(stepped, model.edge_value(setup.edges[k], x, y))

    def test_register_entry_extreme_offsets(self):
        config = Config(view_count=4, scales=(2, 2, 1, 0),
                        offsets=((32767, 32767), (32767, -32768), (-32768, 32767),
                                 (-32768, -32768)))
        for triangle in (Triangle(0, 0, 65535, 0, 0, 65535, 0, 15),
                         Triangle(65535, 65535, 0, 65535, 65535, 0, 0, 15),
                         Triangle(0, 0, 65535, 65535, 65535, 0, 0, 15)):
            setup = Setup(triangle, config)
            self.assertNotEqual(setup.tile_mask, 0)
            for tile in range(model.TILES):
                if setup.tile_mask >> tile & 1:
                    model.register_entry_word(model.register_entry(setup, config, tile))

    def test_register_entry_layout(self):
        entry = model.Entry(-1, 2, -3, 4, -5, 6, -(1 << 37), 1, 2, 3, 511, 0x2AB, 2)
        word = model.register_entry_word(entry)
        self.assertEqual(word & 0x1FFFF, 0x1FFFF)
        self.assertEqual(word >> 17 & 0x1FFFF, 2)
        self.assertEqual(word >> 68 & ((1 << 38) - 1), (1 << 38) - 5)
        self.assertEqual(word >> 144 & ((1 << 38) - 1), 1 << 37)
        self.assertEqual(word >> 209 & 0x1FF, 511)
        self.assertEqual(word >> 218 & 0x3FF, 0x2AB)
        self.assertEqual(word >> 228, 2)
        with self.assertRaises(ValueError):
            model.register_entry_word(entry._replace(e0=1 << 37))

    def test_buffer_entry_layout(self):
        triangle = pixel_triangle([(24, 24), (32, 28), (28, 32)], tag=0x155)
        setup = Setup(triangle, Config(view_count=2))
        word = model.buffer_entry_word(setup)
        self.assertEqual(word >> 247, 0b00010001)
        self.assertEqual(word >> 237 & 0x3FF, 0x155)
        self.assertEqual(word >> 201 & ((1 << 36) - 1), 3 | 3 << 9 | 3 << 18 | 3 << 27)
        self.assertEqual(to_edge(word, 0), setup.edges[0])
        self.assertEqual(to_edge(word, 2), setup.edges[2])
        fields = model.buffer_entry_fields(word)
        self.assertEqual(fields.edges, setup.edges)
        self.assertEqual(fields.box, Box(3, 3, 3, 3))
        self.assertEqual(fields.tile_mask, 0b00010001)

    def test_stamp_and_triangle_words(self):
        stamp = model.Stamp(0x8001, 1023, 5, 0x3FF, 3)
        word = model.stamp_word(stamp)
        self.assertEqual(word, 0x8001 | 1023 << 16 | 5 << 26 | 0x3FF << 36 | 3 << 46)
        self.assertEqual(model.stamp_from_word(word), stamp)
        triangle = Triangle(1, 2, 3, 4, 5, 6, 0x3FF, 0xA)
        word = model.triangle_word(triangle)
        self.assertEqual(word & 0xFFFF, 1)
        self.assertEqual(word >> 80 & 0xFFFF, 6)
        self.assertEqual(word >> 96, 0x3FF | 0xA << 10)
        self.assertEqual(model.triangle_from_word(word), triangle)


def to_edge(word, index):
    base = 67 * index
    return Edge(model.to_signed(word >> base, 17), model.to_signed(word >> (base + 17), 17),
                model.to_signed(word >> (base + 34), 33))


# ------------------------------------------------------------------------------
# Registers and throughput
# ------------------------------------------------------------------------------

class ConfigTest(unittest.TestCase):

    def test_stored_values(self):
        config = Config.from_registers(0xFFFFFFF3, 0xFFFFFFFF, [0x80007FFF, 1, 2, 0xFFFFFFFF])
        self.assertEqual(config.view_count, 4)
        self.assertEqual(config.cull, 3)
        self.assertEqual(config.scales, (2, 2, 2, 2))
        self.assertEqual(config.offsets[0], (32767, -32768))
        self.assertEqual(config.offsets[3], (-1, -1))
        self.assertEqual(config.registers(), [0x33, 0xAA, 0x80007FFF, 1, 2, 0xFFFFFFFF])
        self.assertEqual(model.stored_value(model.VIEW_SCALE, 0b11100100), 0b10100100)

    def test_reset_configuration(self):
        config = Config.reset()
        self.assertEqual(config.view_count, 2)
        self.assertEqual(config.cull, 0)
        self.assertEqual(config.registers(), [1, 0, 0, 0, 0, 0])
        self.assertEqual(config.mode, 1)


class ThroughputTest(unittest.TestCase):

    def test_benchmark_rates(self):
        triangles = []
        for index in range(64):
            bin_x = 2 * (index % 8) + index % 2
            bin_y = 2 * (index // 8) + (index // 2) % 2
            x = 32 * bin_x + 8
            y = 32 * bin_y + 16
            triangles.append(pixel_triangle([(x, y), (x + 8, y + 4), (x + 4, y + 8)],
                                            view_mask=0xF))
        self.assertEqual(model.ideal_throughput(triangles, Config(view_count=2)), 1000.0)
        self.assertEqual(model.ideal_throughput(triangles, Config(view_count=4)), 500.0)
        stacked = [triangles[0]] * 64
        self.assertEqual(model.ideal_throughput(stacked, Config(view_count=2)), 250.0)


# ------------------------------------------------------------------------------
# Case files read back
# ------------------------------------------------------------------------------

class CaseFileTest(unittest.TestCase):

    def read_hex(self, path):
        with open(path) as handle:
            return [int(line, 16) for line in handle.read().split()]

    def test_smoke_files_against_brute_force(self):
        triangles, configs, phases = gen_cases.smoke_case()
        with tempfile.TemporaryDirectory() as root:
            gen_cases.write_case(root, "smoke", triangles, configs, phases)
            directory = os.path.join(root, "smoke")
            words = self.read_hex(os.path.join(directory, "triangles.hex"))
            self.assertEqual(words[0], len(triangles))
            read_triangles = [model.triangle_from_word(word) for word in words[1:]]
            self.assertEqual(read_triangles, triangles)

            for index in range(len(configs)):
                written = self.read_hex(os.path.join(directory, "config_%d.hex" % index))
                self.assertEqual(written, configs[index])
                config = Config.from_registers(written[0], written[1], written[2:])
                records = self.read_hex(os.path.join(directory, "expect_%d.hex" % index))
                self.assertEqual(records[0], len(records) - 1)
                keys = []
                pixels = {}
                for record in records[1:]:
                    self.assertEqual(record >> 52 & 0xFFF, 0)
                    tile = record >> 48 & 0xF
                    position = record >> 64
                    stamp = model.stamp_from_word(record & ((1 << 48) - 1))
                    self.assertEqual(stamp.tag, read_triangles[position].tag)
                    self.assertEqual(stamp.layer, config.tile_view(tile))
                    keys.append((tile, position))
                    for pixel in model.stamp_pixels(stamp):
                        key = (position, stamp.layer, pixel)
                        self.assertNotIn(key, pixels)
                        pixels[key] = tile
                self.assertEqual(keys, sorted(keys))

                expected = set()
                for position, triangle in enumerate(read_triangles):
                    setup = Setup(triangle, config)
                    if setup.cull_reason in ("view mask", "zero area", "back-facing",
                                             "front-facing"):
                        continue
                    for view in range(config.view_count):
                        if setup.effective_mask >> view & 1:
                            for pixel in brute_view_pixels(triangle, config, view):
                                expected.add((position, view, pixel))
                self.assertEqual(set(pixels), expected)


if __name__ == "__main__":
    unittest.main()
