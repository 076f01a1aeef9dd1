#!/usr/bin/env python3

import argparse
import bisect
import collections
import re
import sys

import liberty
import netlist
import scan_chains

SOURCES_SHOWN = 6

DESCRIPTION = "Follows each unknown control output back to the registers where the X starts."


class History:
    """Every value change under one scope of a VCD, keyed by (instance path, net bit)."""

    def __init__(self, path, scope):
        codes = collections.defaultdict(list)
        stack = []
        self.changes = collections.defaultdict(list)
        self.times = []
        with open(path) as handle:
            lines = iter(handle)
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var":
                    code, name = words[3], words[4]
                    span = words[5] if len(words) > 6 and words[5].startswith("[") else None
                    where = ".".join(stack)
                    if where != scope and not where.startswith(scope + "."):
                        continue
                    if span:
                        msb, lsb = (int(item) for item in span[1:-1].split(":"))
                        step = -1 if msb >= lsb else 1
                        bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    else:
                        bits = [name]
                    codes[code].append((where[len(scope) + 1:], bits))
                elif words[0] == "$enddefinitions":
                    break
            time = 0
            for line in lines:
                line = line.strip()
                if not line or line.startswith("$"):
                    continue
                if line[0] == "#":
                    time = int(line[1:])
                    self.times.append(time)
                    continue
                if line[0] in "bB":
                    bits, code = line[1:].split()
                else:
                    bits, code = line[0], line[1:]
                for instance, names in codes.get(code, []):
                    padded = bits.rjust(len(names), "0" if bits[0] in "01" else bits[0])
                    for name, bit in zip(names, padded[-len(names):]):
                        self.changes[(instance, name)].append((time, bit.lower()))
        if not self.changes:
            raise ValueError(f"{path}: no values under scope {scope}")
        self.start = self.times[0]

    def value(self, key, time):
        changes = self.changes.get(key)
        if not changes:
            return None
        index = bisect.bisect_right(changes, (time, "~")) - 1
        return changes[index][1] if index >= 0 else None

    def became_unknown(self, key, time):
        """The time of the change that made the net unknown as it is at `time`."""
        changes = self.changes.get(key, [])
        index = bisect.bisect_right(changes, (time, "~")) - 1
        while index > 0 and changes[index - 1][1] not in "01":
            index -= 1
        return changes[index][0] if index >= 0 else self.start

    def before(self, time):
        index = bisect.bisect_left(self.times, time) - 1
        return self.times[max(index, 0)]


class Design:
    def __init__(self, library, modules, top, history):
        self.library = library
        self.modules = modules
        self.levels = {name: scan_chains.Level(module, library, modules) for name, module in modules.items()}
        for level in self.levels.values():
            level.blocks = self.levels
        self.top = top
        self.history = history
        self.aliases = {}
        for name, level in self.levels.items():
            table = collections.defaultdict(list)
            for bit in set(level.module.directions) | {net for pair in level.module.assigns for net in pair}:
                table[level.nets.find(bit)].append(bit)
            self.aliases[name] = table

    def level_of(self, instance):
        if not instance:
            return self.levels[self.top]
        return self.levels[self.levels[self.top].cells[instance]]

    def key(self, instance, net):
        module = self.level_of(instance).module.name
        for name in [net] + self.aliases[module].get(net, []):
            if (instance, name) in self.history.changes:
                return (instance, name)
        return None

    def value(self, instance, net, time):
        if net.startswith("1'b"):
            return net[-1]
        key = self.key(instance, net)
        return self.history.value(key, time) if key else "?"

    def cone(self, instance, net, time):
        """Registers, ports and macros behind an unknown net, over unknown logic at one time."""
        found = []
        parent = {(instance, net): None}
        queue = collections.deque([(instance, net)])
        while queue:
            node = queue.popleft()
            instance, net = node
            level = self.level_of(instance)
            steps = []
            drivers = level.nets.drivers.get(net, [])
            if level.module.directions.get(net) == "input" and not drivers:
                if not instance:
                    found.append((node, ("port", net)))
                    continue
                top = self.levels[self.top]
                if (instance, net) in top.nets.pins:
                    steps.append(("", top.nets.pins[(instance, net)], f"{instance} pin {net}"))
            elif not drivers:
                found.append((node, ("undriven", net)))
                continue
            for driver, pin in drivers:
                cell = level.cells[driver]
                if cell in self.modules:
                    steps.append((driver, self.levels[cell].nets.find(pin), f"{driver} output {pin}"))
                    continue
                library_cell = self.library.cells.get(cell)
                if library_cell is None or library_cell["group"].children("ff"):
                    found.append((node, ("register" if library_cell else "macro", instance, driver)))
                    continue
                for input_pin in library_cell["inputs"]:
                    input_net = level.nets.pins.get((driver, input_pin))
                    if input_net is not None and self.value(instance, input_net, time) not in "01":
                        steps.append((instance, input_net, f"{driver} pin {input_pin}"))
            for step_instance, step_net, via in steps:
                if (step_instance, step_net) not in parent:
                    parent[(step_instance, step_net)] = (node, via)
                    queue.append((step_instance, step_net))
        return found

    def register_inputs(self, instance, name):
        level = self.level_of(instance)
        cell = self.library.cells[level.cells[name]]
        return [(pin, level.nets.pins[(name, pin)]) for pin in cell["inputs"] if (name, pin) in level.nets.pins]

    def register_output(self, instance, name):
        level = self.level_of(instance)
        cell = self.library.cells[level.cells[name]]
        return next(level.nets.pins[(name, pin)] for pin in cell["outputs"] if (name, pin) in level.nets.pins)

    def reset_state(self, instance, name):
        level = self.level_of(instance)
        cell = self.library.cells[level.cells[name]]
        clear = cell["group"].children("ff")[0].get("clear")
        if not clear:
            return "no reset pin"
        pin = liberty.variables(liberty.parse_function(clear))[0]
        tied = level.tied(level.nets.pins.get((name, pin), "1'b1"))
        return f"{pin} tied to {tied}, no reset" if tied is not None else f"reset on {pin}"


def label(instance, name):
    return f"{instance}/{name}" if instance else name


def origin(design, instance, net, time):
    """The chain of registers that turned unknown, back to registers unknown since the dump began."""
    history = design.history
    chain = []
    seen = set()
    frontier = [(instance, net, time)]
    sources = []
    while frontier:
        # Follow the register that turned unknown earliest, since it starts the spread.
        candidates = []
        for instance, net, time in frontier:
            for _, found in design.cone(instance, net, time):
                if found[0] != "register":
                    sources.append((found, time))
                    continue
                _, register_instance, register = found
                output = design.register_output(register_instance, register)
                key = design.key(register_instance, output)
                turned = history.became_unknown(key, time) if key else history.start
                if (turned, register_instance, register) not in candidates:
                    candidates.append((turned, register_instance, register))
        if not candidates:
            break

        # Registers without reset hold X from the start and are normally masked, so
        # the spread is followed through the register that turned unknown first.
        turned_later = sorted(item for item in candidates if item[0] > history.start and item[1:] not in seen)
        if not turned_later:
            sources += [(("register", item[1], item[2]), item[0]) for item in candidates]
            break
        turned, register_instance, register = turned_later[0]
        seen.add((register_instance, register))
        chain.append((turned, register_instance, register))
        edge = history.before(turned)
        frontier = [(register_instance, input_net, edge) for _, input_net in design.register_inputs(register_instance, register)
                    if design.value(register_instance, input_net, edge) not in "01"]
    return chain, sources


def main():
    parser = argparse.ArgumentParser(description=DESCRIPTION)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--vcd", required=True, help="dump of the level from the end of reset on")
    parser.add_argument("--scope", required=True, help="the level's instance in the VCD, e.g. partition_reset_tb.dut")
    parser.add_argument("--log", required=True, help="the run's log, naming the unknown outputs")
    parser.add_argument("--period-ps", type=int, required=True)
    arguments = parser.parse_args()

    with open(arguments.log) as handle:
        outputs = re.findall(r"^(\S+)\s+UNKNOWN in", handle.read(), re.M)
    if not outputs:
        sys.exit(f"FAIL: {arguments.log} names no unknown output to follow")

    library = scan_chains.Library(arguments.liberty)
    modules = {}
    for path in arguments.netlist:
        modules.update({name: module for name, module in netlist.read_netlist(path).items() if name not in modules})
    history = History(arguments.vcd, arguments.scope)
    design = Design(library, modules, arguments.top, history)
    level = design.levels[arguments.top]

    def cycle(time):
        return -(-(time - history.start) // arguments.period_ps)

    for output in outputs:
        for bit in level.module.bits(output):
            key = design.key("", level.nets.find(bit))
            changes = history.changes.get(key, []) if key else []
            first = next((time for time, value in changes if value not in "01"), None)
            if first is None:
                continue
            chain, sources = origin(design, "", level.nets.find(bit), first)
            print(f"{bit} unknown from cycle {cycle(first)} after reset")
            # The chain runs from the output back to the first register that turned unknown.
            shown = chain if len(chain) <= 6 else chain[:2] + [None] + chain[-3:]
            for step in shown:
                if step is None:
                    print(f"  ...    {len(chain) - 5} more registers")
                    continue
                turned, instance, register = step
                print(f"  after  {label(instance, register)} turned unknown at cycle {cycle(turned)} "
                      f"({design.reset_state(instance, register)})")
            registers = [(item, time) for item, time in sources if item[0] == "register"]
            others = [(item, time) for item, time in sources if item[0] != "register"]
            for (_, instance, register), _ in registers[:SOURCES_SHOWN]:
                print(f"  source {label(instance, register)} unknown since reset ({design.reset_state(instance, register)})")
            if len(registers) > SOURCES_SHOWN:
                print(f"  source ... {len(registers) - SOURCES_SHOWN} more registers unknown since reset")
            for item, _ in others[:SOURCES_SHOWN]:
                print(f"  source {item[0]} {' '.join(str(part) for part in item[1:] if part)}")


if __name__ == "__main__":
    main()
