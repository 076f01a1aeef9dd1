#!/usr/bin/env python3

import argparse
import re
import sys

import liberty
import netlist

DESCRIPTION = "Traces every scan chain of a netlist from scan_in to scan_out."


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.cells.update(liberty.cells(liberty.read_liberty(path)))
        self.roles = {name: liberty.single_input_role(cell) for name, cell in self.cells.items()}

    def directions(self, name):
        cell = self.cells.get(name)
        if cell is None:
            return None
        return {pin: group.get("direction") for pin, group in cell["pins"].items()}

    def flop(self, name):
        """Scan data, scan enable and outputs with their inversion, for a flip-flop cell."""
        cell = self.cells.get(name)
        if cell is None or not cell["group"].children("ff"):
            return None
        state, inverted = cell["group"].children("ff")[0].args
        outputs = {}
        for pin in cell["outputs"]:
            function = cell["pins"][pin].get("function")
            if function == state:
                outputs[pin] = 0
            elif function == inverted:
                outputs[pin] = 1
        scan = {}
        for test_cell in cell["group"].children("test_cell"):
            for pin in test_cell.children("pin"):
                role = pin.get("signal_type")
                if role in ("test_scan_in", "test_scan_enable"):
                    scan[role] = pin.args[0]
        return {"scan_in": scan.get("test_scan_in"), "scan_enable": scan.get("test_scan_enable"),
                "outputs": outputs}


class ChainFault(Exception):
    pass


class Level:
    """One module of the netlist, with its chains traced on demand."""

    def __init__(self, module, library, modules):
        self.module = module
        self.library = library
        self.modules = modules
        self.cells = {name: cell for cell, name, _ in module.instances}
        self.nets = netlist.Nets(module)
        self.nets.connect(self.directions)
        self.outputs = {}
        for bit, direction in module.directions.items():
            if direction == "output":
                self.outputs.setdefault(self.nets.find(bit), []).append(bit)
        self.blocks = {}
        self.traced = {}

    def directions(self, cell):
        if cell in self.modules:
            return self.modules[cell].directions
        return self.library.directions(cell)

    def tied(self, net):
        """'0' or '1' for a net tied to a constant or driven by a tie cell, else None."""
        if net.startswith("1'b"):
            return net[-1]
        for driver, pin in self.nets.drivers.get(net, []):
            cell = self.library.cells.get(self.cells[driver])
            function = cell["pins"][pin].get("function") if cell and pin in cell["pins"] else None
            if function in ("0", "1"):
                return function
        return None

    def port_net(self, name):
        return self.nets.find(name)

    def sinks(self, net, polarity):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        seen = set()
        stack = [(net, polarity)]
        while stack:
            net, polarity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.outputs.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, polarity))
            for name, pin in self.nets.loads.get(net, []):
                cell = self.cells[name]
                flop = self.library.flop(cell)
                role = self.library.roles.get(cell)
                if flop and pin == flop["scan_in"]:
                    found.append(("flop", name, polarity))
                elif cell in self.modules and pin.startswith("scan_in["):
                    found.append(("block", (name, pin), polarity))
                elif role:
                    output = self.library.cells[cell]["outputs"][0]
                    stack.append((self.nets.pins[(name, output)], polarity ^ (role == "inverter")))
        return found

    def scan_enable_ok(self, name, pin):
        """True when the pin is driven by the scan_en port through buffers only."""
        net = self.nets.pins[(name, pin)]
        for _ in range(64):
            if net == self.nets.find("scan_en"):
                return True
            drivers = self.nets.drivers.get(net, [])
            if len(drivers) != 1:
                return False
            driver, output = drivers[0]
            cell = self.cells[driver]
            if self.library.roles.get(cell) != "buffer":
                return False
            net = self.nets.pins[(driver, self.library.cells[cell]["inputs"][0])]
        return False

    def trace(self, index):
        """The chain from scan_in[index]: a list of flop paths, and its inversion."""
        if index in self.traced:
            return self.traced[index]
        start = f"scan_in[{index}]"
        if start not in self.module.directions:
            raise ChainFault(f"{self.module.name}: no port {start}")
        elements = []
        visited = set()
        net = self.port_net(start)
        inversion = 0
        last = start
        while True:
            sinks = self.sinks(net, 0)
            if not sinks:
                raise ChainFault(f"{self.module.name} chain {index}: broken after {last} "
                                 f"(net {net} reaches no scan input and no scan_out)")
            if len(sinks) > 1:
                names = ", ".join(str(sink[1]) for sink in sinks[:4])
                raise ChainFault(f"{self.module.name} chain {index}: forks after {last} into {names}")
            kind, target, polarity = sinks[0]
            inversion ^= polarity
            if kind == "port":
                if target != f"scan_out[{index}]":
                    raise ChainFault(f"{self.module.name} chain {index}: ends at {target}")
                break
            if target in visited:
                raise ChainFault(f"{self.module.name} chain {index}: loops back to {target}")
            if kind == "flop":
                visited.add(target)
                flop = self.library.flop(self.cells[target])
                if not self.scan_enable_ok(target, flop["scan_enable"]):
                    raise ChainFault(f"{self.module.name} chain {index}: {target} scan enable is not scan_en")
                elements.append((target,))
                outputs = [(pin, invert) for pin, invert in flop["outputs"].items()
                           if (target, pin) in self.nets.pins]
                if len(outputs) != 1:
                    raise ChainFault(f"{self.module.name} chain {index}: {target} drives {len(outputs)} outputs")
                pin, invert = outputs[0]
                inversion ^= invert
                net = self.nets.pins[(target, pin)]
                last = target
            else:
                instance, pin = target
                visited.add(target)
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                block = self.blocks[self.cells[instance]]
                inner_elements, inner_inversion = block.trace(inner)
                elements += [(instance,) + element for element in inner_elements]
                inversion ^= inner_inversion
                output = (instance, f"scan_out[{inner}]")
                if output not in self.nets.pins:
                    raise ChainFault(f"{self.module.name} chain {index}: {instance} scan_out[{inner}] unconnected")
                net = self.nets.pins[output]
                last = f"{instance}/scan_out[{inner}]"
        self.traced[index] = (elements, inversion)
        return self.traced[index]

    def unchained(self, chained):
        scan = []
        plain = []
        for cell, name, _ in self.module.instances:
            flop = self.library.flop(cell)
            if flop is None:
                continue
            if flop["scan_in"] is None:
                plain.append(name)
            elif name not in chained:
                scan.append(name)
        return scan, plain


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="the level's netlist first, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lengths", required=True, help="hex file of chain lengths for the bench")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    modules = {}
    for path in arguments.netlist:
        for name, module in netlist.read_netlist(path).items():
            modules.setdefault(name, module)
    if arguments.top not in modules:
        sys.exit(f"FAIL: module {arguments.top} is not in {' '.join(arguments.netlist)}")

    levels = {name: Level(module, library, modules) for name, module in modules.items()}
    for level in levels.values():
        level.blocks = levels
    top = levels[arguments.top]
    for cell, name, _ in top.module.instances:
        if cell not in modules and cell not in library.cells:
            print(f"note: {name} ({cell}) has no model here and is taken as a macro")

    faults = []
    lines = []
    lengths = []
    chained = {}
    for index in range(arguments.chains):
        try:
            elements, inversion = top.trace(index)
        except ChainFault as fault:
            faults.append(str(fault))
            lengths.append(0)
            lines.append(f"chain {index:2d}  broken")
            continue
        if inversion:
            faults.append(f"{arguments.top} chain {index}: inverts the data")
        for element in elements:
            if element in chained:
                faults.append(f"{arguments.top}: {'/'.join(element)} sits on chains {chained[element]} and {index}")
            chained[element] = index
        lengths.append(len(elements))
        first = "/".join(elements[0]) if elements else "-"
        last = "/".join(elements[-1]) if elements else "-"
        lines.append(f"chain {index:2d}  {len(elements):5d} flops  {'inverting' if inversion else 'non-inverting'}"
                     f"  first {first}  last {last}")

    # Every flop of every level lies on exactly one chain.
    if faults:
        faults.append("flop coverage of the chains not checked, since a chain did not trace")
    else:
        instances = [("", top)] + [(name, levels[cell]) for cell, name, _ in top.module.instances if cell in levels]
        for instance, level in instances:
            if instance:
                own = {element[1] for element in chained if len(element) == 2 and element[0] == instance}
            else:
                own = {element[0] for element in chained if len(element) == 1}
            scan, plain = level.unchained(own)
            where = instance or arguments.top
            if scan:
                faults.append(f"{where}: {len(scan)} scan flops on no chain, first {scan[0]}")
            if plain:
                faults.append(f"{where}: {len(plain)} flops without scan, first {plain[0]}")

    lines.append(f"total {sum(lengths)} flops on {arguments.chains} chains")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines + [f"FAULT {fault}" for fault in faults]) + "\n")
    with open(arguments.lengths, "w") as handle:
        handle.write("".join(f"{length:x}\n" for length in lengths))
    print("\n".join(lines))
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"FAIL: {len(faults)} scan structure faults in {arguments.top}")
        sys.exit(1)
    print(f"PASS: {arguments.chains} chains traced in {arguments.top}")


if __name__ == "__main__":
    main()
