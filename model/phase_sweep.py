#!/usr/bin/env python3
"""Rates of the fill envelope's warps over many phases of the row, on the bench."""
import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys

import generate_cases

ROWS_PER_RUN = 8


# FAMILIES
# Each family is a warp, a reader latency and a number of phases. Phases are drawn from a
# fixed seed, u0 in [2, 18) (a tile column) and v0 in [175, 200), so that a rerun gives the same cases.
def family_cases(name, count, rng):
    turn = {"quarter": (0.75, 1.1, 1.04, 2200), "one_degree": (1.0, 1.1, 1.04, 2200),
            "turn_3.75": (3.75, 1.0, 1.0, 2100), "turn_4": (4.0, 1.0, 1.0, 2100),
            "turn_5": (5.0, 1.0, 1.0, 2100), "turn_6.5": (6.5, 1.0, 1.0, 2100),
            "turn_7": (7.0, 1.0, 1.0, 2100)}
    cases = {}
    for index in range(count):
        u0 = round(2.0 + 16.0 * rng.random(), 4)
        v0 = round(175.0 + 25.0 * rng.random(), 4)
        if name in turn:
            degrees, scale_x, scale_y, width = turn[name]
            for sign, label in ((1.0, "up"), (-1.0, "down")):
                cases["%s_%s_%02d" % (name, label, index)] = (degrees * sign, scale_x, scale_y, u0, v0, width)
        else:
            levels, scale = name.split("_")
            minor = 1.04 if levels == "both" else 0.98
            cases["%s_%02d" % (name, index)] = (0.0, float(scale), minor, u0, v0,
                                                min(4095, int(float(scale) * 1920) + 200))
    return cases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bench", help="the bench binary (build/bench/default/obj/Vjerboa_tfu_tb)")
    parser.add_argument("folder", help="scratch folder for the cases and logs")
    parser.add_argument("families", nargs="+",
                        help="quarter, one_degree, turn_DEGREES (3.75, 4, 5, 6.5, 7), both_S or alone_S "
                             "(horizontal move at scale S with both levels or level L alone)")
    parser.add_argument("--phases", type=int, default=24)
    parser.add_argument("--latency", type=int, default=0)
    parser.add_argument("--jobs", type=int, default=6)
    arguments = parser.parse_args()

    cases = {}
    for family in arguments.families:
        rng = random.Random(family)
        cases.update(family_cases(family, arguments.phases, rng))
    for name, (degrees, scale_x, scale_y, u0, v0, width) in cases.items():
        generate_cases.CASES[name] = (lambda d=degrees, a=scale_x, b=scale_y, u=u0, v=v0, w=width:
                                      generate_cases.rotate_at_phase(d, a, b, u, v, w))
        generate_cases.write_case(name, os.path.join(arguments.folder, "tests", "cases"))

    # BENCH RUNS
    names = sorted(cases)
    groups = [names[i:i + ROWS_PER_RUN] for i in range(0, len(names), ROWS_PER_RUN)]
    bench = os.path.abspath(arguments.bench)

    def run(group):
        latency = "%d" % arguments.latency
        result = subprocess.run([bench, "+test=" + ",".join(group), "+period_ns=7.482",
                                 "+latency_min=" + latency, "+latency_max=" + latency],
                                cwd=arguments.folder, capture_output=True, text=True)
        return group, result.stdout

    rates = {}
    failed = []
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for group, output in pool.map(run, groups):
            for name, rate in re.findall(r"^rate (\S+): .* ([\d.]+) pixels per 1000 cycles", output, re.M):
                rates[name] = float(rate)
            if "BENCH PASS" not in output.splitlines() or "%Error" in output:
                failed.append(group[0])
    missing = [name for name in names if name not in rates]

    # REPORT
    print("latency %d, %d phases a family" % (arguments.latency, arguments.phases))
    families = {}
    for name in names:
        families.setdefault(name.rsplit("_", 1)[0], []).append((rates.get(name, 0.0), name))
    for family, values in sorted(families.items()):
        values.sort()
        below = sum(1 for rate, _ in values if rate < 930.0)
        print("%-18s %7.1f to %7.1f  below 930: %2d  (lowest %s, u0 %.4f v0 %.4f)"
              % (family, values[0][0], values[-1][0], below, values[0][1], cases[values[0][1]][3],
                 cases[values[0][1]][4]))
    if missing or failed:
        print("FAILED: no rate for %s, bench errors in runs starting %s" % (missing, failed))
        sys.exit(1)


if __name__ == "__main__":
    main()
