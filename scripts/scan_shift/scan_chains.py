#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain table and wrapper for the scan bench
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TEST_PORTS = ("clk", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out")
RESET_PIN = "RESET_B"
DUT_SCOPE = "dut.dut"


def fail(message):
    print(f"scan chains: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

def read_netlist(path, module):
    """Ports of the module, its scan flops, and the nets on its reset pins with their flop counts."""
    text = Path(path).read_text()
    header = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not header or header.group(1) != module:
        fail(f"{path} does not start with module {module}")

    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 0
        ports.append((direction, name, width))
    if not ports:
        fail(f"{path}: no port declarations")

    # One instance per statement: master, name, then its pin list.
    instances = re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S)

    # A reset on a tiehi's net (a spare flop's, or a flop with a synchronous
    # reset) is never asserted, like 1'b1, nor is one behind buffers of such
    # a net, which the layout's repair adds where a tie holds many pins.
    tied_high = set()
    for master, name, pins in instances:
        if master == "sg13g2_tiehi":
            tie = re.search(r"\.L_HI\((.*?)\)", pins, re.S)
            if tie:
                tied_high.add(tie.group(1).strip())
    buffers = []
    for master, name, pins in instances:
        if re.fullmatch(r"sg13g2_buf_\d+", master):
            source = re.search(r"\.A\((.*?)\)", pins, re.S)
            target = re.search(r"\.X\((.*?)\)", pins, re.S)
            if source and target:
                buffers.append((source.group(1).strip(), target.group(1).strip()))
    grown = True
    while grown:
        grown = False
        for source, target in buffers:
            if source in tied_high and target not in tied_high:
                tied_high.add(target)
                grown = True

    scan_flops = []
    reset_nets = {}
    for master, name, pins in instances:
        if ".SCD(" in pins:
            scan_flops.append(plain(name))
        reset = re.search(rf"\.{RESET_PIN}\((.*?)\)\s*(?:,|$)", pins, re.S)
        if reset:
            net = reset.group(1).strip()
            if re.fullmatch(r"1'b1", net) or net in tied_high:
                continue
            if not re.fullmatch(r"\\\S+|\w+(\[\d+\])?", net):
                fail(f"{path}: {plain(name)} has its reset on '{net}'")
            reset_nets[net] = reset_nets.get(net, 0) + 1
    return ports, scan_flops, reset_nets


def read_chains(path):
    """Chain port number to its flops in shift order."""
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chains.setdefault(int(fields[0]), []).append(plain(fields[1]))
    if not chains:
        fail(f"{path}: no chains")
    return chains


def check_cover(level, scan_flops, chains):
    """Every scan flop of the netlist stands in exactly one chain."""
    listed = [flop for flops in chains.values() for flop in flops]
    netlist = set(scan_flops)
    problems = []
    seen = set()
    for flop in listed:
        if flop in seen:
            problems.append(f"{flop} is listed twice")
        seen.add(flop)
        if flop not in netlist:
            problems.append(f"{flop} is listed but not in the netlist")
    for flop in sorted(netlist - seen):
        problems.append(f"{flop} is in no chain")
    if problems:
        for problem in problems[:20]:
            print(f"scan chains: {level}: {problem}", file=sys.stderr)
        fail(f"{level}: {len(problems)} differences between the chain list and the netlist")


# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

def write_wrapper(path, module, ports, scan_width):
    names = {name for _, name, _ in ports}
    missing = [port for port in TEST_PORTS if port not in names]
    if missing:
        fail(f"{module} lacks the test ports {', '.join(missing)}")

    lines = [
        "// ============================================================================",
        f"// {path.name} : {module} with functional inputs held low",
        "// ============================================================================",
        "",
        "module scan_shift_dut (",
        "  input  logic clk,",
        "  input  logic rst_n,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{scan_width - 1}:0] scan_in,",
        f"  output logic [{scan_width - 1}:0] scan_out",
        ");",
        "",
        f"  {module} dut (",
    ]
    connections = []
    for direction, name, width in ports:
        if name in TEST_PORTS:
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({max(width, 1)}'d0)")
        else:
            connections.append(f"    .{name}()")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    path.write_text("\n".join(lines))


def reference(scope, name):
    """Hierarchical name of a net or cell; an escaped name ends at a space."""
    if name.startswith("\\"):
        return f"{scope}.{name} "
    if re.fullmatch(r"\w+(\[\d+\])?", name):
        return f"{scope}.{name}"
    return f"{scope}.\\{name} "


def write_table(path, lengths, flops, reset_flops, reset_nets, positions):
    count = max(lengths) + 1
    table = ", ".join(str(lengths.get(port, 0)) for port in range(count))
    lines = [
        "// ============================================================================",
        f"// {path.name} : chain lengths and reset nets of the level",
        "// ============================================================================",
        "",
        f"localparam int CHAINS = {count};",
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{table}}};",
        f"localparam int SCAN_FLOPS = {flops};",
        f"localparam int RESET_FLOPS = {reset_flops};",
        f"localparam int RESET_NETS = {len(reset_nets)};",
        "",
        "localparam string RESET_NET_NAMES [RESET_NETS] = '{",
        ",\n".join(f'  "{plain(scope + "." + net)}"' for scope, net in reset_nets),
        "};",
        "",
        "logic [RESET_NETS-1:0] reset_nets;",
        "",
    ]
    for index, (scope, net) in enumerate(reset_nets):
        lines.append(f"assign reset_nets[{index}] = {reference(scope, net)};")

    # Every flop of every chain, by scan port and place from the scan input
    lines += [
        "",
        f"localparam int POSITIONS = {len(positions)};",
        "localparam int POSITION_CHAIN [POSITIONS] = '{" + ", ".join(str(port) for port, _, _, _ in positions) + "};",
        "localparam int POSITION_INDEX [POSITIONS] = '{" + ", ".join(str(index) for _, index, _, _ in positions) + "};",
        "localparam string POSITION_NAMES [POSITIONS] = '{",
        ",\n".join(f'  "{scope}.{flop}"' for _, _, scope, flop in positions),
        "};",
        "",
        "logic [POSITIONS-1:0] chain_flops;",
        "",
    ]
    for index, (_, _, scope, flop) in enumerate(positions):
        lines.append(f"assign chain_flops[{index}] = {reference(scope, flop)}.Q;")
    lines.append("")
    path.write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="chain table of one level for the scan bench")
    parser.add_argument("--top", required=True, help="level module")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's chain list")
    parser.add_argument("--block", help="hardened block module inside the level")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-chains")
    parser.add_argument("--block-instances", nargs="*", default=[],
                        help="the block's instances, in the order of their scan ports")
    parser.add_argument("--out", required=True, help="folder of the generated files")
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    ports, scan_flops, resets = read_netlist(options.netlist, options.top)
    chains = read_chains(options.chains)
    check_cover(options.top, scan_flops, chains)
    lengths = {port: len(flops) for port, flops in chains.items()}
    flop_total = len(scan_flops)
    reset_flops = sum(resets.values())
    reset_nets = [(DUT_SCOPE, net) for net in resets]
    positions = [(port, index, DUT_SCOPE, flop) for port, flops in chains.items() for index, flop in enumerate(flops)]

    # A hardened block's chains pass through the level on the scan ports
    # below the level's own, in blocks of the block's chain count.
    if options.block:
        if not (options.block_netlist and options.block_chains and options.block_instances):
            fail("a block needs its netlist, its chain list and its instances")
        _, block_flops, block_resets = read_netlist(options.block_netlist, options.block)
        block_chains = read_chains(options.block_chains)
        check_cover(options.block, block_flops, block_chains)
        if sorted(block_chains) != list(range(len(block_chains))):
            fail(f"{options.block} chains are not numbered from 0")
        netlist_text = Path(options.netlist).read_text()
        for index, instance in enumerate(options.block_instances):
            if not re.search(rf"^\s*{options.block}\s+\\?{re.escape(instance)}\s", netlist_text, re.M):
                fail(f"{options.top} has no instance {instance} of {options.block}")
            for chain, flops in block_chains.items():
                port = index * len(block_chains) + chain
                if port in lengths:
                    fail(f"scan port {port} serves both {options.top} and {instance}")
                lengths[port] = len(flops)
                scope = f"{DUT_SCOPE}.{instance}"
                positions += [(port, index, scope, flop) for index, flop in enumerate(flops)]
            reset_nets += [(f"{DUT_SCOPE}.{instance}", net) for net in block_resets]
        flop_total += len(block_flops) * len(options.block_instances)
        reset_flops += sum(block_resets.values()) * len(options.block_instances)

    missing = [port for port in range(max(lengths) + 1) if port not in lengths]
    if missing:
        fail(f"scan ports {missing} serve no chain")

    scan_width = [width for _, name, width in ports if name == "scan_in"][0]
    if scan_width != len(lengths):
        fail(f"{options.top} has {scan_width} scan inputs for {len(lengths)} chains")

    write_wrapper(out / "scan_shift_dut.sv", options.top, ports, scan_width)
    write_table(out / "scan_shift_chains.svh", lengths, flop_total, reset_flops, reset_nets, positions)
    print(f"scan chains: {options.top}: {len(lengths)} chains of {min(lengths.values())} to "
          f"{max(lengths.values())} flops, {flop_total} scan flops, {reset_flops} resets on "
          f"{len(reset_nets)} nets")


if __name__ == "__main__":
    main()
