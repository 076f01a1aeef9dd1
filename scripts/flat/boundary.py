#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from summarize import Unreadable, last_error, number

VIEWS = {"top": "top alone", "flat": "flat"}
CHECKS = {"setup": 0, "hold": 1}
DIRECTIONS = {"input": "into", "output": "out of"}
FIGURE = r"(-?\d+\.\d+|-?INF)"

# LINE FORMATS
FORMATS = {
    "inputs": {
        "view": r"view (\S+)",
        "mode": r"mode (\S+)",
        "corner": r"corner (\S+)",
        "liberty": r"liberty (\S+)",
        "netlist": r"netlist (\S+) (\S+)",
        "spef": r"spef (\S+) (\S+)",
    },
    "design": {
        "worst": rf"worst (setup|hold) {FIGURE}",
        "mean": rf"mean arrival (\S+) {FIGURE}",
        "unannotated": r"(partially )?unannotated drivers (\d+)",
    },
    "pins": {
        "pin": rf"pin (\S+) (\S+) (input|output) ([01])" + rf" {FIGURE}" * 7,
    },
    "end": {},
}


class Pin:
    """One partition pin as one session saw it. Slacks and arrivals in ns, inf where no path runs."""

    def __init__(self, fields):
        self.instance, self.port, self.direction, annotated = fields[:4]
        self.annotated = annotated == "1"
        values = [number(field) for field in fields[4:]]
        self.slack = values[0:2]
        self.vertex = values[2:4]
        self.arrival = values[4:6]
        self.slew = values[6]

    @property
    def name(self):
        return f"{self.instance}/{self.port}"


def read_session(folder, view, corner):
    """(design figures, {(instance, port): Pin}) from one session, or Unreadable."""
    status = folder / "status"
    if not status.is_file():
        raise Unreadable(f"{folder} holds no finished session")
    code = status.read_text().strip()
    if code != "0":
        raise Unreadable(f"the session exited with {code}: {last_error(folder / 'sta.log')}")
    path = folder / "boundary.rpt"
    if not path.is_file():
        raise Unreadable(f"{path} is missing")

    found = {}
    section = None
    for index, line in enumerate(path.read_text().splitlines(), 1):
        heading = re.fullmatch(r"## (\S+)", line)
        if heading:
            section = heading.group(1)
            if section not in FORMATS or section in found:
                raise Unreadable(f"line {index} of {path}: unexpected section {section}")
            found[section] = []
            continue
        for key, pattern in FORMATS.get(section, {}).items():
            match = re.fullmatch(pattern, line)
            if match:
                found[section].append((key, match.groups()))
                break
        else:
            raise Unreadable(f"unparsed line {index} of {path}: {line}")
    if list(found) != list(FORMATS):
        raise Unreadable(f"{path} has sections {', '.join(found) or 'none'}, not {', '.join(FORMATS)}")

    inputs = {}
    for key, groups in found["inputs"]:
        inputs.setdefault(key, []).append(groups)
    if inputs.get("view") != [(view,)] or inputs.get("corner") != [(corner,)]:
        raise Unreadable(f"{path} is not of the {view} view at the {corner} corner")

    design = {"inputs": inputs, "worst": {}, "mean": {}, "unannotated": {}}
    for key, groups in found["design"]:
        design[key][groups[0] or ""] = groups[1]
    if set(design["worst"]) != set(CHECKS) or set(design["unannotated"]) != {"", "partially "}:
        raise Unreadable(f"{path} lacks the worst slack or the count of drivers without parasitics")

    pins = {}
    for _, groups in found["pins"]:
        pin = Pin(groups)
        if (pin.instance, pin.port) in pins:
            raise Unreadable(f"{path} lists {pin.name} twice")
        pins[pin.instance, pin.port] = pin
    return design, pins


def signed(value):
    return f"{value:+.3f}"


def plain(value):
    return "none" if value == float("inf") else f"{value:.3f}"


def compare(corner, sessions, instances, worst_count):
    """Lines of the table for one corner."""
    top_design, top_pins = sessions["top"]
    flat_design, flat_pins = sessions["flat"]
    for view, (_, pins) in sessions.items():
        absent = [name for name in instances if not any(instance == name for instance, _ in pins)]
        if absent:
            raise Unreadable(f"{view}/{corner} lists no pin of {', '.join(absent)}")
    for view, other in (("top", "flat"), ("flat", "top")):
        missing = sorted(set(sessions[other][1]) - set(sessions[view][1]))
        if missing:
            names = ", ".join(f"{instance}/{port}" for instance, port in missing[:5])
            raise Unreadable(f"{view}/{corner} lacks {len(missing)} pins that {other}/{corner} lists: {names}")
    for key, pin in top_pins.items():
        if flat_pins[key].direction != pin.direction:
            raise Unreadable(f"{pin.name} is an {pin.direction} in top/{corner} and not in flat/{corner}")

    lines = [f"{corner} corner", ""]
    lines.append(f"  {'':<34}{'top alone':>12}{'flat':>12}")
    for check in CHECKS:
        lines.append(f"  {'worst ' + check + ' of the design':<34}" +
                     "".join(f"{number(design['worst'][check]):>12.3f}" for design in (top_design, flat_design)))
    for clock in sorted(set(top_design["mean"]) | set(flat_design["mean"])):
        cells = [design["mean"].get(clock) for design in (top_design, flat_design)]
        lines.append(f"  {'mean clock arrival ' + clock:<34}" +
                     "".join(f"{number(cell):>12.3f}" if cell else f"{'-':>12}" for cell in cells))
    lines.append(f"  {'drivers without parasitics':<34}" +
                 "".join(f"{design['unannotated']['']:>12}" for design in (top_design, flat_design)))
    bare = sorted(pin.name for key, pin in top_pins.items() if not pin.annotated or not flat_pins[key].annotated)
    lines.append(f"  {'of them on partition pin nets':<34}{len(bare):>12}")
    lines.append("")

    header = (f"  {'check':<6} {'direction':<17} {'pins':>5} {'top alone':>10} {'flat':>8} {'mean diff':>10} "
              f"{'max diff':>9} {'driver':>8}  pin of the max diff")
    lines += [header, "  " + "-" * (len(header) + 6)]
    listed = []
    notes = []
    for check, index in CHECKS.items():
        for direction, word in DIRECTIONS.items():
            pairs = [(pin, flat_pins[key]) for key, pin in sorted(top_pins.items()) if pin.direction == direction]
            timed = [(top, flat) for top, flat in pairs if top.slack[index] != float("inf") and flat.slack[index] != float("inf")]
            one_view = [(top, flat) for top, flat in pairs if (top.slack[index] == float("inf")) != (flat.slack[index] == float("inf"))]
            untimed = len(pairs) - len(timed) - len(one_view)
            label = f"{word} partitions"
            if not timed:
                lines.append(f"  {check:<6} {label:<17} {0:>5}   no pin timed in both")
                continue
            differences = [top.slack[index] - flat.slack[index] for top, flat in timed]
            largest = max(range(len(timed)), key=lambda at: abs(differences[at]))
            shifts = [top.arrival[index] - flat.arrival[index] for top, flat in timed
                      if abs(top.arrival[index]) != float("inf") and abs(flat.arrival[index]) != float("inf")]
            shift = signed(sum(shifts) / len(shifts)) if shifts else "-"
            lines.append(f"  {check:<6} {label:<17} {len(timed):>5} "
                         f"{min(top.slack[index] for top, _ in timed):>10.3f} "
                         f"{min(flat.slack[index] for _, flat in timed):>8.3f} "
                         f"{signed(sum(differences) / len(differences)):>10} {signed(differences[largest]):>9} "
                         f"{shift:>8}  {timed[largest][0].name}")
            if untimed:
                notes.append(f"{check} {label}: {untimed} pins with no timed path in either view")
            for top, flat in one_view:
                notes.append(f"{check} {label}: {top.name} timed in one view only "
                             f"(top alone {plain(top.slack[index])}, flat {plain(flat.slack[index])})")

            worst = sorted(timed, key=lambda pair: min(pair[0].slack[index], pair[1].slack[index]))
            apart = sorted(timed, key=lambda pair: -abs(pair[0].slack[index] - pair[1].slack[index]))
            for heading, ranked in ((f"worst {check}", worst), (f"largest {check} differences", apart)):
                listed.append(f"  {heading}, {label}:")
                for top, flat in ranked[:worst_count]:
                    listed.append(f"    {top.name:<36} top alone {top.slack[index]:>7.3f}  flat {flat.slack[index]:>7.3f}  "
                                  f"diff {signed(top.slack[index] - flat.slack[index])}  "
                                  f"slew {plain(top.slew)} / {plain(flat.slew)}")

            # The loads' vertex slack, against the path figure
            for view, pins in (("top alone", [top for top, _ in timed]), ("flat", [flat for _, flat in timed])):
                above = [pin.vertex[index] - pin.slack[index] for pin in pins if pin.vertex[index] > pin.slack[index] + 0.001]
                if above:
                    notes.append(f"{check} {label}, {view}: the loads' vertex slack reads above the path figure "
                                 f"at {len(above)} pins, by up to {max(above):.3f} ns")

    lines += [""] + listed
    if notes:
        lines += [""] + [f"  {note}" for note in notes]
    if bare:
        lines.append(f"  pins whose net has no parasitics in a view: {', '.join(bare)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pair the top alone and flat sessions pin by pin at the partition boundary.")
    parser.add_argument("run", type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--worst", type=int, default=3)
    arguments = parser.parse_args()

    failures = []
    tables = []
    for corner in arguments.corners:
        sessions = {}
        for view in VIEWS:
            try:
                sessions[view] = read_session(arguments.run / f"{view}.{corner}", view, corner)
            except Unreadable as error:
                failures.append(f"{view}/{corner}: {error}")
        if len(sessions) < len(VIEWS):
            continue
        try:
            tables += compare(corner, sessions, arguments.instances, arguments.worst) + [""]
        except Unreadable as error:
            failures.append(str(error))

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("BOUNDARY TIMING FAIL")
        return 1

    # SUMMARY
    lines = ["Partition boundary timing, func mode: the top alone on the partition's Liberty view against flat",
             "timing. Each figure is the worst slack in ns of the paths through one signal pin of the partition",
             "copies. A difference is top alone minus flat, so a positive one means that the Liberty view is",
             "optimistic there. The driver column is the mean shift of the arrival at the pin net's driver (late",
             "for setup, early for hold), top alone minus flat. A slew is the greatest at the loads on the far",
             "side of the pin (the partition's for an input), in the top alone and in the flat session.", ""] + tables
    summary = arguments.run / "boundary.txt"
    summary.write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"BOUNDARY TIMING DONE (table in {summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
