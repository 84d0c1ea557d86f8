"""Netlist copy for simulation, and the scan chains as the netlist wires them."""

import argparse
import re

PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_S?L$")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_statements(path):
    with open(path) as f:
        text = f.read()
    body = text[text.index(";") + 1:]
    return [statement for statement in body.split(";")]


def chain_table(statements, report):
    """Follows each scan_out back to its scan_in through flip-flops, buffers and inverters."""
    driver = {}
    cells = {}
    for statement in statements:
        match = STATEMENT.match(statement)
        if not match:
            continue
        master, name, pins = match.groups()
        connections = dict(PIN.findall(pins))
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS:
                driver[net] = name

    planned = {}
    with open(report) as f:
        for line in f.read().splitlines()[1:]:
            fields = line.split()
            planned[int(fields[0])] = int(fields[2])

    chains = []
    for index in range(16):
        net = f"scan_out[{index}]"
        flops, inverters, fault = 0, 0, ""
        while net != f"scan_in[{index}]":
            if net not in driver:
                fault = f"net {net} has no driver"
                break
            master, connections = cells[driver[net]]
            if master.startswith("SDFH"):
                flops += 1
                net = connections.get("SI", "")
            elif master.startswith(("INV", "CKINV")):
                inverters += 1
                net = connections.get("A", "")
            elif master.startswith(("BUF", "HB")):
                net = connections.get("A", "")
            else:
                fault = f"net {net} is driven by {master} {driver[net]}"
                break
            if flops + inverters > 100000:
                fault = "the path loops"
                break
        if not fault and flops != planned.get(index):
            fault = f"{flops} flip-flops, the stitch report gives {planned.get(index)}"
        chains.append((index, planned.get(index, 0), flops, (flops + inverters) % 2, fault))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="netlist without fill and tap cells")
    parser.add_argument("--chains", help="table of the scan chains, written as a testbench include")
    parser.add_argument("--table", help="the same chains as a table, with any fault of the netlist")
    parser.add_argument("--stitch-report")
    args = parser.parse_args()

    statements = read_statements(args.netlist)
    with open(args.netlist) as f:
        header = f.read().split(";", 1)[0]
    kept = [s for s in statements if not (STATEMENT.match(s) and PHYSICAL.match(STATEMENT.match(s).group(1)))]
    with open(args.out, "w") as out:
        out.write(header + ";" + ";".join(kept))
    print(f"netlist: {len(statements) - len(kept)} fill and tap cells left out of {args.out}")

    if args.chains:
        chains = chain_table(statements, args.stitch_report)
        with open(args.chains, "w") as out:
            out.write("// Written by checks/sim_netlist.py: chain length from the stitch report, inversion from the netlist\n")
            out.write("localparam int LENGTH [16] = '{" + ", ".join(str(c[1]) for c in chains) + "};\n")
            out.write("localparam bit INVERT [16] = '{" + ", ".join(str(c[3]) for c in chains) + "};\n")
        with open(args.table, "w") as out:
            out.write("chain\tplanned\ttraced\tinverting\tfault\n")
            for chain in chains:
                out.write("\t".join(str(field) for field in chain) + "\n")


if __name__ == "__main__":
    main()
