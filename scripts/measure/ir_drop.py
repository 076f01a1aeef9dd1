#!/usr/bin/env python3
import argparse
import re
import sys

from signoff_run import CannotMeasure, load_run

LIMIT = 3.0                            # percent of the supply, both levels together
RAILS = ("VDD", "VSS")
ITEM = re.compile(r"^([\d.eE+-]+) % \(at most ([\d.eE+-]+)\), ([\d.eE+-]+) mV at (.*)$")


def drops(run, database):
    """The worst static drop of each rail in a run's ir check: percent of the supply, mV and where."""
    report = load_run(run, database)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise CannotMeasure(f"{run}/report.json has no ir check")
    found = {}
    for rail in RAILS:
        item = next((i for i in check.get("items", []) if i["name"] == f"drop/{rail}"), None)
        if item is None:
            raise CannotMeasure(f"{run}/report.json has no drop of {rail}")
        match = ITEM.match(item["text"])
        if item["status"] == "error" or not match:
            raise CannotMeasure(f"{run}/report.json: drop/{rail} is not a measured figure ({item['text']})")
        found[rail] = (float(match.group(1)), float(match.group(3)), match.group(4))
    return report["name"], found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", required=True, metavar=("FOLDER", "DATABASE"),
                        help="a level's sign-off run folder and the layout it must have analysed")
    args = parser.parse_args()

    try:
        levels = [drops(folder, database) for folder, database in args.run]
    except CannotMeasure as error:
        print(f"FAIL static IR drop: {error}, limit {LIMIT:g}% per rail")
        return 1

    failed = False
    for rail in RAILS:
        for name, found in levels:
            share, millivolts, where = found[rail]
            print(f"  {rail} {name}: {share:.3g}% ({millivolts:.3g} mV at {where})")
        total = sum(found[rail][0] for _, found in levels)
        millivolts = sum(found[rail][1] for _, found in levels)
        verdict = "PASS" if total <= LIMIT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} static IR drop {rail}: {total:.3g}% ({millivolts:.3g} mV) over "
              f"{' and '.join(name for name, _ in levels)}, limit {LIMIT:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
