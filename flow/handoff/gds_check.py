# ----------------------------------------------------------------------------
# gds_check.py
# Hand-off GDS read back by KLayout
# ----------------------------------------------------------------------------
import argparse
import fnmatch
import re
import sys

import klayout.db as db

# ASAP7 drawing layers from M1 up, as the kit's layer properties number them
METALS = [("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50),
          ("M6", 60), ("M7", 70), ("M8", 80), ("M9", 90)]
CUTS = [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55),
        ("V6", 65), ("V7", 75), ("V8", 85)]
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--top-metal", required=True)
parser.add_argument("--lef", help="abstract whose SIZE the outline must match")
parser.add_argument("--macro", help="merged block as NAME=COUNT")
parser.add_argument("--macro-gds", help="GDS of the merged block")
parser.add_argument("--empty", action="append", default=[],
                    help="cells that may have no layout (glob)")
arguments = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"READBACK FAIL {arguments.top} gds: {text}")


def note(text):
    print(f"READBACK      {arguments.top} gds: {text}")


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


def drawn(layout, cell, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return 0
    return sum(1 for _ in cell.begin_shapes_rec(index).each())


# ============================================================================
# Read
# ============================================================================
try:
    layout = read(arguments.gds)
except Exception as error:
    fail(f"unreadable ({arguments.gds}): {error}")
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    fail(f"top cells {tops}, expected [{arguments.top}]")
    sys.exit(1)
top = layout.cell(arguments.top)
box = top.dbbox()
note(f"{len(list(layout.each_cell()))} cells, outline {box.width():.3f} x {box.height():.3f} um")

# ============================================================================
# Layers
# ============================================================================
# Every metal up to the level's top layer carries shapes, and nothing is
# drawn above it
names = [name for name, _ in METALS]
highest = names.index(arguments.top_metal)
for name, number in METALS[:highest + 1]:
    if drawn(layout, top, number) == 0:
        fail(f"nothing drawn on {name}")
for name, number in METALS[highest + 1:] + CUTS[highest:]:
    count = drawn(layout, top, number)
    if count:
        fail(f"{count} shapes on {name}, above {arguments.top_metal}")

# ============================================================================
# Cells
# ============================================================================
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
unexpected = [name for name in empty
              if not any(fnmatch.fnmatch(name, pattern) for pattern in arguments.empty)]
if unexpected:
    fail(f"{len(unexpected)} cells without layout, first {unexpected[0]}")
if empty:
    note(f"cells without layout: {' '.join(sorted(empty))}")

# ============================================================================
# Outline against the abstract
# ============================================================================
if arguments.lef:
    with open(arguments.lef) as file:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", file.read(), re.M)
    if size is None:
        fail(f"no SIZE in {arguments.lef}")
    else:
        width, height = float(size.group(1)), float(size.group(2))
        if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
            fail(f"outline {box.width():.3f} x {box.height():.3f} um, "
                 f"abstract {width:.3f} x {height:.3f} um")

# ============================================================================
# Merged block under its own cell names
# ============================================================================
# The block's cells keep their names with the block's name in front, and
# its own shapes must equal those of its GDS, layer by layer
if arguments.macro:
    name, count = arguments.macro.split("=")
    block = layout.cell(name)
    if block is None:
        fail(f"no cell {name}")
    else:
        placed = sum(instance.size() for instance in top.each_inst()
                     if instance.cell_index == block.cell_index())
        if placed != int(count):
            fail(f"{placed} instances of {name}, {count} expected")
        try:
            source = read(arguments.macro_gds)
        except Exception as error:
            fail(f"{name} GDS unreadable ({arguments.macro_gds}): {error}")
            source = None
        if source is not None:
            source_top = source.cell(name)
            if source_top is None:
                fail(f"no cell {name} in {arguments.macro_gds}")
            else:
                if own_shapes(layout, block) != own_shapes(source, source_top):
                    fail(f"shapes of {name} differ from {arguments.macro_gds}")
                if block.dbbox() != source_top.dbbox():
                    fail(f"outline of {name} differs from {arguments.macro_gds}")
                missing = []
                for cell in source.each_cell():
                    if cell.name == name or KIT_CELL.search(cell.name):
                        continue
                    if layout.cell(f"{name}_{cell.name}") is None:
                        missing.append(f"{name}_{cell.name}")
                renamed = sum(1 for cell in layout.each_cell() if cell.name.startswith(f"{name}_"))
                if missing:
                    fail(f"{len(missing)} cells of {name} not merged under its name, first {missing[0]}")
                note(f"{placed} instances of {name}, {renamed} of its cells under its name")

if failures:
    print(f"READBACK FAIL {arguments.top} gds: {len(failures)} checks failed")
    sys.exit(1)
print(f"READBACK PASS {arguments.top} gds")
