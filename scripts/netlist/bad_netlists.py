#!/usr/bin/env python3

import argparse
import re
import sys

import liberty
import netlist
import scan_chains

FAULTS = ("chains", "clock-gate", "short-chain", "block-chains", "reset")

DESCRIPTION = "Writes a copy of a netlist with one kind of fault, to show that the checks fail."


def text_name(net):
    return f"{net} " if net.startswith("\\") else net


def statement_span(text, instance):
    match = re.search(r"\s" + re.escape(text_name(instance)) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"instance {instance} not found in the netlist text")
    end = text.index(");", match.end())
    return match.start(), end + 2


def reconnect(text, instance, pin, expression):
    start, end = statement_span(text, instance)
    statement = text[start:end]
    pattern = r"\." + re.escape(pin) + r"\((\{[^}]*\}|\s*\\\S+\s+|[^()]*)\)"
    edited, count = re.subn(pattern, lambda _: f".{pin}({expression})", statement, count=1)
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance} not found")
    return text[:start] + edited + text[end:]


def add_cell(text, declaration, wire):
    first_wire = text.index("\n wire ")
    text = text[:first_wire] + f"\n wire {wire};" + text[first_wire:]
    last = text.rindex("endmodule")
    return text[:last] + declaration + "\n" + text[last:]


def scan_net(level, flop):
    pin = level.library.flop(level.cells[flop])["scan_in"]
    return pin, level.nets.pins[(flop, pin)]


def chains_fault(text, level, notes):
    """Chain 0 cut, chain 1 inverted, chains 2 and 3 crossed, each in mid-chain."""
    chains = [level.trace(index)[0] for index in range(4)]

    flop = chains[0][len(chains[0]) // 2][0]
    pin, _ = scan_net(level, flop)
    text = reconnect(text, flop, pin, "1'b0")
    notes.append(f"chain 0 cut: {flop} {pin} tied low")

    flop = chains[1][len(chains[1]) // 2][0]
    pin, net = scan_net(level, flop)
    text = reconnect(text, flop, pin, "fault_inverted")
    text = add_cell(text, f" sg13g2_inv_1 fault_inverter (.A({text_name(net)}), .Y(fault_inverted));", "fault_inverted")
    notes.append(f"chain 1 inverted: inverter in front of {flop} {pin}")

    first = chains[2][len(chains[2]) // 2][0]
    second = chains[3][len(chains[3]) // 2][0]
    first_pin, first_net = scan_net(level, first)
    second_pin, second_net = scan_net(level, second)
    text = reconnect(text, first, first_pin, text_name(second_net))
    text = reconnect(text, second, second_pin, text_name(first_net))
    notes.append(f"chains 2 and 3 crossed: scan inputs of {first} and {second} swapped")
    return text


def short_chain_fault(text, level, notes):
    """Chain 0 skips one flop, which then sits on no chain."""
    chain = level.trace(0)[0]
    middle = len(chain) // 2
    skipped = chain[middle][0]
    following = chain[middle + 1][0]
    skipped_pin, net = scan_net(level, skipped)
    pin, _ = scan_net(level, following)
    text = reconnect(text, following, pin, text_name(net))
    text = reconnect(text, skipped, skipped_pin, "1'b0")
    notes.append(f"chain 0 shortened: {following} {pin} bypasses {skipped}")
    return text


def clock_gate_fault(text, level, notes):
    """The clock gate with the most flops behind it loses its test enable."""
    best = None
    for cell, name, _ in level.module.instances:
        group = level.library.cells.get(cell, {}).get("group")
        if group is None or not group.get("clock_gating_integrated_cell"):
            continue
        output = next(pin for pin in level.library.cells[cell]["outputs"])
        count = len(level.nets.loads.get(level.nets.pins[(name, output)], []))
        if best is None or count > best[0]:
            best = (count, name, cell)
    if best is None:
        raise SystemExit("no clock gate in the netlist")
    count, name, cell = best
    test_pin = next(pin for pin, group in level.library.cells[cell]["pins"].items()
                    if group.get("clock_gate_test_pin") == "true")
    text = reconnect(text, name, test_pin, "1'b0")
    notes.append(f"clock gate {name} ({count} loads) has {test_pin} tied low")
    return text


def block_chains_fault(text, level, notes):
    """A partition's first two scan inputs are crossed at the top."""
    for cell, name, pins in level.module.instances:
        if cell in level.blocks and "scan_in" in pins:
            bits = list(pins["scan_in"])
            bits[-1], bits[-2] = bits[-2], bits[-1]
            text = reconnect(text, name, "scan_in", "{" + ", ".join(text_name(bit) for bit in bits) + "}")
            notes.append(f"{name} scan_in[0] and scan_in[1] crossed")
            return text
    raise SystemExit("no block with scan_in in the netlist")


def combinational(level, name):
    cell = level.library.cells.get(level.cells[name])
    if cell is None or cell["group"].children("ff") or cell["group"].children("latch"):
        return None
    if cell["group"].get("clock_gating_integrated_cell") or not cell["outputs"]:
        return None
    return cell


def fan_in_flops(level, net, depth=12):
    found = []
    seen = set()
    frontier = [net]
    for _ in range(depth):
        next_frontier = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            for driver, _ in level.nets.drivers.get(net, []):
                if level.library.flop(level.cells[driver]):
                    found.append(driver)
                    continue
                cell = combinational(level, driver)
                if cell:
                    next_frontier += [level.nets.pins[(driver, pin)] for pin in cell["inputs"]
                                      if (driver, pin) in level.nets.pins]
        frontier = next_frontier
    return found


def reset_fault(text, level, notes, outputs):
    """A state register behind a control output loses its asynchronous reset."""
    for output in outputs:
        for flop in sorted(set(fan_in_flops(level, level.nets.find(output)))):
            cell = level.library.cells[level.cells[flop]]
            state = cell["group"].children("ff")[0]
            if not state.get("clear"):
                continue
            reset_pin = liberty.variables(liberty.parse_function(state.get("clear")))[0]
            if level.tied(level.nets.pins.get((flop, reset_pin), "1'b1")) is not None:
                continue

            # Only a register that feeds itself keeps an X through the reset cycles.
            scan = level.library.flop(level.cells[flop])
            data_pins = set(liberty.variables(liberty.parse_function(state.get("next_state"))))
            data_pins -= {scan["scan_in"], scan["scan_enable"]}
            data_nets = [level.nets.pins[(flop, pin)] for pin in sorted(data_pins) if (flop, pin) in level.nets.pins]
            if not any(flop in fan_in_flops(level, net) for net in data_nets):
                continue
            text = reconnect(text, flop, reset_pin, "1'b1")
            notes.append(f"{flop} behind {output} has {reset_pin} tied high (no reset)")
            return text
    raise SystemExit("no register with reset and feedback behind the control outputs")


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist first, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--fault", choices=FAULTS, required=True)
    parser.add_argument("--outputs", nargs="*", default=[], help="control outputs, for the reset fault")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    library = scan_chains.Library(arguments.liberty)
    modules = {}
    for path in arguments.netlist:
        modules.update({name: module for name, module in netlist.read_netlist(path).items() if name not in modules})
    levels = {name: scan_chains.Level(module, library, modules) for name, module in modules.items()}
    for level in levels.values():
        level.blocks = levels
    level = levels[arguments.top]
    with open(arguments.netlist[0]) as handle:
        text = handle.read()

    notes = []
    if arguments.fault == "chains":
        text = chains_fault(text, level, notes)
    elif arguments.fault == "short-chain":
        text = short_chain_fault(text, level, notes)
    elif arguments.fault == "clock-gate":
        text = clock_gate_fault(text, level, notes)
    elif arguments.fault == "block-chains":
        text = block_chains_fault(text, level, notes)
    else:
        text = reset_fault(text, level, notes, arguments.outputs)

    with open(arguments.output, "w") as handle:
        handle.write(text)
    for note in notes:
        print(f"fault: {note}")
    if not notes:
        sys.exit("no fault was made")


if __name__ == "__main__":
    main()
