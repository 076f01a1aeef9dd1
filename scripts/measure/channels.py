#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

LIMIT = 30.0
PARTITION = "filter_partition"


def overlap(low0, high0, low1, high1):
    return min(high0, high1) - max(low0, low1)


def measure(facts, master):
    faults = []
    parts = {m["name"]: m["box"] for m in facts["macros"] if m["master"] == master}
    if len(parts) != 4:
        return [], [f"{len(parts)} instances of {master}, expected 4"]
    middle = (facts["die"][1] + facts["die"][3]) / 2
    south = {name: box for name, box in parts.items() if (box[1] + box[3]) / 2 < middle}
    north = {name: box for name, box in parts.items() if name not in south}
    if len(south) != 2 or len(north) != 2:
        return [], [f"{len(south)} partitions below the middle and {len(north)} above, expected 2 and 2"]

    # BETWEEN PARTITIONS
    channels = []
    for side in (south, north):
        (west_name, west), (east_name, east) = sorted(side.items(), key=lambda item: item[1][0])
        if overlap(west[1], west[3], east[1], east[3]) <= 0:
            faults.append(f"{west_name} and {east_name} do not face each other")
            continue
        channels.append((f"{west_name} to {east_name}", east[0] - west[2]))

    # BETWEEN PARTITIONS AND THE SPINE
    # The spine is the band between the two rows of partitions, and its placement rows mark where the top's
    # logic starts. A partition with no spine row across from it has no measurable channel.
    spine_low = max(box[3] for box in south.values())
    spine_high = min(box[1] for box in north.values())
    if spine_high <= spine_low:
        return channels, faults + [f"no spine between the partition rows ({spine_low:.2f} to {spine_high:.2f} um)"]
    rows = [r for r in facts["rows"] if r[1] >= spine_low - 1e-3 and r[3] <= spine_high + 1e-3]
    for name, box in sorted(parts.items()):
        facing = [r for r in rows if overlap(r[0], r[2], box[0], box[2]) > 0]
        if not facing:
            faults.append(f"no spine row faces {name}")
            continue
        if name in south:
            width = min(r[1] for r in facing) - box[3]
        else:
            width = box[1] - max(r[3] for r in facing)
        channels.append((f"{name} to the spine rows", width))
    return channels, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="floorplan facts of the top layout (JSON)")
    parser.add_argument("--master", default=PARTITION)
    args = parser.parse_args()

    path = pathlib.Path(args.facts)
    if not path.exists():
        print(f"FAIL channels: {path} is missing")
        return 1
    facts = json.loads(path.read_text())
    channels, faults = measure(facts, args.master)
    for name, width in channels:
        print(f"  {name}: {width:.2f} um")
    for fault in faults:
        print(f"  {fault}")
    if not channels:
        print(f"FAIL channels {facts['design']}: nothing measured, limit {LIMIT:.0f} um")
        return 1
    worst_name, worst = max(channels, key=lambda channel: channel[1])
    negative = [name for name, width in channels if width < 0]
    verdict = "PASS" if not faults and not negative and worst <= LIMIT else "FAIL"
    print(f"{verdict} channels {facts['design']}: widest {worst:.2f} um ({worst_name}), limit {LIMIT:.0f} um"
          + (f", overlapping: {', '.join(negative)}" if negative else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
