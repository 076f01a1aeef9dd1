#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

SECTIONS = ["inputs", "parasitics", "setup", "hold", "sinks", "end"]
NUMBER = r"(-?\d+(?:\.\d+)?|-?INF)"

# LINE FORMATS
PATTERNS = {
    "inputs": [
        ("mode", r"mode (\S+)"),
        ("corner", r"corner (\S+)"),
        ("liberty", r"liberty (\S+)"),
        ("netlist", r"netlist (\S+) (\S+)"),
        ("spef", r"spef (\S+) (\S+)"),
        ("no_spef", r"parasitics not read"),
    ],
    "parasitics": [
        ("not_read", r"not read"),
        ("unannotated", r"unannotated drivers (\d+)"),
        ("loaded", r"unannotated drivers with loads (\d+)"),
        ("partial", r"partially unannotated drivers (\d+)"),
    ],
    "setup": [
        ("wns", rf"wns max {NUMBER}"),
        ("tns", rf"tns max {NUMBER}"),
        ("worst", rf"worst slack max {NUMBER}"),
        ("violations", r"violating endpoints max (\d+)"),
    ],
    "hold": [
        ("wns", rf"wns min {NUMBER}"),
        ("tns", rf"tns min {NUMBER}"),
        ("worst", rf"worst slack min {NUMBER}"),
        ("violations", r"violating endpoints min (\d+)"),
    ],
    "sinks": [
        ("sink", rf"sink (\S+) {NUMBER} {NUMBER} (.+)"),
        ("gate", r"gate (\S+) (.+)"),
        ("unclocked", r"unclocked registers (\d+)"),
        ("root", rf"root (\S+) (\S+) {NUMBER} {NUMBER} (.+)"),
        ("entry", rf"entry (\S+) (\S+) {NUMBER} {NUMBER} (.+)"),
    ],
    "end": [],
}


class Unreadable(Exception):
    pass


def number(text):
    return float(text.replace("INF", "inf"))


def parse_report(path):
    """{section: {key: [match groups, ...]}} from the session's timing report."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    found = {}
    section = None
    for index, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        heading = re.fullmatch(r"## (\S+)", line)
        if heading:
            section = heading.group(1)
            if section not in SECTIONS or section in found:
                raise Unreadable(f"line {index} of {path}: unexpected section {section}")
            found[section] = {}
            continue
        for key, pattern in PATTERNS.get(section, []):
            match = re.fullmatch(pattern, line)
            if match:
                found[section].setdefault(key, []).append(match.groups())
                break
        else:
            raise Unreadable(f"unparsed line {index} of {path}: {line}")
    missing = [name for name in SECTIONS if name not in found]
    if missing:
        raise Unreadable(f"{path} has no section {', '.join(missing)}")
    if list(found) != SECTIONS:
        raise Unreadable(f"{path} has its sections out of order")
    return found


def single(section, key, name, path):
    values = section.get(key, [])
    if len(values) != 1:
        raise Unreadable(f"{path} gives {name} {len(values)} times")
    return values[0]


def boundary_paths(path, instances):
    """[(slack ns, startpoint, endpoint, crossings)] from an sta JSON path report."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        checks = json.loads(path.read_text())["checks"]
        paths = []
        for check in checks:
            pins = [point["pin"] for point in check["source_path"]]
            owners = [next((name for name in instances if pin.startswith(name + "/")), "top") for pin in pins]
            crossings = []
            for before, after in zip(owners, owners[1:]):
                if before != after:
                    crossings.append(f"into {after}" if before == "top" else f"out of {before}")
            paths.append((check["slack"] * 1e9, check["startpoint"], check["endpoint"], crossings))
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path} cannot be read: {error}")
    return sorted(paths, key=lambda entry: entry[0])


class Session:
    def __init__(self, folder, top, mode, corner):
        self.folder = folder
        self.top = top
        self.mode = mode
        self.corner = corner
        self.label = f"{mode}/{corner}"
        self.items = []
        self.notes = []
        self.figures = {}

    def item(self, passed, name, text):
        self.items.append(("PASS" if passed else "FAIL", name, text))


def last_error(log):
    if not log.is_file():
        return f"{log} is missing"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    errors = [line for line in lines if line.startswith("Error")]
    return (errors or lines or [f"{log} is empty"])[-1]


def judge(session, instances, limits, path_count):
    folder = session.folder
    status = folder / "status"
    if not status.is_file():
        session.item(False, "run", "the session did not finish")
        return
    code = status.read_text().strip()
    if code != "0":
        session.item(False, "run", f"sta exited with {code}: {last_error(folder / 'sta.log')}")
        return
    report = parse_report(folder / "timing.rpt")
    setup_paths = boundary_paths(folder / "boundary_setup.json", instances)
    hold_paths = boundary_paths(folder / "boundary_hold.json", instances)
    path = folder / "timing.rpt"

    # INPUTS
    inputs = report["inputs"]
    mode, = single(inputs, "mode", "the mode", path)
    corner, = single(inputs, "corner", "the corner", path)
    if (mode, corner) != (session.mode, session.corner):
        session.item(False, "report", f"{path} is of {mode}/{corner}")
        return
    if len(inputs.get("netlist", [])) != 2 or not inputs.get("liberty"):
        session.item(False, "report", f"{path} does not name both netlists and the Liberty files")
        return
    session.notes += [f"netlist {level} {name}" for level, name in inputs["netlist"]]

    # PARASITICS
    parasitics = report["parasitics"]
    if "not_read" in parasitics or "no_spef" in inputs:
        session.item(False, "parasitics", "not read (NO_SPEF=1), so no figure here is a sign-off figure")
    else:
        spefs = dict(inputs.get("spef", []))
        absent = [name for name in [session.top] + instances if name not in spefs]
        loaded, = single(parasitics, "loaded", "the unannotated drivers with loads", path)
        partial, = single(parasitics, "partial", "the partially unannotated drivers", path)
        unannotated, = single(parasitics, "unannotated", "the unannotated drivers", path)
        log = folder / "sta.log"
        if not log.is_file():
            raise Unreadable(f"{log} is missing")
        warnings = [line for line in log.read_text(errors="replace").splitlines()
                    if line.startswith("Warning") and ".spef" in line]
        session.notes += [f"spef {level} {name}" for level, name in inputs.get("spef", [])]
        text = (f"{unannotated} drivers without parasitics, {loaded} of them with loads, {partial} partly annotated, "
                f"{len(warnings)} SPEF warnings")
        if absent:
            text = f"no SPEF read for {', '.join(absent)}"
        session.item(not absent and loaded == "0" and partial == "0" and not warnings, "parasitics", text)

    # SLACK
    for name in ("setup", "hold"):
        values = report[name]
        wns, = single(values, "wns", f"the {name} WNS", path)
        tns, = single(values, "tns", f"the {name} TNS", path)
        violations, = single(values, "violations", f"the {name} violations", path)
        session.figures[name] = (number(wns), number(tns), int(violations))
        session.item(int(violations) == 0 and number(wns) >= 0, name,
                     f"WNS {number(wns):.3f} ns, TNS {number(tns):.3f} ns, {violations} violating endpoints")
    for name, paths in (("setup", setup_paths), ("hold", hold_paths)):
        if not paths:
            session.item(False, f"boundary {name}", "no timed path crosses a partition boundary")
            continue
        session.figures[f"boundary {name}"] = paths[:path_count]

    # CLOCKS
    sinks = report["sinks"]
    unclocked, = single(sinks, "unclocked", "the unclocked registers", path)
    session.item(unclocked == "0", "clocks", f"{unclocked} registers without a propagated clock")
    arrivals = {}
    for clock, early, late, pin in sinks.get("sink", []):
        arrivals.setdefault(clock, []).append(((number(early) + number(late)) / 2, pin))
    if not arrivals:
        session.item(False, "clocks", "no clock reaches a sink")
        return
    roots = {}
    entries = {}
    for kind, table in (("root", roots), ("entry", entries)):
        for instance, clock, early, late, pin in sinks.get(kind, []):
            table[instance, clock] = ((number(early) + number(late)) / 2, pin)

    # Each partition from its own clock pin
    for clock in sorted(arrivals):
        spans = {}
        for instance in instances:
            if (instance, clock) not in roots or (instance, clock) not in entries:
                continue
            inside = [(time, pin) for time, pin in arrivals[clock] if pin.startswith(instance + "/")]
            if inside:
                latest, pin = max(inside)
                spans[instance] = (latest - roots[instance, clock][0], latest - entries[instance, clock][0], pin)
        if not spans:
            continue
        absent = [instance for instance in instances if instance not in spans]
        if absent:
            session.item(False, f"insertion partitions {clock}", f"no clock pin or sink of {clock} in {', '.join(absent)}")
            continue
        worst, least, pin = max(spans.values())
        session.figures[f"insertion partitions {clock}"] = worst
        each = ", ".join(f"{spans[instance][0]:.3f}" for instance in instances)
        session.item(worst <= limits["partition"], f"insertion partitions {clock}",
                     f"{each} ns from the cell driving each clock pin ({least:.3f} ns from the first cell inside), "
                     f"worst to {pin}, limit {limits['partition']} ns")
    if not any(name.startswith("insertion partitions") for _, name, _ in session.items):
        session.item(False, "insertion partitions", "no clock reaches a partition sink through its clock pin")

    # INSERTION BY SINK GROUP
    # Partition sinks by instance, memory clock pins, and the top's registers
    # by clock, by unit and by whether a clock gate lies above them.
    gates = {pin: gate for gate, pin in sinks.get("gate", [])}
    groups = {}
    for clock, times in arrivals.items():
        for time, pin in times:
            owner = next((name for name in instances if pin.startswith(name + "/")), None)
            if owner:
                group = f"{owner} {clock}"
            elif pin.endswith("/A_CLK") or pin.endswith("/B_CLK"):
                group = f"staging macros {clock}"
            else:
                unit = pin.split("/")[0].split(".")[0] if "." in pin.split("/")[0] else "top level"
                kind = "ungated" if gates.get(pin, "none") == "none" else "gated"
                group = f"{unit} {kind} {clock}"
            groups.setdefault(group, []).append(time)
    session.figures["groups"] = {group: (min(times), sum(times) / len(times), max(times), len(times))
                                 for group, times in groups.items()}

    for clock, times in sorted(arrivals.items()):
        latest, latest_pin = max(times)
        earliest, earliest_pin = min(times)
        session.figures[f"insertion {clock}"] = latest
        session.figures[f"skew {clock}"] = latest - earliest
        session.item(latest <= limits["top"], f"insertion {clock}",
                     f"{latest:.3f} ns from the port to {latest_pin}, limit {limits['top']} ns")
        session.item(latest - earliest <= limits["skew"], f"skew {clock}",
                     f"{latest - earliest:.3f} ns over {len(times)} sinks, {earliest:.3f} ns at {earliest_pin}, "
                     f"limit {limits['skew']} ns")


def main():
    parser = argparse.ArgumentParser(description="Summarize the flat timing sessions of one run.")
    parser.add_argument("run", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--partition-insertion", type=float, required=True)
    parser.add_argument("--top-insertion", type=float, required=True)
    parser.add_argument("--skew", type=float, required=True)
    parser.add_argument("--paths", type=int, default=3)
    arguments = parser.parse_args()
    limits = {"partition": arguments.partition_insertion, "top": arguments.top_insertion, "skew": arguments.skew}

    sessions = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            session = Session(arguments.run / f"{mode}.{corner}", arguments.top, mode, corner)
            try:
                judge(session, arguments.instances, limits, arguments.paths)
            except Unreadable as error:
                session.item(False, "report", str(error))
            sessions.append(session)

    # SUMMARY
    lines = ["Flat timing of both levels, one sta session for each mode and corner. Clock arrivals are the "
             "midpoint of the early and late arrival at each sink. A partition's insertion is judged from the "
             "output of the top's cell that drives its clock pin, and is also given from the first cell inside.", ""]
    for session in sessions:
        lines.append(f"{session.label}")
        lines += [f"  {note}" for note in session.notes]
        for verdict, name, text in session.items:
            lines.append(f"  {verdict} {name}: {text}")
        for name in ("boundary setup", "boundary hold"):
            for slack, start, end, crossings in session.figures.get(name, []):
                lines.append(f"  {name} {slack:.3f} ns: {start} -> {end} ({', '.join(crossings) or 'no crossing'})")
        lines.append("")

    # Worst figure of each kind over every session, with where it was seen.
    worst = {}
    for session in sessions:
        for name, value in session.figures.items():
            if name.startswith("insertion") or name.startswith("skew"):
                if name not in worst or value > worst[name][0]:
                    worst[name] = (value, session.label)
    for name, (value, label) in sorted(worst.items()):
        lines.append(f"worst {name}: {value:.3f} ns in {label}")

    # Insertion by sink group, one column of min / mean / max for each corner of each mode
    for mode in arguments.modes:
        columns = [session for session in sessions if session.mode == mode and "groups" in session.figures]
        if not columns:
            continue
        names = sorted({group for session in columns for group in session.figures["groups"]})
        lines.append("")
        lines.append(f"insertion by sink group, {mode} mode, ns (min / mean / max, sinks)")
        lines.append(f"{'group':<40}" + "".join(f"  {session.corner:>30}" for session in columns))
        for group in names:
            cells = []
            for session in columns:
                entry = session.figures["groups"].get(group)
                cells.append(f"{entry[0]:.3f} / {entry[1]:.3f} / {entry[2]:.3f} {entry[3]:>5}" if entry else "-")
            lines.append(f"{group:<40}" + "".join(f"  {cell:>30}" for cell in cells))

    failed = any(verdict == "FAIL" for session in sessions for verdict, _, _ in session.items)
    lines.append("")
    lines.append(f"FLAT TIMING {'FAIL' if failed else 'PASS'}")
    arguments.run.mkdir(parents=True, exist_ok=True)
    (arguments.run / "summary.txt").write_text("\n".join(lines) + "\n")

    for session in sessions:
        for verdict, name, text in session.items:
            print(f"{verdict} {session.label} {name}: {text}")
        for name in ("boundary setup", "boundary hold"):
            paths = session.figures.get(name)
            if paths:
                slack, start, end, crossings = paths[0]
                print(f"     {session.label} worst {name} path {slack:.3f} ns: {start} -> {end} ({', '.join(crossings)})")
    for name, (value, label) in sorted(worst.items()):
        print(f"     worst {name}: {value:.3f} ns in {label}")
    print(f"FLAT TIMING {'FAIL' if failed else 'PASS'} (summary in {arguments.run / 'summary.txt'})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
