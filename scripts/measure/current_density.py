#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import pathlib
import re
import sys

from signoff_run import CannotMeasure, file_name, load_run

BUCKET = 20.0                          # um, side of the spatial index cells
SLACK = 1e-3                           # um, for points on a shape's edge
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def read_layers(lef):
    """Routing and cut layers in stack order, with their width and DC current limit in mA."""
    layers = []
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        # A cut layer's limit is read as mA per cut, a routing layer's as mA per um of width.
        limit = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([\d.eE+-]+)\s*;", body)
        if "DCCURRENTDENSITY" in body and not limit:
            raise CannotMeasure(f"the DC current limit of {name} is not a single value")
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        layers.append({"name": name, "kind": kind.group(1), "limit": float(limit.group(1)) if limit else None,
                       "width": float(width.group(1)) if width else None})
    if not layers:
        raise CannotMeasure("the technology LEF has no routing or cut layers")
    return layers


class Index:
    def __init__(self):
        self.buckets = collections.defaultdict(list)
        self.items = []

    def add(self, rect, item):
        self.items.append((rect, item))
        number = len(self.items) - 1
        for i in range(math.floor(rect[0] / BUCKET), math.floor(rect[2] / BUCKET) + 1):
            for j in range(math.floor(rect[1] / BUCKET), math.floor(rect[3] / BUCKET) + 1):
                self.buckets[i, j].append(number)

    def containing(self, x, y):
        for number in self.buckets.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), []):
            rect, item = self.items[number]
            if rect[0] - SLACK <= x <= rect[2] + SLACK and rect[1] - SLACK <= y <= rect[3] + SLACK:
                yield rect, item


def read_grid(path):
    design, nets = None, {}
    wires, vias, pins = collections.defaultdict(Index), collections.defaultdict(Index), collections.defaultdict(Index)
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "design":
            design = fields[1]
        elif fields[0] == "net":
            nets[fields[1]] = fields[2]
        elif fields[0] == "wire":
            wires[fields[1], fields[2]].add(tuple(map(float, fields[3:7])), None)
        elif fields[0] == "via":
            vias[fields[1], fields[2], fields[3]].add(tuple(map(float, fields[5:9])), int(fields[4]))
        elif fields[0] == "pin":
            pins[fields[1], fields[2]].add(tuple(map(float, fields[3:7])), None)
        else:
            raise CannotMeasure(f"{path}: unread line {line!r}")
    if not nets:
        raise CannotMeasure(f"{path} has no supply net")
    return design, nets, wires, vias, pins


def on_pin(pins, wires, *points):
    """A segment inside a cell's or macro's own pin shapes, or between them and the grid."""
    inside = [any(True for _ in pins.containing(*point)) for point in points]
    return any(inside) and all(inside[i] or any(True for _ in wires.containing(*point)) for i, point in enumerate(points))


def judge_net(net, rows, layers, wires, vias, pins):
    """Each grid segment's current per um of width and each via's current per cut, against the limits."""
    order = {layer["name"]: index for index, layer in enumerate(layers)}
    by_name = {layer["name"]: layer for layer in layers}
    results, through_via, counts = [], collections.defaultdict(float), collections.Counter()
    for row in rows:
        layer0, x0, y0, layer1, x1, y1, amps = row
        if layer0 not in order or layer1 not in order:
            raise CannotMeasure(f"{net}: layer {layer0 if layer0 not in order else layer1} is not in the LEF")
        if layer0 == layer1:
            layer = by_name[layer0]
            if layer["limit"] is None:
                raise CannotMeasure(f"{layer0} has no DC current limit in the LEF")
            inside = [rect for rect, _ in wires[net, layer0].containing(x0, y0)
                      if rect[0] - SLACK <= x1 <= rect[2] + SLACK and rect[1] - SLACK <= y1 <= rect[3] + SLACK]
            if inside:
                width = max(min(rect[2] - rect[0], rect[3] - rect[1]) for rect in inside)
                kind = "wire"
            elif on_pin(pins[net, layer0], wires[net, layer0], (x0, y0), (x1, y1)):
                counts["pin"] += 1
                continue
            else:
                # Not on a grid wire nor a pin. Judge it at the layer's narrowest width, so it can only fail early.
                width = layer["width"]
                kind = "unmatched wire"
            counts[kind] += 1
            results.append((1e3 * amps / width / layer["limit"], f"{kind} on {layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), "
                            f"{1e3 * amps:.3g} mA over {width:g} um, limit {layer['limit']:g} mA/um"))
            continue

        low, high = sorted((layer0, layer1), key=order.get)
        if order[high] - order[low] != 2 or layers[order[low] + 1]["kind"] != "CUT":
            raise CannotMeasure(f"{net}: a via from {low} to {high} skips a layer")
        cut = layers[order[low] + 1]
        if cut["limit"] is None:
            raise CannotMeasure(f"{cut['name']} has no DC current limit in the LEF")
        points = [(x1, y1), (x0, y0)] if layer1 == high else [(x0, y0), (x1, y1)]
        found = next((via for x, y in points for via in vias[net, low, high].containing(x, y)), None)
        if found is None:
            # A single cut is the worst case for a via that the database does not show.
            counts["unmatched via"] += 1
            results.append((1e3 * amps / cut["limit"], f"unmatched via {cut['name']} at ({x0:g}, {y0:g}), "
                            f"{1e3 * amps:.3g} mA through one cut, limit {cut['limit']:g} mA per cut"))
        else:
            through_via[cut["name"], *found] += amps

    # The solver can split a wide via into one resistor per cut, so every row inside a via adds to it.
    for (cut_name, rect, cuts), amps in through_via.items():
        limit = by_name[cut_name]["limit"]
        counts["via"] += 1
        results.append((1e3 * amps / cuts / limit, f"via {cut_name} at ({(rect[0] + rect[2]) / 2:g}, "
                        f"{(rect[1] + rect[3]) / 2:g}), {1e3 * amps:.3g} mA through {cuts} cuts, "
                        f"limit {limit:g} mA per cut"))
    return results, counts


def read_currents(path):
    if not path.exists():
        raise CannotMeasure(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if [field.strip() for field in header or []] != HEADER:
            raise CannotMeasure(f"{path} does not start with the solver's header")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]),
                             abs(float(row[6]))))
            except (IndexError, ValueError):
                raise CannotMeasure(f"{path} line {number} is not a segment: {','.join(row)}")
    if not rows:
        raise CannotMeasure(f"{path} has no segments")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid", help="supply geometry of the layout (TSV)")
    parser.add_argument("run", help="the sign-off run's folder, with report.json and ir/NET.current.csv")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--database", help="the layout that the run must have analysed")
    args = parser.parse_args()

    name = pathlib.Path(args.grid).stem
    try:
        for path in (args.grid, args.lef):
            if not pathlib.Path(path).exists():
                raise CannotMeasure(f"{path} is missing")
        load_run(args.run, args.database)
        layers = read_layers(pathlib.Path(args.lef).read_text())
        name, nets, wires, vias, pins = read_grid(args.grid)
        verdicts = []
        for net in sorted(nets):
            rows = read_currents(pathlib.Path(args.run) / "ir" / f"{file_name(net)}.current.csv")
            results, counts = judge_net(net, rows, layers, wires, vias, pins)
            if not counts["wire"] or not counts["via"]:
                raise CannotMeasure(f"{net}: no segment lies on a grid wire or via of the database")
            over = sorted((r for r in results if r[0] > 1.0), reverse=True)
            worst = max(results)
            worst_via = max(r for r in results if r[1].startswith(("via", "unmatched via")))
            print(f"  {net}: worst via {100 * worst_via[0]:.1f}% of the limit, {worst_via[1]}")
            print(f"  {net}: {counts['wire']} wire segments and {counts['via']} vias judged, "
                  f"{counts['pin']} pin segments left out, {counts['unmatched wire']} wire segments and "
                  f"{counts['unmatched via']} vias judged at the narrowest width or one cut")
            for ratio, text in over[:5]:
                print(f"  over: {ratio:.2f} of the limit, {text}")
            verdicts.append((not over, net, worst))
    except CannotMeasure as error:
        print(f"FAIL current density {name}: {error}")
        return 1

    for ok, net, (ratio, text) in verdicts:
        print(f"{'PASS' if ok else 'FAIL'} current density {name} {net}: worst {100 * ratio:.1f}% of the "
              f"limit, {text}")
    return 0 if all(ok for ok, _, _ in verdicts) else 1


if __name__ == "__main__":
    sys.exit(main())
