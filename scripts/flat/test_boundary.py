#!/usr/bin/env python3
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

INSTANCES = ["u_partition_nw", "u_partition_se"]

# HAND-MADE SESSIONS
# Fields after the direction: annotated, setup, hold, setup and hold from the
# loads' vertex slack, late and early arrival at the net's driver, slew.
PINS = {
    "top": [
        "pin u_partition_nw desc_valid input 1 -0.1000 0.5000 -0.1000 0.5000 4.2000 3.1000 0.1000",
        "pin u_partition_nw res_valid output 1 0.4000 0.2000 0.4000 0.2000 5.0000 4.0000 0.1000",
        "pin u_partition_nw scan_en input 1 INF INF INF INF -INF INF INF",
        "pin u_partition_se desc_valid input 1 0.2000 0.6000 0.2000 0.6000 4.1000 3.0000 0.1000",
        "pin u_partition_se res_valid output 1 0.1000 0.3000 0.1000 0.3000 5.1000 4.1000 0.1000",
        "pin u_partition_se scan_en input 1 INF INF INF INF -INF INF INF",
    ],
    "flat": [
        "pin u_partition_nw desc_valid input 1 -0.3000 0.4000 -0.2000 0.4000 4.2000 3.1000 0.1000",
        "pin u_partition_nw res_valid output 1 0.3000 0.2500 0.3000 0.2500 5.2000 3.9000 0.1000",
        "pin u_partition_nw scan_en input 1 INF INF INF INF -INF INF INF",
        "pin u_partition_se desc_valid input 1 0.1000 0.6500 0.1000 0.6500 4.1000 3.0000 0.1000",
        "pin u_partition_se res_valid output 1 0.1000 0.2000 0.1000 0.2000 5.1000 4.0000 0.1000",
        "pin u_partition_se scan_en input 1 INF INF INF INF -INF INF INF",
    ],
}


def write_session(folder, view, corner="slow"):
    folder.mkdir(parents=True)
    lines = ["## inputs", f"view {view}", "mode func", f"corner {corner}", "liberty cells.lib",
             "netlist jerboa_tfu top.v", "spef jerboa_tfu top.spef",
             "## design", "worst setup -0.3000", "worst hold 0.2000", "mean arrival clk 4.0000",
             "unannotated drivers 3", "partially unannotated drivers 0",
             "## pins", *PINS[view], "## end"]
    (folder / "boundary.rpt").write_text("\n".join(lines) + "\n")
    (folder / "sta.log").write_text("")
    (folder / "status").write_text("0\n")


def edit(path, change):
    path.write_text(change(path.read_text()))


def summarize(run):
    command = [sys.executable, str(Path(__file__).with_name("boundary.py")), str(run),
               "--corners", "slow", "--instances", *INSTANCES]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Show the boundary timing summary reading good sessions and failing on bad ones.")
    parser.add_argument("build", type=Path)
    arguments = parser.parse_args()
    shutil.rmtree(arguments.build, ignore_errors=True)
    results = []

    # GOOD SESSIONS
    good = arguments.build / "good"
    for view in PINS:
        write_session(good / f"{view}.slow", view)
    status, output = summarize(good)
    wanted = [
        r"^\s+setup\s+into partitions\s+2\s+-0\.100\s+-0\.300\s+\+0\.150\s+\+0\.200\s+\+0\.000\s+u_partition_nw/desc_valid$",
        r"^\s+hold\s+out of partitions\s+2\s+0\.200\s+0\.200\s+\+0\.025\s+\+0\.100\s+\+0\.100\s+u_partition_se/res_valid$",
        r"^\s+u_partition_nw/desc_valid\s+top alone\s+-0\.100\s+flat\s+-0\.300\s+diff \+0\.200  slew 0\.100 / 0\.100$",
        r"setup into partitions: 2 pins with no timed path in either view",
        r"setup into partitions, flat: the loads' vertex slack reads above the path figure at 1 pins, by up to 0\.100 ns",
        r"^BOUNDARY TIMING DONE",
    ]
    absent = [pattern for pattern in wanted if not re.search(pattern, output, re.M)]
    results.append((status == 0 and not absent, "good sessions", f"exit {status}" + (f", missing {absent}" if absent else "")))

    # BAD SESSIONS
    # Each case damages a copy of the good run, and the summary must exit
    # non-zero with the cause.
    damages = {
        "missing_session": (lambda run: shutil.rmtree(run / "flat.slow"),
                            r"^FAIL flat/slow: .*flat\.slow holds no finished session"),
        "crashed_session": (lambda run: ((run / "top.slow" / "status").write_text("1\n"),
                                         (run / "top.slow" / "sta.log").write_text("Error: boundary_timing.tcl, 35 missing spef top.spef\n")),
                            r"^FAIL top/slow: the session exited with 1: Error: .*missing spef top\.spef"),
        "unparsed_line": (lambda run: edit(run / "flat.slow" / "boundary.rpt", lambda text: text.replace("## end", "slack looks fine\n## end")),
                          r"^FAIL flat/slow: unparsed line \d+ .*slack looks fine"),
        "cut_short": (lambda run: edit(run / "top.slow" / "boundary.rpt", lambda text: text.replace("## end\n", "")),
                      r"^FAIL top/slow: .* has sections inputs, design, pins, not inputs, design, pins, end"),
        "missing_pin": (lambda run: edit(run / "flat.slow" / "boundary.rpt", lambda text: re.sub(r"^pin u_partition_se res_valid .*\n", "", text, flags=re.M)),
                        r"^FAIL flat/slow lacks 1 pins that top/slow lists: u_partition_se/res_valid"),
        "missing_instance": (lambda run: [edit(run / f"{view}.slow" / "boundary.rpt", lambda text: re.sub(r"^pin u_partition_se .*\n", "", text, flags=re.M))
                                          for view in PINS],
                             r"^FAIL top/slow lists no pin of u_partition_se"),
        "twice_listed": (lambda run: edit(run / "top.slow" / "boundary.rpt", lambda text: text.replace("## end", PINS["top"][0] + "\n## end")),
                         r"^FAIL top/slow: .* lists u_partition_nw/desc_valid twice"),
        "wrong_corner": (lambda run: edit(run / "flat.slow" / "boundary.rpt", lambda text: text.replace("corner slow", "corner fast")),
                         r"^FAIL flat/slow: .* is not of the flat view at the slow corner"),
        "bad_figure": (lambda run: edit(run / "top.slow" / "boundary.rpt", lambda text: text.replace("-0.1000 0.5000", "nan 0.5000", 1)),
                       r"^FAIL top/slow: unparsed line \d+ .*desc_valid input 1 nan"),
    }
    for name, (damage, pattern) in damages.items():
        run = arguments.build / name
        shutil.copytree(good, run)
        damage(run)
        status, output = summarize(run)
        passed = status != 0 and re.search(pattern, output, re.M) and re.search(r"^BOUNDARY TIMING FAIL$", output, re.M)
        results.append((bool(passed), name, f"exit {status}" + ("" if passed else f", output: {output.strip()[-300:]}")))

    for passed, name, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    failed = not all(passed for passed, _, _ in results)
    print(f"BOUNDARY TIMING TEST {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
