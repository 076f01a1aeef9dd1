#!/usr/bin/env python3
"""Pair every SRAM and clock gate of the sky130 reference netlist with its IHP counterpart."""
import argparse
import collections
import os
import re
import sys

KITS = ("sky130", "ihp")

# Cells that the map must account for, whatever wrapper holds them
WATCHED = {
    "sky130": re.compile(r"^(sky130_sram_\w+|sky130_fd_sc_hd__s?dlclkp_\d+)$"),
    "ihp": re.compile(r"^(RM_IHPSG13_\w+|sg13g2_s?lgcp_\d+)$"),
}

# Cells that each wrapper holds on each kit, and the instance name of its cell
WRAPPERS = {
    "bank_memory": {
        "sky130": {"sky130_sram_1kbyte_1rw1r_32x256_8": 1},
        "ihp": {"RM_IHPSG13_2P_256x32_c2_bm_bist": 1},
        "instance": "u_macro",
    },
    "staging_memory": {
        "sky130": {"sky130_sram_1kbyte_1rw1r_32x256_8": 2},
        "ihp": {"RM_IHPSG13_1P_256x64_c2_bm_bist": 1},
        "instance": "u_macro",
    },
    "clock_gate": {
        "sky130": {"sky130_fd_sc_hd__sdlclkp_1": 1},
        "ihp": {"sg13g2_slgcp_1": 1},
        "instance": "u_cell",
    },
}

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam", "supply0", "supply1"}
IDENTIFIER = r"(\\\S+|[A-Za-z_][\w$]*)"
# Yosys puts the first connection on a line of its own, OpenROAD on the instance's line
INSTANCE = re.compile(rf"^\s*{IDENTIFIER}\s+{IDENTIFIER}\s*\(")
PARAMETERIZED = re.compile(rf"^\s*{IDENTIFIER}\s+#\($")
PARAMETERIZED_NAME = re.compile(rf"^\s*\)\s*{IDENTIFIER}\s*\($")
MODULE = re.compile(rf"^\s*module\s+{IDENTIFIER}")
ATTRIBUTE = re.compile(r'^\s*\(\*\s*(\w+)\s*=\s*"([^"]*)"\s*\*\)\s*$')


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return {module: [(cell, instance, attributes)]} of a structural netlist."""
    modules = {}
    module = None
    attributes = {}
    pending = None
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            match = ATTRIBUTE.match(line)
            if match:
                attributes[match.group(1)] = match.group(2)
                continue
            header = MODULE.match(line)
            if header:
                module = unescape(header.group(1))
                modules[module] = []
            elif line.strip() == "endmodule":
                module = None
            elif module is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    modules[module].append((unescape(match.group(1)), unescape(match.group(2)), attributes))
                match = PARAMETERIZED.match(line)
                if match and match.group(1) not in KEYWORDS:
                    pending = (unescape(match.group(1)), attributes)
                    continue
                match = PARAMETERIZED_NAME.match(line)
                if match and pending:
                    modules[module].append((pending[0], unescape(match.group(1)), pending[1]))
                    pending = None
            attributes = {}
    return modules


def leaves(modules, top, prefix=""):
    """Yield (path, cell, attributes) for every instance that is not a module of the netlist."""
    for cell, instance, attributes in modules[top]:
        # A routed netlist is flat, with the kept modules' instances named through "/"
        path = prefix + instance.replace("/", ".")
        if cell in modules:
            yield from leaves(modules, cell, path + ".")
        else:
            yield path, cell, attributes


def wrapper_path(path):
    # The wrapper's own cell instance (u_*) and any generate scopes (g_*) inside
    # the wrapper are removed, leaving the wrapper instance of the core RTL.
    return re.sub(r"(\.g_\w+\[\d+\])*\.u_\w+$", "", path)


def named_wrappers(kit, cell, path):
    """The wrappers whose own cell instance has this cell type and instance name."""
    name = path.rsplit(".", 1)[-1]
    return sorted(wrapper for wrapper, held in WRAPPERS.items() if cell in held[kit] and held["instance"] == name)


def find_wrapper(kit, cell, path, attributes):
    """Return (wrapper, error) for one watched cell."""
    # A synthesized netlist names the source file, which must agree with the
    # instance name. A routed netlist has no attributes, so the cell type and
    # instance name alone must select exactly one wrapper.
    named = named_wrappers(kit, cell, path)
    if "src" not in attributes:
        if len(named) == 1:
            return named[0], None
        return None, f"{kit}: {cell} {path} is not inside a {kit} wrapper (no source, instance name matches {named or 'none'})"
    source = attributes["src"].split(":")[0]
    wrapper = os.path.splitext(os.path.basename(source))[0]
    folder = os.path.basename(os.path.dirname(source))
    if folder != kit or wrapper not in WRAPPERS:
        return None, f"{kit}: {cell} {path} is not inside a {kit} wrapper (source '{source}')"
    if wrapper not in named:
        return None, f"{kit}: {cell} {path} comes from {source} but its instance name is not that wrapper's cell"
    return wrapper, None


def collect(kit, netlist, top):
    """Group the watched cells of one netlist by wrapper instance."""
    modules = read_netlist(netlist)
    errors = []
    if top not in modules:
        return {}, [f"{kit}: {netlist} has no module {top}"]
    wrappers = {}
    for path, cell, attributes in leaves(modules, top):
        if not WATCHED[kit].match(cell):
            continue
        wrapper, error = find_wrapper(kit, cell, path, attributes)
        if error:
            errors.append(error)
            continue
        entry = wrappers.setdefault(wrapper_path(path), (wrapper, collections.Counter()))
        if entry[0] != wrapper:
            errors.append(f"{kit}: {path} mixes the wrappers {entry[0]} and {wrapper}")
        entry[1][cell] += 1
    return wrappers, errors


def map_level(level, sky130_netlist, ihp_netlist):
    found = {}
    errors = []
    for kit, netlist in zip(KITS, (sky130_netlist, ihp_netlist)):
        found[kit], kit_errors = collect(kit, netlist, level)
        errors += kit_errors
    rows = []
    for path in sorted(set(found["sky130"]) | set(found["ihp"])):
        sides = {kit: found[kit].get(path) for kit in KITS}
        missing = [kit for kit in KITS if sides[kit] is None]
        if missing:
            present = KITS[1 - KITS.index(missing[0])]
            wrapper, cells = sides[present]
            errors.append(f"{level}: {wrapper} {path} ({format_cells(cells)}) has no {missing[0]} counterpart")
            continue
        wrapper = sides["sky130"][0]
        if sides["ihp"][0] != wrapper:
            errors.append(f"{level}: {path} is {wrapper} on sky130 and {sides['ihp'][0]} on ihp")
            continue
        for kit in KITS:
            if dict(sides[kit][1]) != WRAPPERS[wrapper][kit]:
                errors.append(f"{level}: {wrapper} {path} holds {format_cells(sides[kit][1])} on {kit}, "
                              f"expected {format_cells(WRAPPERS[wrapper][kit])}")
        rows.append((path, wrapper, sides["sky130"][1], sides["ihp"][1]))
    return rows, errors


def format_cells(cells):
    return ", ".join(f"{count} x {cell}" if count > 1 else cell for cell, count in sorted(cells.items()))


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_map(path, levels):
    lines = [".. Generated by scripts/port_map.py from the netlists named below (make port-map), not edited by hand.", ""]
    lines += ["Port map", "========", ""]
    lines += ["Every SRAM and clock gate of the sky130 reference netlist is paired with the IHP cell that",
              "takes its place. The pairing goes through the wrapper instance of the core RTL, because a",
              "staging bank holds one IHP macro but two sky130 macros.", ""]
    summary = []
    for level, netlists, rows in levels:
        per_wrapper = collections.OrderedDict()
        for _, wrapper, sky130_cells, ihp_cells in rows:
            entry = per_wrapper.setdefault(wrapper, [0, collections.Counter(), collections.Counter()])
            entry[0] += 1
            entry[1].update(sky130_cells)
            entry[2].update(ihp_cells)
        for wrapper, (count, sky130_cells, ihp_cells) in per_wrapper.items():
            summary.append((level, wrapper, count, format_cells(sky130_cells), format_cells(ihp_cells)))
    lines += ["Summary", "-------", ""]
    lines += table(("Level", "Wrapper", "Instances", "sky130 cells", "IHP cells"), summary)
    lines.append("")
    for level, netlists, rows in levels:
        lines += [level, "-" * len(level), ""]
        lines += [f"Netlists: ``{netlists[0]}`` (sky130) and ``{netlists[1]}`` (IHP).", ""]
        lines += table(("Wrapper instance", "Wrapper", "sky130", "IHP"),
                       [(f"``{path}``", wrapper, format_cells(sky130_cells), format_cells(ihp_cells))
                        for path, wrapper, sky130_cells, ihp_cells in rows])
        lines.append("")
    with open(path, "w") as file:
        file.write("\n".join(lines))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("MODULE", "SKY130_NETLIST", "IHP_NETLIST"))
    parser.add_argument("--output")
    arguments = parser.parse_args(argv)

    levels = []
    errors = []
    for level, sky130_netlist, ihp_netlist in arguments.level:
        rows, level_errors = map_level(level, sky130_netlist, ihp_netlist)
        errors += level_errors
        if not rows:
            errors.append(f"{level}: no SRAM or clock gate found in either netlist")
        levels.append((level, (sky130_netlist, ihp_netlist), rows))
        counts = collections.Counter(row[1] for row in rows)
        print(f"{level}: " + ", ".join(f"{counts[name]} {name}" for name in sorted(counts)))

    if errors:
        for error in errors:
            print("UNMAPPED " + error)
        print(f"PORT MAP FAIL ({len(errors)} errors)")
        return 1
    if arguments.output:
        write_map(arguments.output, levels)
    print("PORT MAP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
