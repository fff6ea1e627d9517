import argparse
import sys

import klayout.db as db

ACTIV = (1, 0)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)

# ACTIV FILL
# Squares of 4 um at a 5 um pitch, kept 1.5 um from every cell, since a
# cell's NWell, Cont and GatPoly can reach its outline, and 2 um from the
# SRAMs. The fill goes into the top cell as plain boxes, since no device
# layer may lie over a cell.
FILL_SIZE_UM = 4.0
FILL_PITCH_UM = 5.0
CELL_KEEPOUT_UM = 1.5
SRAM_KEEPOUT_UM = 2.0
EDGE_KEEPOUT_UM = 1.0


def front_fill(layout, top):
    dbu = layout.dbu
    um = lambda value: int(round(value / dbu))
    die = top.bbox()
    blocked = db.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA"):
            continue
        keepout = SRAM_KEEPOUT_UM if name.startswith("RM_IHPSG13") else CELL_KEEPOUT_UM
        blocked.insert(inst.bbox().enlarged(um(keepout), um(keepout)))
    edge = um(EDGE_KEEPOUT_UM)
    inner = db.Box(die.left + edge, die.bottom + edge, die.right - edge, die.top - edge)
    blocked += db.Region(die) - db.Region(inner)
    blocked.merge()

    # Four shifted lattices, each placing squares where the ones before left room.
    size = um(FILL_SIZE_UM)
    pitch = um(FILL_PITCH_UM)
    space = pitch - size
    fill = db.Region()
    for dx, dy in ((0, 0), (pitch // 2, 0), (0, pitch // 2), (pitch // 2, pitch // 2)):
        candidates = db.Region()
        for x in range(inner.left + dx, inner.right - size + 1, pitch):
            for y in range(inner.bottom + dy, inner.top - size + 1, pitch):
                candidates.insert(db.Box(x, y, x + size, y + size))
        taken = blocked + fill.sized(space - 1)
        fill += candidates.not_interacting(taken)
    top.shapes(layout.layer(*ACTIV_FILL)).insert(fill)
    return db.Region(inner) - blocked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="merged layout, rewritten in place")
    parser.add_argument("--top", required=True)
    parser.add_argument("--copy-from", help="take the front-end fill of this layout unchanged")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"front fill: no top cell {args.top} in {args.gds}")
    for purpose in (ACTIV_FILL, GATPOLY_FILL):
        index = layout.find_layer(*purpose)
        if index is not None and not top.shapes(index).is_empty():
            sys.exit(f"front fill: {args.gds} already holds fill on {purpose[0]}/{purpose[1]}")

    if args.copy_from:
        source = db.Layout()
        source.read(args.copy_from)
        source_top = source.cell(args.top)
        if source_top is None:
            sys.exit(f"front fill: no top cell {args.top} in {args.copy_from}")
        if abs(source.dbu - layout.dbu) > 1e-12:
            sys.exit("front fill: database units differ")
        copied = 0
        for purpose in (ACTIV_FILL, GATPOLY_FILL):
            index = source.find_layer(*purpose)
            if index is None:
                continue
            target = top.shapes(layout.layer(*purpose))
            for shape in source_top.shapes(index).each():
                target.insert(shape)
                copied += 1
        if copied == 0:
            sys.exit(f"front fill: {args.copy_from} holds no front-end fill")
        print(f"front fill: copied {copied} shapes from {args.copy_from}")
    else:
        free = front_fill(layout, top)
        shapes = top.shapes(layout.layer(*ACTIV_FILL))
        fill_area = db.Region(shapes).area()
        print(f"front fill: {shapes.size()} Activ fill squares, {fill_area * layout.dbu ** 2:.0f} um2 "
              f"in {free.area() * layout.dbu ** 2:.0f} um2 free")

    layout.write(args.gds)


if __name__ == "__main__":
    main()
