#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

LIMIT = 6
STAGING_READ = re.compile(r"A_DOUT\[\d+\]$")
BANK_WRITE = re.compile(r"A_DIN\[\d+\]$")
BROADCAST = re.compile(r"bcast_data\[\d+\]$")


class CannotMeasure(Exception):
    pass


def groups(text, kind):
    """Yield (name, body) of every 'kind (name) { ... }' group at any depth."""
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(path):
    """Map each cell to its kind (logic, register or gate) and, for a register, its functional data pins."""
    cells = {}
    for name, body in groups(pathlib.Path(path).read_text(), "cell"):
        if "clock_gating_integrated_cell" in body:
            cells[name] = ("gate", set())
            continue
        state = re.search(r"\b(ff|latch)\s*\(", body)
        if not state:
            cells[name] = ("logic", set())
            continue
        # The test cell gives the function without the scan mux, so the scan inputs are left out.
        test = next((test_body for _, test_body in groups(body, "test_cell")), body)
        function = re.search(r"\b(next_state|data_in)\s*:\s*\"([^\"]*)\"", test)
        if not function:
            raise CannotMeasure(f"{path}: register {name} has no next_state or data_in")
        cells[name] = ("register", set(re.findall(r"[A-Za-z_]\w*", function.group(2))))
    if not cells:
        raise CannotMeasure(f"{path} holds no cells")
    return cells


class Netlist:
    def __init__(self, path):
        self.design, self.masters, self.drivers, self.ports = path, {}, {}, {}
        self.loads, self.outputs = collections.defaultdict(list), collections.defaultdict(list)
        for line in pathlib.Path(path).read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "design":
                self.design = fields[1]
            elif fields[0] == "inst" and len(fields) == 4:
                self.masters[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "pin" and len(fields) == 5:
                _, inst, pin, direction, net = fields
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
            elif fields[0] == "port" and len(fields) == 4:
                self.ports[fields[1]] = (fields[2], fields[3])
            else:
                raise CannotMeasure(f"{path}: unread line {line!r}")
        if not self.masters:
            raise CannotMeasure(f"{path} holds no instances")


def register_stages(netlist, cells, sources, is_target):
    """For every target pin reached from the source nets, the fewest and most registers on the way.

    The walk goes through logic cells from any input to every output and through a register from a data
    input to its outputs. It stops at macros, hardened blocks and clock gates.
    """

    def cone(nets):
        """Registers and targets reached from nets through logic alone."""
        registers, targets, seen, queue = set(), set(), set(nets), list(nets)
        while queue:
            net = queue.pop()
            for inst, pin in netlist.loads.get(net, []):
                if is_target(inst, pin):
                    targets.add((inst, pin))
                    continue
                master, kind = netlist.masters[inst]
                if kind == "block":
                    continue
                if master not in cells:
                    raise CannotMeasure(f"cell {master} of {inst} is not in the Liberty file")
                role, data = cells[master]
                if role == "register" and pin in data:
                    registers.add(inst)
                elif role == "logic":
                    for out in netlist.outputs[inst]:
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
        return registers, targets

    first, direct = cone(sources)
    successors, ends = {}, {}
    queue = list(first)
    while queue:
        register = queue.pop()
        if register in successors:
            continue
        reached, targets = cone(netlist.outputs[register])
        reached.discard(register)
        successors[register] = reached
        ends[register] = targets
        queue.extend(reached - successors.keys())

    # LEADING REGISTERS
    useful = {r for r in successors if ends[r]}
    changed = True
    while changed:
        changed = False
        for register, after in successors.items():
            if register not in useful and after & useful:
                useful.add(register)
                changed = True

    # ORDER
    order, state = [], {}

    def visit(register):
        state[register] = "open"
        for after in successors[register] & useful:
            if state.get(after) == "open":
                raise CannotMeasure(f"registers {register} and {after} form a loop on the path")
            if after not in state:
                visit(after)
        state[register] = "done"
        order.append(register)

    sys.setrecursionlimit(100000)
    for register in sorted(useful):
        if register not in state:
            visit(register)
    order.reverse()

    # DEPTHS
    depth = {register: (1, 1) for register in first & useful}
    for register in order:
        if register not in depth:
            continue
        low, high = depth[register]
        for after in successors[register] & useful:
            old = depth.get(after, (low + 1, high + 1))
            depth[after] = (min(old[0], low + 1), max(old[1], high + 1))

    stages = {target: (0, 0) for target in direct}
    for register, (low, high) in depth.items():
        for target in ends[register]:
            old = stages.get(target, (low, high))
            stages[target] = (min(old[0], low), max(old[1], high))
    return stages


def top_stages(netlist, cells, staging, partition):
    sources = [net for inst, (master, _) in netlist.masters.items() if master == staging
               for net in netlist.outputs[inst] if STAGING_READ.match(netlist.drivers[net][1])]
    if not sources:
        raise CannotMeasure(f"no read data pin of {staging} in {netlist.design}")

    def is_target(inst, pin):
        return netlist.masters[inst][0] == partition and BROADCAST.match(pin)

    stages = register_stages(netlist, cells, sources, is_target)
    if not stages:
        raise CannotMeasure(f"no staging read data reaches a bcast_data pin of {partition}")
    return stages


def partition_stages(netlist, cells, bank):
    def is_target(inst, pin):
        return netlist.masters[inst][0] == bank and BANK_WRITE.match(pin)

    stages = {}
    for port, (direction, net) in netlist.ports.items():
        if BROADCAST.match(port):
            reached = register_stages(netlist, cells, [net], is_target)
            if reached:
                lows, highs = zip(*reached.values())
                stages[port] = (min(lows), max(highs))
    if not stages:
        raise CannotMeasure(f"no bcast_data port of {netlist.design} reaches a write data pin of {bank}")
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="connectivity of the top layout (TSV)")
    parser.add_argument("partition", help="connectivity of the partition layout (TSV)")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--staging", default="RM_IHPSG13_1P_256x64_c2_bm_bist")
    parser.add_argument("--bank", default="RM_IHPSG13_2P_256x32_c2_bm_bist")
    parser.add_argument("--partition-master", default="filter_partition")
    args = parser.parse_args()

    try:
        for path in (args.top, args.partition, args.liberty):
            if not pathlib.Path(path).exists():
                raise CannotMeasure(f"{path} is missing")
        cells = read_liberty(args.liberty)
        inner = partition_stages(Netlist(args.partition), cells, args.bank)
        outer = top_stages(Netlist(args.top), cells, args.staging, args.partition_master)
    except CannotMeasure as error:
        print(f"FAIL fill path: {error}, limit {LIMIT} cycles")
        return 1

    # The staging macro takes the read address at edge 0 and presents the word after it, so the bank takes
    # the write one edge after the last register: the cycle count is the register count plus one.
    totals = []
    for (inst, pin), (low, high) in outer.items():
        if pin in inner:
            totals.append((low + inner[pin][0] + 1, high + inner[pin][1] + 1, f"{inst}/{pin}"))
    if not totals:
        print(f"FAIL fill path: no staging read data reaches a partition bank, limit {LIMIT} cycles")
        return 1
    fewest = min(total[0] for total in totals)
    most = max(totals, key=lambda total: total[1])
    instances = sorted({where.split("/")[0] for _, _, where in totals})
    print(f"  {len(totals)} broadcast bits into {len(instances)} partitions ({', '.join(instances)})")
    print(f"  top: {min(v[0] for v in outer.values())} to {max(v[1] for v in outer.values())} registers, "
          f"partition: {min(v[0] for v in inner.values())} to {max(v[1] for v in inner.values())} registers")
    verdict = "PASS" if most[1] <= LIMIT else "FAIL"
    print(f"{verdict} fill path: {most[1]} cycles from the staging read to the bank write (fewest {fewest}, "
          f"through {most[2]}), limit {LIMIT} cycles")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
