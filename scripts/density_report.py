import argparse
import sys

import klayout.db as db

# LAYERS
# Drawn and fill purposes of each layer whose density the kit rules, with the
# window rules' limits as fractions (global min, global max, window min, window max).
LAYERS = [
    ("Activ", 1, [0, 22], (0.35, 0.55, 0.25, 0.65)),
    ("GatPoly", 5, [0, 22], (0.15, None, None, None)),
    ("Metal1", 8, [0, 22], (0.35, 0.60, 0.25, 0.75)),
    ("Metal2", 10, [0, 22], (0.35, 0.60, 0.25, 0.75)),
    ("Metal3", 30, [0, 22], (0.35, 0.60, 0.25, 0.75)),
    ("Metal4", 50, [0, 22], (0.35, 0.60, 0.25, 0.75)),
    ("Metal5", 67, [0, 22], (0.35, 0.60, 0.25, 0.75)),
    ("TopMetal1", 126, [0, 22], (0.25, 0.70, None, None)),
    ("TopMetal2", 134, [0, 22], (0.25, 0.70, None, None)),
]
WINDOW_UM = 800.0
STEP_UM = 400.0


def windows(die, dbu):
    size = int(round(WINDOW_UM / dbu))
    step = int(round(STEP_UM / dbu))
    xs = list(range(die.left, max(die.right - size, die.left) + 1, step))
    ys = list(range(die.bottom, max(die.top - size, die.bottom) + 1, step))
    # Windows that end on the top and right edges, as the deck adds them.
    if xs[-1] + size < die.right:
        xs.append(die.right - size)
    if ys[-1] + size < die.top:
        ys.append(die.top - size)
    for x in xs:
        for y in ys:
            yield db.Box(x, y, min(x + size, die.right), min(y + size, die.top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--label", default="")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"density: no top cell {args.top} in {args.gds}")
    dbu = layout.dbu
    die = top.bbox()
    die_area = die.area()
    boxes = list(windows(die, dbu))

    print(f"# density of {args.gds} {args.label}".rstrip())
    print(f"# die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, {len(boxes)} windows of {WINDOW_UM:.0f} um at a {STEP_UM:.0f} um step")
    print("layer\tdrawn_pct\tfill_pct\ttotal_pct\twindow_min_pct\twindow_max_pct\tglobal_limits_pct\twindow_limits_pct")
    for name, number, purposes, limits in LAYERS:
        parts = []
        for purpose in purposes:
            index = layout.find_layer(number, purpose)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            region.merged_semantics = True
            region.threads = args.threads
            parts.append(region.merged())
        drawn, fill = parts
        total = (drawn + fill).merged()
        window_ratios = [total.area(box) / box.area() for box in boxes]
        low, high = min(window_ratios), max(window_ratios)
        global_limits = "-".join("" if value is None else f"{value * 100:.0f}" for value in limits[:2])
        window_limits = "-".join("" if value is None else f"{value * 100:.0f}" for value in limits[2:]) if limits[2] is not None else ""
        print(f"{name}\t{drawn.area() / die_area * 100:.2f}\t{fill.area() / die_area * 100:.2f}\t{total.area() / die_area * 100:.2f}"
              f"\t{low * 100:.2f}\t{high * 100:.2f}\t{global_limits}\t{window_limits}", flush=True)


if __name__ == "__main__":
    main()
