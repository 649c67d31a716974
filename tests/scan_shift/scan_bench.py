#!/usr/bin/env python3
# Scan shift bench generator

import argparse
import re
import sys
from pathlib import Path

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
CLOCK_GATES = re.compile(r"^ICG")
PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def fail(message):
    print(f"scan_bench: FAIL {message}")
    sys.exit(1)


def port_index(name, kind):
    match = PORT.match(name)
    if not match or match.group(1) != kind:
        fail(f"{name} is not a {kind} port")
    return int(match.group(2))


def bit(text, where):
    if text not in ("0", "1"):
        fail(f"{where}: parity {text} is not 0 or 1")
    return int(text)


# Read a flop-to-chain map, failing on any line that does not parse
def read_map(path):
    chains = {}
    flops = {}
    links = []
    left_out = []
    lockups = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path}:{number}"
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        kind = fields[0]
        if kind == "chain" and len(fields) == 8:
            chain = int(fields[1])
            chains[chain] = {
                "flops": int(fields[2]),
                "domain": fields[3],
                "in": port_index(fields[4], "scan_in"),
                "out": port_index(fields[5], "scan_out"),
                "parity": bit(fields[6], where),
            }
        elif kind == "flop" and len(fields) == 7:
            key = (int(fields[1]), int(fields[2]))
            if key in flops:
                fail(f"{where}: chain {key[0]} position {key[1]} given twice")
            flops[key] = (fields[3], bit(fields[6], where))
        elif kind == "lockup" and len(fields) == 5:
            lockups += 1
        elif kind == "left_out" and len(fields) == 4:
            left_out.append(fields[1])
        elif kind == "link" and len(fields) == 8:
            links.append({
                "in": port_index(fields[1], "scan_in"),
                "block": fields[2],
                "block_in": port_index(fields[3], "scan_in"),
                "block_out": port_index(fields[4], "scan_out"),
                "out": port_index(fields[5], "scan_out"),
                "parity": bit(fields[6], where) ^ bit(fields[7], where),
                "in_parity": bit(fields[6], where),
            })
        else:
            fail(f"{where}: cannot read '{line}'")
    if not chains:
        fail(f"{path} lists no chain")
    for chain, entry in chains.items():
        for position in range(entry["flops"]):
            if (chain, position) not in flops:
                fail(f"{path}: chain {chain} has no flop at position {position}")
    if len(flops) != sum(entry["flops"] for entry in chains.values()):
        fail(f"{path}: flops listed outside the chains' lengths")
    print(f"scan_bench: {path}: {len(chains)} chains, {len(flops)} flops, "
          f"{lockups} lockup latches, {len(left_out)} left out, {len(links)} block links")
    return chains, flops, links


# Read the ports of one module and the cells that netlists instantiate
def module_ports(text, module):
    match = re.search(r"^module\s+" + re.escape(module) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {module} not found")
    ports = []
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", match.group(1), re.M):
        width = int(high) - int(low) + 1 if high else 1
        for name in names.split(","):
            ports.append((direction, width, name.strip()))
    return ports


def defined_modules(text):
    return set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))


def instantiated_cells(text):
    used = set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", text, re.M))
    return used - {"module"}


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-map")
    parser.add_argument("--clock-port", required=True)
    parser.add_argument("--cells", required=True, help="cell models from the Liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    texts = [text]
    if args.block_netlist:
        texts.append(Path(args.block_netlist).read_text())

    # Collect the chains as seen at the ports of the module under test
    chains, flops, links = read_map(args.map)
    entries = []
    for chain in sorted(chains):
        entry = chains[chain]
        members = [(f"dut.{escaped(flops[(chain, position)][0])}.QN", position, flops[(chain, position)][1],
                    flops[(chain, position)][0]) for position in range(entry["flops"])]
        entries.append((entry["in"], entry["out"], entry["parity"], members))
    if links:
        if not args.block_map or not args.block_netlist:
            fail(f"{args.map} links block chains, but no block netlist and map are given")
        block_chains, block_flops, block_links = read_map(args.block_map)
        if block_links:
            fail(f"{args.block_map} links further blocks")
        by_ports = {(entry["in"], entry["out"]): chain for chain, entry in block_chains.items()}
        for link in links:
            chain = by_ports.get((link["block_in"], link["block_out"]))
            if chain is None:
                fail(f"{link['block']} scan_in[{link['block_in']}] starts no chain of {args.block_map}")
            entry = block_chains[chain]
            members = []
            for position in range(entry["flops"]):
                name, parity = block_flops[(chain, position)]
                members.append((f"dut.{escaped(link['block'])}.{escaped(name)}.QN", position,
                                parity ^ link["in_parity"], f"{link['block']}/{name}"))
            entries.append((link["in"], link["out"], entry["parity"] ^ link["parity"], members))

    # Require exactly one chain on every scan port
    ports = module_ports(text, args.top)
    widths = {name: width for direction, width, name in ports}
    for name in ("scan_in", "scan_out", "scan_en", "scan_mode", args.clock_port):
        if name not in widths:
            fail(f"{args.top} has no port {name}")
    for kind, index in (("scan_in", 0), ("scan_out", 1)):
        used = sorted(entry[index] for entry in entries)
        if used != list(range(widths[kind])):
            fail(f"the chains use {kind} bits {used}, not each of the {widths[kind]} bits once")

    # Write the tables and the instance of the module under test
    flop_count = sum(len(entry[3]) for entry in entries)
    longest = max(len(entry[3]) for entry in entries)
    with open(out / "chains.mem", "w") as stream:
        for scan_in, scan_out, parity, members in entries:
            stream.write(f"{scan_in:02x}{scan_out:02x}{(len(members) << 1) | parity:04x}\n")
    with open(out / "flops.mem", "w") as stream, open(out / "names.txt", "w") as names:
        for chain, (_, _, _, members) in enumerate(entries):
            for path, position, parity, name in members:
                stream.write(f"{(chain << 17) | (position << 1) | parity:08x}\n")
                names.write(f"{name}\n")

    with open(out / "bench.svh", "w") as stream:
        stream.write(f"// Generated by tests/scan_shift/scan_bench.py from {args.netlist} and {args.map}\n")
        stream.write(f"localparam int CHAINS = {len(entries)};\n")
        stream.write(f"localparam int FLOPS = {flop_count};\n")
        stream.write(f"localparam int PORTS = {widths['scan_in']};\n")
        stream.write(f"localparam int LONGEST = {longest};\n\n")
        stream.write("logic scan_clk;\nlogic [PORTS-1:0] scan_in;\nwire [PORTS-1:0] scan_out;\n")
        stream.write("wire [FLOPS-1:0] state;\n\n")
        connections = []
        for direction, width, name in ports:
            if name == "scan_in":
                connections.append(".scan_in(scan_in)")
            elif name == "scan_out":
                connections.append(".scan_out(scan_out)")
            elif name == args.clock_port:
                connections.append(f".{name}(scan_clk)")
            elif name in ("scan_en", "scan_mode"):
                connections.append(f".{name}(1'b1)")
            elif direction == "input":
                connections.append(f".{name}({width}'d0)")
        stream.write(f"{args.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n\n")
        index = 0
        for _, _, _, members in entries:
            for path, _, _, _ in members:
                stream.write(f"assign state[{index}] = {path};\n")
                index += 1

    # Model the clock gates, which the Liberty reader leaves out, and stub
    # the cells that have no function
    defined = defined_modules(Path(args.cells).read_text()) | {"fakeram_256x64"}
    needed = set()
    for netlist_text in texts:
        needed |= instantiated_cells(netlist_text)
        defined |= defined_modules(netlist_text)
    with open(out / "extra_cells.v", "w") as stream:
        stream.write("// Generated by tests/scan_shift/scan_bench.py\n")
        for cell in sorted(needed - defined):
            if CLOCK_GATES.match(cell):
                stream.write(f"module {cell} (GCLK, ENA, SE, CLK);\n"
                             "  output GCLK;\n  input ENA, SE, CLK;\n  reg enable_latch;\n"
                             "  always @(CLK or ENA or SE)\n    if (!CLK)\n      enable_latch = ENA | SE;\n"
                             "  assign GCLK = CLK & enable_latch;\nendmodule\n")
            elif PHYSICAL_CELLS.match(cell):
                stream.write(f"module {cell} ();\nendmodule\n")
            else:
                fail(f"no model for cell {cell}")
    print(f"scan_bench: {len(entries)} chains, {flop_count} flops, longest {longest}, "
          f"{len(needed - defined)} cells modelled or stubbed")


if __name__ == "__main__":
    main()
