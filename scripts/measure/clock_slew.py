#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import sys


class CannotMeasure(Exception):
    pass


def clock_limits(path):
    """Each set_max_transition on clocks that covers clock paths: (clock pattern, edges, limit in ns)."""
    text = re.sub(r"\\\n", " ", pathlib.Path(path).read_text())
    limits = []
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if not line.startswith("set_max_transition"):
            continue
        match = re.fullmatch(r"set_max_transition\s+((?:-\w+\s+)*)([\d.]+)\s+((?:-\w+\s+)*)\[\s*(\w+)\s*(.*?)\s*\]", line)
        if not match:
            raise CannotMeasure(f"{path}: cannot read '{line}'")
        flags = set((match.group(1) + match.group(3)).split())
        command, objects = match.group(4), match.group(5).strip("{} ")
        if command not in ("all_clocks", "get_clocks") or "-data_path" in flags:
            continue
        if flags - {"-clock_path", "-rise", "-fall"}:
            raise CannotMeasure(f"{path}: cannot read the options of '{line}'")
        edges = {edge for edge in ("rise", "fall") if f"-{edge}" in flags} or {"rise", "fall"}
        for pattern in objects.split() if command == "get_clocks" else ["*"]:
            limits.append((pattern, edges, float(match.group(2))))
    return limits


def read_slews(path):
    if not pathlib.Path(path).exists():
        raise CannotMeasure(f"{path} is missing")
    pins = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split("\t")
        try:
            pins.append((fields[0], [c for c in fields[1].split(",") if c], float(fields[2]), float(fields[3])))
        except (IndexError, ValueError):
            raise CannotMeasure(f"{path}: unread line {line!r}")
    if not pins:
        raise CannotMeasure(f"{path} lists no clock pins")
    return pins


def judge(pins, limits):
    """The worst slew, and the pins over a limit with the limit they break."""
    worst = max(((max(rise, fall), pin) for pin, _, rise, fall in pins))
    over = []
    for pin, clocks, rise, fall in pins:
        for pattern, edges, limit in limits:
            if any(fnmatch.fnmatchcase(clock, pattern) for clock in clocks):
                slew = max(value for edge, value in (("rise", rise), ("fall", fall)) if edge in edges)
                if slew > limit:
                    over.append((slew - limit, pin, slew, limit))
    return worst, sorted(over, reverse=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "SDC", "SLEWS"),
                        help="a mode and corner, its constraints and the slews measured on its clock tree")
    args = parser.parse_args()

    failed, limited, worst_all = False, False, None
    try:
        for mode, corner, sdc, slews in args.run:
            limits = clock_limits(sdc)
            worst, over = judge(read_slews(slews), limits)
            if worst_all is None or worst[0] > worst_all[0]:
                worst_all = (worst[0], worst[1], mode, corner)
            if not limits:
                print(f"  {mode} {corner}: worst {worst[0]:.3f} ns at {worst[1]}, no clock-path limit in {sdc}")
                continue
            limited = True
            for excess, pin, slew, limit in over[:5]:
                print(f"  over: {mode} {corner} {pin} {slew:.3f} ns, limit {limit:g} ns")
            tightest = min(limit for _, _, limit in limits)
            verdict = "FAIL" if over else "PASS"
            failed |= bool(over)
            print(f"{verdict} clock slew {args.level} {mode} {corner}: worst {worst[0]:.3f} ns at {worst[1]}, "
                  f"{len(over)} pins over, limit {tightest:g} ns")
    except CannotMeasure as error:
        print(f"FAIL clock slew {args.level}: {error}")
        return 1
    if not limited:
        print(f"PASS clock slew {args.level}: no clock-path limit in the constraints, worst {worst_all[0]:.3f} ns "
              f"at {worst_all[1]} ({worst_all[2]} {worst_all[3]})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
