#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

TARGET = 52.0
TOLERANCE = 2.0


def clip(rect, core):
    x0, y0 = max(rect[0], core[0]), max(rect[1], core[1])
    x1, y1 = min(rect[2], core[2]), min(rect[3], core[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    ys = sorted({y for r in rects for y in (r[1], r[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if any(r[0] <= x0 and r[2] >= x1 and r[1] <= y0 and r[3] >= y1 for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


def keep_out(macro, hard):
    """The macro's box grown by its halo and by every hard blockage that overlaps it."""
    box = macro["box"]
    shapes = []
    if macro["halo"]:
        left, bottom, right, top = macro["halo"]
        shapes.append((box[0] - left, box[1] - bottom, box[2] + right, box[3] + top))
    for blockage in hard:
        if blockage[0] < box[2] and box[0] < blockage[2] and blockage[1] < box[3] and box[1] < blockage[3]:
            shapes.append(tuple(blockage))
    grows = any(s[0] < box[0] or s[1] < box[1] or s[2] > box[2] or s[3] > box[3] for s in shapes)
    return shapes, grows


def measure(facts):
    """Cell area, fill and decap aside, over the core left after the macros and their keep-outs."""
    faults = []
    core = facts["core"]
    hard = [b["box"] for b in facts["blockages"] if not b["soft"]]
    if not facts["macros"]:
        faults.append("no macros found, so this is not a partition layout")
    blocked = []
    for macro in facts["macros"]:
        if not macro["placed"]:
            faults.append(f"macro {macro['name']} is not placed")
        shapes, grows = keep_out(macro, hard)
        if not grows:
            faults.append(f"macro {macro['name']} has no keep-out in the database, so the rule cannot be applied")
        blocked.append(tuple(macro["box"]))
        blocked.extend(shapes)
    blocked.extend(tuple(b) for b in hard)
    blocked = [r for r in (clip(r, core) for r in blocked) if r]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placeable = core_area - union_area(blocked)
    if facts["cells"] == 0 or placeable <= 0:
        faults.append(f"{facts['cells']} cells over {placeable:.1f} um2 of placeable area")
        return None, facts["cell_area_um2"], placeable, faults
    return 100.0 * facts["cell_area_um2"] / placeable, facts["cell_area_um2"], placeable, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="floorplan facts of the partition layout (JSON)")
    args = parser.parse_args()

    path = pathlib.Path(args.facts)
    if not path.exists():
        print(f"FAIL utilization: {path} is missing")
        return 1
    facts = json.loads(path.read_text())
    utilization, cells, placeable, faults = measure(facts)
    for fault in faults:
        print(f"  {fault}")
    low, high = TARGET - TOLERANCE, TARGET + TOLERANCE
    if utilization is None:
        print(f"FAIL utilization {facts['design']}: not measured, limit {low:.0f} to {high:.0f}%")
        return 1
    verdict = "PASS" if not faults and low <= utilization <= high else "FAIL"
    print(f"{verdict} utilization {facts['design']}: {utilization:.2f}% ({cells:,.0f} um2 of cells over "
          f"{placeable:,.0f} um2), limit {low:.0f} to {high:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
