#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

# About 23 ns at the slow corner, which puts the chain's path below every
# other boundary path of the placed netlists, whose clocks have no tree yet.
DELAY_CELLS = 40
DELAY_PORT = "desc_valid"


def make(arguments, target, log, settings):
    """Runs one make target of the check with these variables; returns (exit status, output)."""
    # The nested make runs its sessions alone, so it must not see this make's job server.
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    command = [arguments.make, "--no-print-directory", "-s", target] + [f"{key}={value}" for key, value in settings.items()]
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout


def run_check(arguments, name, variables):
    settings = {"FLAT_RUN_DIR": str(arguments.build / name), "FLAT_MODES": "func", "FLAT_CORNERS": "slow"} | variables
    return make(arguments, "flat-timing", arguments.build / f"{name}.log", settings)


def summarize(arguments, name):
    settings = {"FLAT_RUN_DIR": str(arguments.build / name), "FLAT_MODES": "func", "FLAT_CORNERS": "slow"}
    return make(arguments, "flat-summary", arguments.build / f"{name}.log", settings)


def expect(results, name, status, output, wanted):
    """The check must exit non-zero and print every wanted pattern."""
    absent = [pattern for pattern in wanted if not re.search(pattern, output, re.M)]
    passed = status != 0 and not absent
    detail = f"exit {status}" + (f", missing {absent}" if absent else "")
    results.append((passed, name, detail))


def main():
    parser = argparse.ArgumentParser(description="Show the flat timing check failing on bad inputs.")
    parser.add_argument("build", type=Path)
    parser.add_argument("--make", default="make")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    arguments = parser.parse_args()
    inputs = arguments.build / "inputs"
    partition_netlist = inputs / f"{arguments.partition}.v"
    top_netlist = inputs / f"{arguments.top}.v"
    partition_spef = inputs / f"{arguments.partition}.spef"
    top_spef = inputs / f"{arguments.top}.spef"
    for path in (partition_netlist, top_netlist, partition_spef, top_spef):
        if not path.is_file():
            sys.exit(f"FLAT TIMING TEST FAIL: {path} is missing")
    netlists = {"FLAT_PARTITION_NETLIST": str(partition_netlist), "FLAT_TOP_NETLIST": str(top_netlist)}

    # BAD INPUTS
    # One loaded net is cut out of the partition's SPEF, so each of the four
    # copies must show exactly one loaded driver without parasitics. The copy
    # takes the divider that the sign-off extraction writes for a flat layout
    # whose names hold slashes.
    text = partition_spef.read_text().replace("*DIVIDER /", "*DIVIDER |", 1)
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END$", text, re.M | re.S):
        if re.search(r"^\*I \S+ I\b", match.group(0), re.M) and not re.search(r"^\*P ", match.group(0), re.M):
            cut = match
            break
    else:
        sys.exit(f"FLAT TIMING TEST FAIL: no loaded net in {partition_spef}")
    incomplete_spef = inputs / f"{arguments.partition}.incomplete.spef"
    incomplete_spef.write_text(text[:cut.start()] + text[cut.end() + 1:])

    delayed_netlist = inputs / f"{arguments.partition}.delayed.v"
    subprocess.run([sys.executable, "scripts/flat/insert_delay.py", str(partition_netlist), str(delayed_netlist),
                    "--port", DELAY_PORT, "--cells", str(DELAY_CELLS)], check=True)

    cases = {
        "missing_netlist": netlists | {"FLAT_PARTITION_NETLIST": str(inputs / "absent.v"), "NO_SPEF": "1"},
        "missing_spef": netlists | {"FLAT_TOP_SPEF": str(top_spef), "FLAT_PARTITION_SPEF": str(inputs / "absent_%.spef")},
        "incomplete_spef": netlists | {"FLAT_TOP_SPEF": str(top_spef), "FLAT_PARTITION_SPEF": str(incomplete_spef)},
        "extra_delay": netlists | {"FLAT_PARTITION_NETLIST": str(delayed_netlist), "NO_SPEF": "1"},
    }
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        runs = {name: pool.submit(run_check, arguments, name, variables) for name, variables in cases.items()}
        outcome = {name: future.result() for name, future in runs.items()}

    results = []
    expect(results, "missing_netlist", *outcome["missing_netlist"],
           [r"^FAIL func/slow run: .*missing netlist .*absent\.v", r"^FLAT TIMING FAIL"])
    expect(results, "missing_spef", *outcome["missing_spef"],
           [r"^FAIL func/slow run: .*missing spef .*absent_slow_1p08V_125C\.spef", r"^FLAT TIMING FAIL"])
    expect(results, "incomplete_spef", *outcome["incomplete_spef"],
           [rf"^FAIL func/slow parasitics: \d+ drivers without parasitics, {len(arguments.instances)} of them with loads",
            r"^FLAT TIMING FAIL"])
    expect(results, "extra_delay", *outcome["extra_delay"],
           [r"^FAIL func/slow setup: WNS -", r"^FAIL func/slow parasitics: not read", r"^FLAT TIMING FAIL"])

    # The chain must sit on the worst boundary path that the check reports.
    session = arguments.build / "extra_delay" / "func.slow"
    try:
        worst = json.loads((session / "boundary_setup.json").read_text())["checks"]
        worst = min(worst, key=lambda check: check["slack"])
        on_path = any(point["pin"].split("/")[-2].startswith("flat_test_delay_") for point in worst["source_path"]
                      if "/" in point["pin"])
        results.append((on_path and worst["slack"] < 0, "extra_delay path",
                        f"worst boundary setup path {worst['slack'] * 1e9:.3f} ns, "
                        f"{'through' if on_path else 'not through'} the delay chain"))
    except (OSError, ValueError, KeyError) as error:
        results.append((False, "extra_delay path", f"no boundary report: {error}"))

    # DAMAGED REPORTS
    damages = {
        "unparsed_line": (lambda folder: insert_line(folder / "timing.rpt", "## hold", "slack looks fine"),
                          r"^FAIL func/slow report: unparsed line \d+ .*slack looks fine"),
        "missing_section": (lambda folder: drop_section(folder / "timing.rpt", "hold"),
                            r"^FAIL func/slow report: .* has no section hold"),
        "missing_boundary": (lambda folder: (folder / "boundary_hold.json").unlink(),
                             r"^FAIL func/slow report: .*boundary_hold\.json is missing"),
        "unfinished_session": (lambda folder: (folder / "status").unlink(),
                               r"^FAIL func/slow run: the session did not finish"),
    }
    for name, (damage, pattern) in damages.items():
        folder = arguments.build / name
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(arguments.build / "extra_delay", folder)
        damage(folder / "func.slow")
        expect(results, name, *summarize(arguments, name), [pattern, r"^FLAT TIMING FAIL"])

    for passed, name, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failed = not all(passed for passed, _, _ in results)
    print(f"FLAT TIMING TEST {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


def insert_line(path, before, line):
    lines = path.read_text().splitlines()
    lines.insert(lines.index(before), line)
    path.write_text("\n".join(lines) + "\n")


def drop_section(path, section):
    lines = path.read_text().splitlines()
    start = lines.index(f"## {section}")
    end = next(index for index in range(start + 1, len(lines)) if lines[index].startswith("## "))
    path.write_text("\n".join(lines[:start] + lines[end:]) + "\n")


if __name__ == "__main__":
    sys.exit(main())
