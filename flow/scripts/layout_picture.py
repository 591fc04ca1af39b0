#!/usr/bin/env python3
# Layout picture of the finished block

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

BANK_CELL = "fakeregfile_128x64"
SUPPLY_NETS = {"VDD", "VSS"}
WIDTH = 900
SOLID = 0
HOLLOW = 1

# ASAP7 GDS layers
DIE_AREA = (235, 0)
CELL_BOUNDARY = (100, 0)
PIN_LAYERS = [(40, 251), (50, 251), (60, 251)]
LOWER_STRAP_LAYERS = [(50, 0), (60, 0), (70, 0)]
UPPER_STRAP_LAYERS = [(80, 0), (90, 0)]

# Picture layers, bottom first
# M8 and M9 are drawn as outlines, because their straps cover most of the block.
Style = collections.namedtuple("Style", "name legend fill frame pattern frame_width")
STYLES = [
    Style("fill", "fill and taps", 0xe3ebf4, 0xe3ebf4, SOLID, 1),
    Style("logic", "logic cells", 0xb7cbe4, 0xb7cbe4, SOLID, 1),
    Style("lower_straps", "M5-M7 straps", 0xe07a7a, 0xe07a7a, SOLID, 1),
    Style("upper_straps", "M8-M9 straps", None, 0x8a6fb8, HOLLOW, 1),
    Style("banks", "SRAM banks", 0xeba23a, 0x6e4208, SOLID, 1),
    Style("core", None, None, 0x505050, HOLLOW, 1),
    Style("die", None, None, 0x000000, HOLLOW, 2),
    Style("pins", "pins M4-M6", 0x18a038, 0x0b5c1f, SOLID, 1),
    Style("legend", None, None, 0xffffff, HOLLOW, 1),
]


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def lef_size(cell_name):
    folders = [os.path.dirname(path) for path in os.environ.get("LEFS", "").split()]
    for variable, below in (("ASAP7_DIR", "lef"), ("FLOW_HOME", "platforms/asap7/lef")):
        if variable in os.environ:
            folders.append(os.path.join(os.environ[variable], below))
    pattern = re.compile(rf"MACRO\s+{re.escape(cell_name)}\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.S)
    for folder in folders:
        path = os.path.join(folder, cell_name + ".lef")
        if os.path.isfile(path):
            with open(path) as lef:
                match = pattern.search(lef.read())
            if match:
                return float(match.group(1)), float(match.group(2))
    fail(f"{cell_name} is empty in the GDS, and no {cell_name}.lef under LEFS, ASAP7_DIR or FLOW_HOME gives its size")


def top_shapes(layout, top, layers, supply_only=False):
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                continue
            if supply_only and shape.property(1) not in SUPPLY_NETS:
                continue
            region.insert(shape.polygon)
    return region


def main():
    if len(sys.argv) != 3:
        fail("usage: layout_picture.py GDS PNG")
    gds, png = sys.argv[1:3]

    if not os.path.isfile(gds):
        fail(f"no GDS at {gds}")
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    tops = [cell for cell in layout.top_cells() if cell.name != BANK_CELL]
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells, expected one")
    top = tops[0]
    dbu = layout.dbu

    # Banks
    # The footprint is read from the LEF when the bank cell is empty, because the kit has no GDS of the bank.
    bank = layout.cell(BANK_CELL)
    if bank is None:
        fail(f"no cell {BANK_CELL} in {gds}")
    footprint = bank.bbox()
    if footprint.empty():
        width, height = lef_size(BANK_CELL)
        footprint = db.DBox(0, 0, width, height).to_itype(dbu)
    banks = db.Region()
    for parent in bank.each_parent_inst():
        banks.insert(footprint.transformed(parent.child_inst().cplx_trans))
    bank_count = banks.count()
    if bank_count == 0:
        fail(f"{gds} places no instance of {BANK_CELL}")

    # Standard cells
    cells = top.begin_shapes_rec(layout.layer(*CELL_BOUNDARY))
    cells.max_depth = 1
    logic_cells = cells.dup()
    logic_cells.unselect_cells("FILLER*")
    logic_cells.unselect_cells("TAPCELL*")
    cell_area = db.Region(cells).merged()
    logic = db.Region(logic_cells).merged()

    # Outlines
    die = top.bbox()
    die_layer = layout.find_layer(*DIE_AREA)
    if die_layer is not None and not top.shapes(die_layer).is_empty():
        die = top.bbox_per_layer(die_layer)
    core = cell_area.bbox() if not cell_area.is_empty() else die

    # Straps and pins
    # Straps are told from signal wires by their net name, which the kit's technology file has the DEF
    # reader keep as GDS property 1.
    # Pins are grown by 0.5 um, since a 24 nm pin is far below one pixel.
    regions = {
        "fill": cell_area - logic,
        "logic": logic,
        "lower_straps": top_shapes(layout, top, LOWER_STRAP_LAYERS, supply_only=True),
        "upper_straps": top_shapes(layout, top, UPPER_STRAP_LAYERS, supply_only=True),
        "banks": banks,
        "core": db.Region(core),
        "die": db.Region(die),
        "pins": top_shapes(layout, top, PIN_LAYERS).sized(int(0.5 / dbu)),
        "legend": db.Region(),
    }
    if regions["lower_straps"].is_empty() and regions["upper_straps"].is_empty():
        print("layout_picture: no shape on M5 to M9 carries a VDD or VSS net property, so no strap is drawn",
              file=sys.stderr)

    # Legend
    margin = int(2.0 / dbu)
    swatch = db.Box(0, 0, int(4.0 / dbu), int(2.4 / dbu))
    texts = []
    x = die.left
    y = die.bottom - margin - swatch.height()
    for style in STYLES:
        if style.legend is None:
            continue
        regions[style.name].insert(swatch.moved(x, y))
        text = db.Text(style.legend, x + swatch.width() + int(1.0 / dbu), y + swatch.height() // 2)
        text.valign = db.VAlign.VAlignCenter
        texts.append(text)
        x += int(29.0 / dbu)

    # Picture layout
    picture = db.Layout()
    picture.dbu = dbu
    picture_top = picture.create_cell(top.name)
    shapes = {style.name: picture_top.shapes(picture.layer(number, 0)) for number, style in enumerate(STYLES, 1)}
    for style in STYLES:
        shapes[style.name].insert(regions[style.name])
    for text in texts:
        shapes["legend"].insert(text)

    # View
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "true"),
                       ("text-color", "#000000"), ("text-font", "0")):
        view.set_config(key, value)
    view.show_layout(picture, False)
    view.clear_layers()
    for number, style in enumerate(STYLES, 1):
        node = lay.LayerProperties()
        node.source = f"{number}/0"
        node.name = style.name
        if style.fill is not None:
            node.fill_color = style.fill
        node.frame_color = style.frame
        node.dither_pattern = style.pattern
        node.width = style.frame_width
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Image
    target = die.enlarged(margin, margin)
    target.bottom = y - margin
    height = round(WIDTH * target.height() / target.width())
    try:
        view.save_image_with_options(png, WIDTH, height, 1, 1, 0, target.to_dtype(dbu), False)
    except RuntimeError as error:
        fail(f"cannot write {png}: {error}")
    print(f"layout_picture: {png}, {WIDTH} x {height} pixels, {bank_count} banks")


if __name__ == "__main__":
    main()
