#!/usr/bin/env python3
import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write a wrapper with bus ports around a netlist's top module. OpenROAD writes every bit of a bus port as a port of its own (\\\\pkt_in_data[0]), so a testbench cannot connect the bus by name. The wrapper sar_slice_ports has the RTL's buses and joins them bit by bit.")
    parser.add_argument("--top", default="sar_slice")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    start = re.search(rf"^module\s+{args.top}\b", text, re.M)
    if not start:
        sys.exit(f"no module {args.top} in {args.netlist}")
    end = text.index("endmodule", start.start())
    body = text[start.start():end]

    ports = {}
    connections = []
    for match in DECLARATION.finditer(body):
        direction, _, msb, lsb, name = match.groups()
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if bit:
            base, index = bit.group(1), int(bit.group(2))
            width = max(ports.get(base, (direction, 0))[1], index + 1)
            ports[base] = (direction, width)
            connections.append(f".{name} ({base}[{index}])")
        else:
            width = int(msb) - int(lsb) + 1 if msb is not None else 0
            ports[name] = (direction, width)
            connections.append(f".{name}({name})")
    if not ports:
        sys.exit(f"no ports on {args.top} in {args.netlist}")

    lines = [f"module {args.top}_ports ("]
    declarations = []
    for name, (direction, width) in ports.items():
        kind = "input  wire" if direction == "input" else "output wire"
        bus = f" [{width - 1}:0]" if width else ""
        declarations.append(f"  {kind}{bus} {name}")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
