"""Activ and GatPoly fill in the free area of the die, added to the top cell of the GDS."""

import argparse
import time

import klayout.db as db

# Fill tile in um: an Activ square and a GatPoly bar beside it, 1.1 um apart and clear of the next tile
TILE_PITCH = (7.0, 5.0)
ACTIV_BOX = (0.0, 0.0, 3.4, 3.4)
GATPOLY_BOX = (4.5, 0.0, 5.9, 3.4)

# Keep-out around every cell outline, wider than the spacing rules of either filler to the layers of a cell
CELL_MARGIN = 1.5
# Keep-out inside the seal ring, over its rule of 4.9 um
SEAL_MARGIN = 6.0

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
SEAL_CELL = "sealring_top"


def um_box(layout, box):
    return db.DBox(*box).to_itype(layout.dbu)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.cell(args.top)
    dbu = layout.dbu

    # Free area inside the seal ring
    seal = layout.cell(SEAL_CELL)
    seal_layer = layout.find_layer(*EDGE_SEAL)
    if seal is None or seal_layer is None:
        raise SystemExit("device fill: no seal ring in the GDS")
    ring = db.Region(top.begin_shapes_rec_touching(seal_layer, top.bbox())).merged()
    inside = ring.holes().merged().sized(-int(SEAL_MARGIN / dbu))

    # Cell and macro outlines as keep-out; the seal ring and the metal fill are no cells of the design
    outlines = db.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        if name == SEAL_CELL or name.endswith("_GDS_FILL") or name.startswith("VIA_"):
            continue
        outlines.insert(inst.bbox())
    outlines.merge()
    free = inside - outlines.sized(int(CELL_MARGIN / dbu))

    # Tiles on a fixed grid where one fits whole in the free area
    pitch_x, pitch_y = (int(round(p / dbu)) for p in TILE_PITCH)
    area = free.bbox()
    grid = db.Region()
    grid.merged_semantics = False
    for y in range(area.bottom - area.bottom % pitch_y, area.top, pitch_y):
        for x in range(area.left - area.left % pitch_x, area.right, pitch_x):
            grid.insert(db.Box(x, y, x + pitch_x, y + pitch_y))
    kept = grid.inside(free)

    # Shapes go into the top cell itself, so that no cell lies over the design's own.
    activ = top.shapes(layout.layer(*ACTIV_FILL))
    gatpoly = top.shapes(layout.layer(*GATPOLY_FILL))
    activ_box = um_box(layout, ACTIV_BOX)
    gatpoly_box = um_box(layout, GATPOLY_BOX)
    tiles = 0
    for polygon in kept.each():
        corner = polygon.bbox().p1
        shift = db.Vector(corner.x, corner.y)
        activ.insert(activ_box.moved(shift))
        gatpoly.insert(gatpoly_box.moved(shift))
        tiles += 1

    layout.write(args.output)
    die = top.bbox().width() * top.bbox().height() * dbu * dbu
    print("device fill: %d tiles, free area %.3f mm2, Activ +%.2f %%, GatPoly +%.2f %% of the die, %.0f s" % (
        tiles, free.area() * dbu * dbu / 1e6,
        100.0 * tiles * (ACTIV_BOX[2] - ACTIV_BOX[0]) * (ACTIV_BOX[3] - ACTIV_BOX[1]) / die,
        100.0 * tiles * (GATPOLY_BOX[2] - GATPOLY_BOX[0]) * (GATPOLY_BOX[3] - GATPOLY_BOX[1]) / die,
        time.time() - start))


if __name__ == "__main__":
    main()
