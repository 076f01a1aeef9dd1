#!/usr/bin/env python3

import argparse
import sys

import liberty

DESCRIPTION = "Writes zero-delay Verilog models of the cells in a Liberty library."


def merge(current, value):
    return f"(({current}) === ({value}) ? ({current}) : 1'bx)"


def flop_body(group):
    clock = liberty.to_verilog(liberty.parse_function(group.get("clocked_on")))
    next_state = liberty.to_verilog(liberty.parse_function(group.get("next_state")))
    clear = group.get("clear")
    preset = group.get("preset")
    state, inverted = group.args
    lines = [f"  reg {state};", f"  wire next_state = {next_state};", f"  wire clock = {clock};"]
    events = ["posedge clock"]
    if clear:
        lines.append(f"  wire clear = {liberty.to_verilog(liberty.parse_function(clear))};")
        events.append("posedge clear")
    if preset:
        lines.append(f"  wire preset = {liberty.to_verilog(liberty.parse_function(preset))};")
        events.append("posedge preset")
    lines.append("")
    lines.append(f"  always @({' or '.join(events)})")
    branches = []
    if clear and preset:
        both = {"L": "1'b0", "H": "1'b1"}.get(group.get("clear_preset_var1"), "1'bx")
        branches.append(("clear === 1'b1 && preset === 1'b1", both))
    if clear:
        branches.append(("clear === 1'b1", "1'b0"))
    if preset:
        branches.append(("preset === 1'b1", "1'b1"))
    if clear:
        branches.append(("clear !== 1'b0", merge(state, "1'b0")))
    if preset:
        branches.append(("preset !== 1'b0", merge(state, "1'b1")))
    branches.append(("clock === 1'b1", "next_state"))
    keyword = "if"
    for condition, value in branches:
        lines.append(f"    {keyword} ({condition})")
        lines.append(f"      {state} <= {value};")
        keyword = "else if"
    lines.append("    else")
    lines.append(f"      {state} <= {merge(state, 'next_state')};")
    lines.append("")
    lines.append(f"  wire {inverted} = ~{state};")
    return lines


def latch_body(group):
    enable = liberty.to_verilog(liberty.parse_function(group.get("enable")))
    data = liberty.to_verilog(liberty.parse_function(group.get("data_in")))
    clear = group.get("clear")
    state, inverted = group.args
    lines = [f"  reg {state};", f"  wire enable = {enable};", f"  wire data = {data};"]
    events = ["enable", "data"]
    branches = []
    if clear:
        lines.append(f"  wire clear = {liberty.to_verilog(liberty.parse_function(clear))};")
        events.append("clear")
        branches += [("clear === 1'b1", "1'b0"), ("clear !== 1'b0", merge(state, "1'b0"))]
    branches += [("enable === 1'b1", "data"), ("enable !== 1'b0", merge(state, "data"))]
    lines.append("")
    lines.append(f"  always @({' or '.join(events)})")
    keyword = "if"
    for condition, value in branches:
        lines.append(f"    {keyword} ({condition})")
        lines.append(f"      {state} = {value};")
        keyword = "else if"
    lines.append("")
    lines.append(f"  wire {inverted} = ~{state};")
    return lines


def clock_gate_body(cell):
    pins = cell["pins"]
    clock = next(name for name, pin in pins.items() if pin.get("clock_gate_clock_pin") == "true")
    output = next(name for name, pin in pins.items() if pin.get("clock_gate_out_pin") == "true")
    enables = [name for name, pin in pins.items()
               if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true"]
    style = cell["group"].get("clock_gating_integrated_cell")
    if not style.startswith("latch_posedge"):
        raise ValueError(f"{cell['group'].args[0]}: clock gate style {style} not modelled")
    enable = " | ".join(enables)

    # The enable latch is open while the clock is low, so flops on the gated clock
    # never see an enable that changes at their own edge.
    return [
        "  reg enable_latched;",
        "",
        f"  always @({' or '.join([clock] + enables)})",
        f"    if ({clock} === 1'b0)",
        f"      enable_latched = {enable};",
        f"    else if ({clock} !== 1'b1)",
        f"      enable_latched = {merge('enable_latched', enable)};",
        "",
        f"  assign {output} = {clock} & enable_latched;",
    ]


def module(name, cell):
    group = cell["group"]
    ports = cell["outputs"] + cell["inputs"] + cell["inouts"]
    lines = [f"module {name} ({', '.join(ports)});"]
    for kind, names in (("output", cell["outputs"]), ("input", cell["inputs"]), ("inout", cell["inouts"])):
        if names:
            lines.append(f"  {kind} {', '.join(names)};")

    body = []
    flops = group.children("ff")
    latches = group.children("latch")
    if flops:
        body = flop_body(flops[0])
    elif latches:
        body = latch_body(latches[0])
    elif group.get("clock_gating_integrated_cell"):
        body = clock_gate_body(cell)
    if body:
        lines.append("")
        lines += body

    assigns = []
    for output in cell["outputs"]:
        pin = cell["pins"][output]
        function = pin.get("function")
        if function is None:
            if not group.get("clock_gating_integrated_cell"):
                raise ValueError(f"{name}: output {output} has no function")
            continue
        value = liberty.to_verilog(liberty.parse_function(function))
        three_state = pin.get("three_state")
        if three_state:
            disabled = liberty.to_verilog(liberty.parse_function(three_state))
            value = f"({disabled} === 1'b0) ? {value} : ({disabled} === 1'b1) ? 1'bz : 1'bx"
        assigns.append(f"  assign {output} = {value};")
    if assigns:
        lines.append("")
        lines += assigns
    lines.append("endmodule")
    return lines


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("liberty")
    parser.add_argument("output")
    arguments = parser.parse_args()

    library = liberty.read_liberty(arguments.liberty)
    cells = liberty.cells(library)
    if not cells:
        sys.exit(f"{arguments.liberty}: no cells")
    text = [f"// Generated by scripts/netlist/cell_models.py from {library.args[0]}.", "`timescale 1ns/1ps", ""]
    for name in sorted(cells):
        text += module(name, cells[name])
        text.append("")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(text))
    print(f"{len(cells)} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
