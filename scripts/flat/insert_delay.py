#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with a chain of delay cells behind one input port.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--port", required=True)
    parser.add_argument("--cells", type=int, required=True)
    parser.add_argument("--cell", default="sg13g2_dlygate4sd3_1")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    if len(re.findall(r"^module ", text, re.M)) != 1:
        sys.exit(f"{arguments.netlist} must hold exactly one module")
    if not re.search(rf"^\s*input {re.escape(arguments.port)};$", text, re.M):
        sys.exit(f"{arguments.netlist} has no scalar input {arguments.port}")
    end = "flat_test_delay_net_" + str(arguments.cells - 1)

    # Loads of the port move to the end of the chain
    text, moved = re.subn(rf"(\.\w+)\({re.escape(arguments.port)}\)", rf"\1({end})", text)
    if moved == 0:
        sys.exit(f"{arguments.port} drives no cell in {arguments.netlist}")

    chain = []
    source = arguments.port
    for index in range(arguments.cells):
        net = f"flat_test_delay_net_{index}"
        chain.append(f" wire {net};")
        chain.append(f" {arguments.cell} flat_test_delay_{index} (.A({source}),\n    .X({net}));")
        source = net
    head, tail = text.rsplit("endmodule", 1)
    arguments.output.write_text(head + "\n".join(chain) + "\nendmodule" + tail)
    print(f"{arguments.output}: {arguments.cells} x {arguments.cell} between {arguments.port} and its {moved} loads")


if __name__ == "__main__":
    main()
