#!/usr/bin/env python3
"""Hold a placed level of Jerboa-TFU to the floorplan and scan targets of the specification.

Reads the JSON report that the flow writes after each stage (build/LEVEL/reports/STAGE.json)
and prints one line per failed rule. Exits non-zero when any rule fails.
"""
import json
import pathlib
import re
import sys

PARTITION = "filter_partition"
TOP = "jerboa_tfu"
BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
STAGING = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# TARGETS
UTILIZATION = (50.0, 54.0)            # 52% within two points, on the final placement
HALO = 20.0                           # banks, on every edge but the pin edge
PIN_CHANNEL = (80.0, 84.0)            # between the pin edges of a pair
STAGING_CHANNEL = 400.0               # at least, between the staging rows (about 400 um)
STAGING_HALO = 10.0                   # staging macros, on every edge but the pin edge
STAGING_GAP = 30.0                    # at least, on the centre line for the clock trunk
ROW = 3.78
PLACE_TOLERANCE = 0.5
PARTITION_CHANNEL = 30.0              # between west and east partitions
SPINE = 665.28                        # at least, 176 rows for the staging rows and the top's logic
ASPECT = (1.2, 1.4)
ORIENT = {"u_partition_nw": "R0", "u_partition_ne": "MY", "u_partition_sw": "MX", "u_partition_se": "R180"}
DIAGONALS = {("u_partition_nw", "u_partition_se"): ("north-west", "south-east"),
             ("u_partition_ne", "u_partition_sw"): ("north-east", "south-west")}
TOP_SIDES = {"left": [r"desc_", r"scan_(in|out)\[([0-3]|8|9|10|11)\]$"], "top": [r"fill_", r"req_"],
             "right": [r"pix_", r"scan_(in|out)\[([4-7]|12|13|14|15)\]$"],
             "bottom": [r"s_axi_", r"clk$", r"axi_clk$", r"rst_n$", r"axi_rst_n$", r"scan_en$",
                        r"scan_(in|out)\[(16|17|18|19)\]$", r"test_mode$"]}
MAX_LAYER = {PARTITION: "Metal5", TOP: "TopMetal1"}
CHAINS = {PARTITION: 4, TOP: 20}


def layer_index(name):
    return LAYER_ORDER.index(name)


def side(box, die):
    if box[1] <= die[1] + 1e-3:
        return "bottom"
    if box[3] >= die[3] - 1e-3:
        return "top"
    if box[0] <= die[0] + 1e-3:
        return "left"
    if box[2] >= die[2] - 1e-3:
        return "right"
    return "inside"


def covers(blockage, rect):
    return (blockage[0] <= rect[0] + 1e-3 and blockage[1] <= rect[1] + 1e-3
            and blockage[2] >= rect[2] - 1e-3 and blockage[3] >= rect[3] - 1e-3)


def covered(rect, blockages):
    xs = sorted({rect[0], rect[2]} | {x for b in blockages for x in (b[0], b[2]) if rect[0] < x < rect[2]})
    ys = sorted({rect[1], rect[3]} | {y for b in blockages for y in (b[1], b[3]) if rect[1] < y < rect[3]})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 - x0 < 1e-3 or y1 - y0 < 1e-3:
                continue
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blockages):
                return False
    return True


def overlaps(rect, blockages):
    return any(min(rect[2], b[2]) - max(rect[0], b[0]) > 1e-3 and min(rect[3], b[3]) - max(rect[1], b[1]) > 1e-3
               for b in blockages)


def corner(box, name):
    return (box[2] if "east" in name else box[0], box[3] if "north" in name else box[1])


def check_common(report, faults):
    design = report["design"]
    low, high = report["signal_layers"].split("-")
    if layer_index(high) > layer_index(MAX_LAYER[design]):
        faults.append(f"signal routing reaches {high}, above {MAX_LAYER[design]}")
    for pin in report["pins"]:
        if layer_index(pin["layer"]) > layer_index(MAX_LAYER[design]):
            faults.append(f"pin {pin['name']} is on {pin['layer']}")

    chains = report["chains"]
    complete = [chain for chain in chains if chain["out"]]
    if len(complete) != CHAINS[design]:
        faults.append(f"{len(complete)} complete scan chains, expected {CHAINS[design]}")
    for chain in chains:
        index = re.search(r"\[(\d+)\]", chain["in"]).group(1)
        if chain["out"] and chain["out"] != f"scan_out[{index}]":
            faults.append(f"{chain['in']} ends at {chain['out']}")
        if chain["last_is_sync_first_stage"]:
            faults.append(f"{chain['in']} ends on a synchronizer's first stage")
    own = [chain["flops"] for chain in complete if chain["flops"] > 0]
    if own and max(own) > 1.1 * min(own) + 2 and design == PARTITION:
        faults.append(f"chains are unbalanced: {min(own)} to {max(own)} flops")


def check_partition(report, stage, faults):
    core = report["core"]
    die = report["die"]
    utilization = report["utilization_pct"]
    if stage != "6_final":
        if utilization > UTILIZATION[1]:
            faults.append(f"utilization {utilization}% before the final placement, above {UTILIZATION[1]}%")
    elif not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        faults.append(f"utilization {utilization}%, outside {UTILIZATION[0]} to {UTILIZATION[1]}%")

    banks = sorted((m for m in report["macros"] if m["master"] == BANK), key=lambda m: m["box"][1])
    if len(banks) != 4:
        faults.append(f"{len(banks)} banks, expected 4")
        return
    if len({round(m["box"][0], 3) for m in banks}) != 1:
        faults.append("banks do not form one column")
    if core[2] - banks[0]["box"][2] > HALO + 1.0:
        faults.append("bank column is not on the inner (east) side")
    for bank, orient in zip(banks, ["MX", "R0", "MX", "R0"]):
        if bank["orient"] != orient:
            faults.append(f"{bank['name']} is {bank['orient']}, expected {orient}")
    for lower, upper in ((banks[0], banks[1]), (banks[2], banks[3])):
        gap = upper["box"][1] - lower["box"][3]
        if not PIN_CHANNEL[0] <= gap <= PIN_CHANNEL[1]:
            faults.append(f"pin channel of {gap:.2f} um between {lower['name']} and {upper['name']}")

    hard = [b["box"] for b in report["blockages"] if not b["soft"]]
    for bank in banks:
        x0, y0, x1, y1 = bank["box"]
        if bank["orient"] == "MX":
            keepout = [x0 - HALO, y0 - HALO, x1 + HALO, y1]
            channel = [x0, y1 + 1.0, x1, y1 + 2.0]
        else:
            keepout = [x0 - HALO, y0, x1 + HALO, y1 + HALO]
            channel = [x0, y0 - 2.0, x1, y0 - 1.0]
        keepout = [max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]), min(keepout[3], core[3])]
        if not any(covers(b, keepout) for b in hard):
            faults.append(f"{bank['name']} lacks its {HALO:.0f} um keep-out")
        if any(covers(b, channel) for b in hard):
            faults.append(f"{bank['name']}'s pin channel is blocked")

    column = banks[0]["box"][0]
    for pin in report["pins"]:
        name = pin["name"]
        if side(pin["box"], die) != "bottom":
            faults.append(f"pin {name} is not on the spine edge")
        x = (pin["box"][0] + pin["box"][2]) / 2
        if name == "clk":
            if x < column:
                faults.append("clk is not at the inner end")
        elif re.match(r"(bcast_|cfg_)", name):
            if not column - 300.0 < x < column - HALO:
                faults.append(f"fill pin {name} is not beside the bank column")
        elif x > column - 300.0:
            faults.append(f"pin {name} is not at the outer end")


def check_top(report, path, faults):
    die = report["die"]
    core = report["core"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    if not ASPECT[0] <= width / height <= ASPECT[1]:
        faults.append(f"aspect ratio {width / height:.2f}")

    # PARTITIONS
    parts = {m["name"]: m for m in report["macros"] if m["master"] == PARTITION}
    if sorted(parts) != sorted(ORIENT):
        faults.append(f"partitions {sorted(parts)}")
    for name, orient in ORIENT.items():
        if name in parts and parts[name]["orient"] != orient:
            faults.append(f"{name} is {parts[name]['orient']}, expected {orient}")
    boxes = {name: parts[name]["box"] for name in ORIENT if name in parts}
    centers = {name: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, box in boxes.items()}
    rows = [("u_partition_nw", "u_partition_ne"), ("u_partition_sw", "u_partition_se")]
    rows = [(west, east) for west, east in rows if west in boxes and east in boxes]
    sides = {"west": ("u_partition_nw", "u_partition_sw"), "east": ("u_partition_ne", "u_partition_se")}
    sides = {name: (upper, lower) for name, (upper, lower) in sides.items() if upper in boxes and lower in boxes}

    for west, east in rows:
        if centers[west][0] >= centers[east][0]:
            faults.append(f"{west} is not west of {east}")
    for upper, lower in sides.values():
        if centers[upper][1] <= centers[lower][1]:
            faults.append(f"{upper} is not above {lower}")

    # Each diagonal pair spans the core from corner to corner, which also fixes
    # the row and column pairs and leaves no strip of top logic outside the spine.
    for pair, corners in DIAGONALS.items():
        for name, place in zip(pair, corners):
            if name not in boxes:
                continue
            x, y = corner(boxes[name], place)
            core_x, core_y = corner(core, place)
            if max(abs(x - core_x), abs(y - core_y)) > PLACE_TOLERANCE:
                faults.append(f"{name} is {x - core_x:.2f}, {y - core_y:.2f} um off the core's {place} corner")

    for west, east in rows:
        channel = boxes[east][0] - boxes[west][2]
        if not 0.0 < channel <= PARTITION_CHANNEL:
            faults.append(f"channel of {channel:.2f} um between partitions {west} and {east}")

    spine = {}
    for side_name, (upper, lower) in sides.items():
        spine[side_name] = (boxes[lower][3], boxes[upper][1])
        depth = boxes[upper][1] - boxes[lower][3]
        if depth < SPINE - 1e-3:
            faults.append(f"spine of {depth:.2f} um on the {side_name} side")

    # CHANNEL BLOCKAGES
    # A channel is blocked from the core's edge to the spine edge of whichever
    # partition of its row reaches further into the spine.
    hard = [b["box"] for b in report["blockages"] if not b["soft"]]
    for west, east in rows:
        if boxes[east][0] <= boxes[west][2]:
            continue
        if west == "u_partition_nw":
            low, high = min(boxes[west][1], boxes[east][1]), core[3]
        else:
            low, high = core[1], max(boxes[west][3], boxes[east][3])
        if not covered([boxes[west][2], low, boxes[east][0], high], hard):
            faults.append(f"the channel between {west} and {east} is open to placement "
                          f"between y {low:.2f} and {high:.2f} um")

    # STAGING MACROS
    staging = [m for m in report["macros"] if m["master"] == STAGING]
    if len(staging) != 4:
        faults.append(f"{len(staging)} staging macros, expected 4")
    columns = {}
    for macro in staging:
        columns.setdefault(round(macro["box"][0], 3), []).append(macro)
    lower_row = set()
    for x, column in sorted(columns.items()):
        if len(column) != 2:
            faults.append(f"{len(column)} staging macros in the column at x {x:.2f} um, expected 2")
            continue
        lower, upper = sorted(column, key=lambda m: m["box"][1])
        lower_row.add(lower["name"])
        for macro, orient in ((lower, "MX"), (upper, "R0")):
            if macro["orient"] != orient:
                faults.append(f"{macro['name']} is {macro['orient']}, expected {orient}")
        gap = upper["box"][1] - lower["box"][3]
        if gap < STAGING_CHANNEL:
            faults.append(f"staging pin channel of {gap:.2f} um at x {x:.2f} um")
        # The row along the lower macro's pin edge is kept clear by a hard
        # blockage: its n-well broke NW.b1 against the macro's (top 19).
        channel = [max(lower["box"][0], upper["box"][0]), lower["box"][3] + ROW,
                   min(lower["box"][2], upper["box"][2]), upper["box"][1]]
        if overlaps(channel, hard):
            faults.append(f"a hard blockage lies in the staging pin channel at x {x:.2f} um")

    # Each row sits against its spine edge, with less than a cell row between
    # the halo and the partitions.
    for macro in staging:
        x0, y0, x1, y1 = macro["box"]
        lower = macro["name"] in lower_row
        if lower:
            halo = [x0 - STAGING_HALO, y0 - STAGING_HALO, x1 + STAGING_HALO, y1]
        else:
            halo = [x0 - STAGING_HALO, y0, x1 + STAGING_HALO, y1 + STAGING_HALO]
        if not covered(halo, hard):
            faults.append(f"{macro['name']} lacks its {STAGING_HALO:.0f} um halo")

        center = (x0 + x1) / 2
        side_name = "west" if center < (die[0] + die[2]) / 2 else "east"
        if side_name not in spine:
            continue
        bottom, top = spine[side_name]
        if y0 < bottom or y1 > top:
            faults.append(f"{macro['name']} is outside the spine on the {side_name} side")
            continue
        strip = halo[1] - bottom if lower else top - halo[3]
        if strip >= ROW:
            faults.append(f"{strip:.2f} um between {macro['name']}'s halo and the spine's edge")

    # Both columns keep clear of the core's centre line, where the clock trunk runs.
    if len(columns) == 2:
        west, east = (column for x, column in sorted(columns.items()))
        left = max(m["box"][2] for m in west)
        right = min(m["box"][0] for m in east)
        centre = (core[0] + core[2]) / 2
        if right - left < STAGING_GAP or not left < centre < right:
            faults.append(f"gap from x {left:.2f} to {right:.2f} um between the staging columns, "
                          f"expected at least {STAGING_GAP:.0f} um across the centre line at {centre:.2f} um")

    # FILL PINS
    # The partition's report of the same stage gives the pins, and its die must
    # match the partitions the top placed.
    inner_path = path.parent.parent.parent / PARTITION / "reports" / path.name
    fill = []
    if inner_path.exists():
        inner = json.loads(inner_path.read_text())
        fill = [p["box"] for p in inner["pins"] if re.match(r"bcast_", p["name"])]
        if not fill:
            faults.append(f"the partition's {path.stem} report has no bcast_ pins")
        inner_size = (inner["die"][2] - inner["die"][0], inner["die"][3] - inner["die"][1])
        for name, box in boxes.items():
            size = (box[2] - box[0], box[3] - box[1])
            if max(abs(size[0] - inner_size[0]), abs(size[1] - inner_size[1])) > 1e-3:
                faults.append(f"{name} is {size[0]:.2f} x {size[1]:.2f} um, the partition's {path.stem} report "
                              f"{inner_size[0]:.2f} x {inner_size[1]:.2f} um")
    else:
        faults.append(f"the partition's {path.stem} report is missing")

    # Pin offsets are taken from the partition's own die box, which need not start at 0.
    if fill and staging:
        span = (min(m["box"][0] for m in staging), max(m["box"][2] for m in staging))
        inner_die = inner["die"]
        low = min(b[0] for b in fill) - inner_die[0]
        high = max(b[2] for b in fill) - inner_die[0]
        inner_width = inner_die[2] - inner_die[0]
        for name, box in boxes.items():
            if parts[name]["orient"] in ("MY", "R180"):
                reach = (box[0] + inner_width - high, box[0] + inner_width - low)
            else:
                reach = (box[0] + low, box[0] + high)
            if reach[1] > span[0] and reach[0] < span[1]:
                faults.append(f"{name}'s fill pins lie within the staging block's span")

    # TOP PINS
    for pin in report["pins"]:
        expected = [edge for edge, patterns in TOP_SIDES.items() if any(re.match(p, pin["name"]) for p in patterns)]
        found = side(pin["box"], die)
        if expected and found != expected[0]:
            faults.append(f"pin {pin['name']} is on the {found} edge, expected {expected[0]}")


def main(path):
    path = pathlib.Path(path)
    report = json.loads(path.read_text())
    stage = path.stem
    faults = []
    check_common(report, faults)
    if report["design"] == PARTITION:
        check_partition(report, stage, faults)
    elif report["design"] == TOP:
        check_top(report, path, faults)
    else:
        faults.append(f"unknown design {report['design']}")
    for fault in faults:
        print(f"FAIL {report['design']} {stage}: {fault}")
    print(f"{report['design']} {stage}: {len(faults)} fault(s), utilization {report['utilization_pct']}%")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
