"""Writes the spare-cell check's fixture: a small block with two clk_core groups, one clk_reg group,
four revision bits and three registers, as RTL, a synthesized netlist, a floorplan DEF and a final DEF.
With --eco it writes a small metal fix of that block instead: its change list, the block's final DEF as
the start, the fixed layout as the final DEF and the patched RTL's netlist. With --edit it writes the
same block with one fault, for the check's bad cases."""

import argparse
import os

EDITS = ["remove-group", "swap-revision", "foreign-clock", "used-output", "off-chain", "off-tie"]
ECO_EDITS = ["listed-on-tie", "revision-kept", "unpatched-netlist", "used-cell-kept", "extra-load", "off-tie"]
HEADER = "Written by tests/cases/checks_spare_cells/make_fixture.py"

# Group, clock, origin of its row (DEF units, on the 54 by 270 site grid), placed at the floorplan
GROUPS = [("g_spare_core[0].u_spare", "clk_core", 10800, 10800, True),
          ("g_spare_core[1].u_spare", "clk_core", 40500, 10800, True),
          ("g_spare_reg[0].u_spare", "clk_reg", 20520, 30240, False)]
# Cell, master, RTL pins (None: open), width of the layout's cell
GROUP_CELLS = [("u_tie_high", "TIEHIx1_ASAP7_75t_L", {"H": "tie_high"}, 162),
               ("u_tie_low", "TIELOx1_ASAP7_75t_L", {"L": "tie_low"}, 162),
               ("u_flop_0", "DFFHQNx1_ASAP7_75t_L", {"QN": None, "CLK": "clk", "D": "tie_low"}, 1350),
               ("u_nand", "NAND2x1_ASAP7_75t_L", {"Y": None, "A": "tie_high", "B": "tie_high"}, 324),
               ("u_inv", "INVx1_ASAP7_75t_L", {"Y": None, "A": "tie_low"}, 162)]
REVISION = 0x6
BITS = 4
REGISTERS = [("reg_a", "clk_core", "data_in", 59994, 10800),
             ("reg_b", "clk_core", "q_a", 89964, 51300),
             ("reg_c", "clk_reg", "data_in", 24948, 40500)]


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_rtl(out):
    with open(os.path.join(out, "top.sv"), "w") as f:
        f.write(f"""// {HEADER}
module venosa_hdr (
    input  logic       clk_core,
    input  logic       clk_reg,
    output logic [3:0] rdata
);

    reg_file u_reg_file (
        .rdata (rdata)
    );

    localparam int SPARE_CORE_GROUPS = 2;
    localparam int SPARE_REG_GROUPS = 1;

    for (genvar group = 0; group < SPARE_CORE_GROUPS; group++) begin : g_spare_core
        spare_group u_spare (
            .clk (clk_core)
        );
    end

    for (genvar group = 0; group < SPARE_REG_GROUPS; group++) begin : g_spare_reg
        spare_group u_spare (
            .clk (clk_reg)
        );
    end

endmodule
""")
    with open(os.path.join(out, "reg_file.sv"), "w") as f:
        f.write(f"""// {HEADER}
module reg_file (
    output logic [3:0] rdata
);

    localparam logic [3:0] REVISION = 4'h{REVISION:x};

    revision_ties #(
        .REVISION (REVISION)
    ) u_revision (
        .revision (rdata)
    );

endmodule
""")
    cells = []
    for name, master, pins, _ in GROUP_CELLS:
        ports = ",\n".join(f"        .{pin} ({net or ''})" for pin, net in pins.items())
        cells.append(f"    {master} {name} (\n{ports}\n    );\n")
    with open(os.path.join(out, "group.sv"), "w") as f:
        f.write(f"// {HEADER}\nmodule spare_group (\n    input  logic clk\n);\n\n    logic tie_high;\n"
                f"    logic tie_low;\n\n" + "\n".join(cells) + "\nendmodule\n")
    with open(os.path.join(out, "revision.sv"), "w") as f:
        f.write(f"""// {HEADER}
module revision_ties #(
    parameter logic [3:0] REVISION = 4'h0
) (
    output logic [3:0] revision
);

    for (genvar bit_index = 0; bit_index < {BITS}; bit_index++) begin : g_bit
        logic high;
        logic low;

        TIEHIx1_ASAP7_75t_L u_high (
            .H (high)
        );

        TIELOx1_ASAP7_75t_L u_low (
            .L (low)
        );

        if (REVISION[bit_index]) begin : g_high
            assign revision[bit_index] = high;
        end else begin : g_low
            assign revision[bit_index] = low;
        end
    end

endmodule
""")


def block(edit, layout, revision=REVISION):
    """Instances as [name, master, {pin: net}, (x, y), placed at the floorplan]; with layout, the final DEF's."""
    instances = []
    for group, clock, x, y, at_floorplan in GROUPS:
        if edit == "remove-group" and not layout and group == "g_spare_core[1].u_spare":
            continue
        left = x
        for cell, master, pins, width in GROUP_CELLS:
            name = f"{group}.{cell}"
            nets = {}
            for pin, net in pins.items():
                if net == "clk":
                    nets[pin] = f"clknet_{clock}" if layout else clock
                elif net:
                    nets[pin] = f"{group}.{net}"
                else:
                    nets[pin] = f"open_{len(instances)}"
            if layout and master.startswith("DFF"):
                master = "SDFHx1_ASAP7_75t_L"
                nets["SE"] = "scan_enable"
            instances.append([name, master, nets, (left, y), at_floorplan])
            left += width

    for bit in range(BITS):
        prefix = f"u_reg_file.u_revision.g_bit[{bit}]"
        high = bool(revision >> bit & 1)
        for cell, master, pin, kind in (("u_high", "TIEHIx1_ASAP7_75t_L", "H", True),
                                        ("u_low", "TIELOx1_ASAP7_75t_L", "L", False)):
            net = f"{prefix}.{'high' if kind else 'low'}" if kind == high else f"open_tie_{bit}_{pin}"
            instances.append([f"{prefix}.{cell}", master, {pin: net}, (30024 + 162 * (2 * bit + kind), 20520), False])
        used = f"{prefix}.{'high' if high else 'low'}"
        if edit == "swap-revision" and layout and bit == 0:
            used = f"open_tie_0_{'L' if high else 'H'}"
        instances.append([f"u_read_{bit}", "BUFx2_ASAP7_75t_L", {"A": used, "Y": f"rdata[{bit}]"},
                          (35046 + 270 * bit, 20520), False])

    for name, clock, data, x, y in REGISTERS:
        master = "SDFHx1_ASAP7_75t_L" if layout else "DFFHQNx1_ASAP7_75t_L"
        nets = {"QN": f"q_{name[-1]}", "CLK": f"clknet_{clock}" if layout else clock, "D": data}
        if layout:
            nets["SE"] = "scan_enable"
        instances.append([name, master, nets, (x, y), False])

    if edit == "used-output" and not layout:
        for instance in instances:
            if instance[0] == "reg_a":
                instance[2]["D"] = next(i for i in instances if i[0] == "g_spare_core[0].u_spare.u_nand")[2]["Y"]
    if edit == "off-tie" and layout:
        for instance in instances:
            if instance[0] == "g_spare_core[1].u_spare.u_inv":
                instance[2]["A"] = "data_in"

    if layout:
        instances.append(["clkbuf_clk_core", "BUFx4_ASAP7_75t_L", {"A": "clk_core", "Y": "clknet_clk_core"},
                          (49950, 21600), False])
        instances.append(["clkbuf_clk_reg", "BUFx4_ASAP7_75t_L", {"A": "clk_reg", "Y": "clknet_clk_reg"},
                          (21978, 35100), False])
        instances.append(["scan_buffer", "BUFx2_ASAP7_75t_L", {"A": "scan_en", "Y": "scan_enable"},
                          (4968, 5400), False])
        if edit == "foreign-clock":
            for instance in instances:
                if instance[0] == "g_spare_reg[0].u_spare.u_flop_0":
                    instance[2]["CLK"] = "clknet_clk_core"

        # Chains: 0 on clk_core, 1 on clk_reg
        chains = [["reg_a", "g_spare_core[0].u_spare.u_flop_0", "reg_b", "g_spare_core[1].u_spare.u_flop_0"],
                  ["g_spare_reg[0].u_spare.u_flop_0", "reg_c"]]
        if edit == "off-chain":
            chains[0].remove("g_spare_core[1].u_spare.u_flop_0")
        by_name = {instance[0]: instance for instance in instances}
        for index, chain in enumerate(chains):
            source = f"scan_in[{index}]"
            for flop in chain:
                by_name[flop][2]["SI"] = source
                source = by_name[flop][2]["QN"]
            by_name[chain[-1]][2]["QN"] = f"scan_out[{index}]"
    return instances


PORTS = [("clk_core", "INPUT"), ("clk_reg", "INPUT"), ("data_in", "INPUT"), ("scan_en", "INPUT"),
         ("scan_in[0]", "INPUT"), ("scan_in[1]", "INPUT"), ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT")] + \
        [(f"rdata[{bit}]", "OUTPUT") for bit in range(BITS)]


# Metal fix of the fixture: group 0 holds a bit from data_in and q_a, read by reg_b through the
# group's inverter, and revision bit 0 moves to its tie-high (0x6 to 0x7).
ECO_GROUP = "g_spare_core[0].u_spare"
ECO_REVISION = 0x7
# The cells that the fix may take from a group, which the patched RTL keeps in a generate block of
# every group that it does not take them from
FIX_CELLS = ("u_flop_0", "u_nand", "u_inv")
FIX_BLOCK = "g_fix_cells"


def eco_changes(instances):
    """The change list as (kind, instance, pin, from, to, purpose), its 'from' nets read off the start layout."""
    nets = {(instance[0], pin): net for instance in instances for pin, net in instance[2].items()}
    bit = "u_reg_file.u_revision.g_bit[0]"
    rows = [("connect", f"{ECO_GROUP}.u_nand", "A", "data_in", "frame finish"),
            ("connect", f"{ECO_GROUP}.u_nand", "B", "q_a", "bit held"),
            ("connect", f"{ECO_GROUP}.u_flop_0", "D", nets[f"{ECO_GROUP}.u_nand", "Y"], "next state, inverted"),
            ("connect", f"{ECO_GROUP}.u_inv", "A", nets[f"{ECO_GROUP}.u_flop_0", "QN"], "the bit"),
            ("cut", "reg_b", "D", nets[f"{ECO_GROUP}.u_inv", "Y"], "reg_b takes the bit"),
            ("revision", f"{bit}.u_high", "H", f"{bit}.low", "revision bit 0 is 1"),
            ("revision", f"{bit}.u_low", "L", nets[f"{bit}.u_high", "H"], "the tie-low left open")]
    return [(kind, instance, pin, nets[instance, pin], to, purpose) for kind, instance, pin, to, purpose in rows]


def eco_block(edit):
    """The start layout with the change list carried out, less what the edit leaves undone."""
    instances = block(edit if edit == "off-tie" else None, True)
    by_name = {instance[0]: instance for instance in instances}
    for kind, instance, pin, _, to, _ in eco_changes(block(None, True)):
        if edit == "listed-on-tie" and (instance, pin) == (f"{ECO_GROUP}.u_nand", "A"):
            continue
        if edit == "revision-kept" and kind == "revision":
            continue
        by_name[instance][2][pin] = to
    if edit == "extra-load":
        by_name["reg_c"][2]["D"] = by_name[f"{ECO_GROUP}.u_nand"][2]["Y"]
    return instances


def eco_netlist(edit):
    """The patched RTL's synthesis: the cells that the fix uses are out of group 0, the other groups
    keep theirs inside a generate block, and the register file holds the bit in a flip-flop of its own
    with new gates around it."""
    if edit == "unpatched-netlist":
        return block(None, False)
    used = {row[1] for row in eco_changes(block(None, True)) if row[0] == "connect"}
    instances = []
    for instance in block(None, False, ECO_REVISION):
        group, _, cell = instance[0].rpartition(".")
        if instance[0] in used and not (edit == "used-cell-kept" and cell == "u_flop_0"):
            continue
        if group.startswith(("g_spare_core", "g_spare_reg")) and cell in FIX_CELLS:
            instance[0] = f"{group}.{FIX_BLOCK}.{cell}"
        instances.append(instance)
    instances.append(["eco_next", "NAND2x1_ASAP7_75t_L", {"A": "data_in", "B": "q_a", "Y": "frame_next"},
                      None, False])
    instances.append(["u_reg_file.frame_bit_reg", "DFFHQNx1_ASAP7_75t_L",
                      {"QN": "frame_bit_n", "CLK": "clk_core", "D": "frame_next"}, None, False])
    instances.append(["eco_read", "INVx1_ASAP7_75t_L", {"A": "frame_bit_n", "Y": "frame_bit"}, None, False])
    next(instance for instance in instances if instance[0] == "reg_b")[2]["D"] = "frame_bit"
    return instances


def write_changes(path):
    lines = [f"# {HEADER}", "# kind\tinstance\tpin\tfrom\tto\tpurpose"]
    lines += ["\t".join(row) for row in eco_changes(block(None, True))]
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def write_netlist(out, edit, instances=None):
    lines = [f"// {HEADER}",
             "module venosa_hdr(clk_core, clk_reg, data_in, scan_en, scan_in, scan_out, rdata);",
             "  input clk_core;", "  input clk_reg;", "  input data_in;", "  input scan_en;",
             "  input [1:0] scan_in;", "  output [1:0] scan_out;", f"  output [{BITS - 1}:0] rdata;"]
    for name, master, nets, _, _ in instances or block(edit, False):
        pins = ",\n".join(f"    .{pin}({verilog_net(net)})" for pin, net in nets.items())
        lines.append(f"  {master} {verilog_net(name)} (\n{pins}\n  );")
    lines += ["  assign scan_out[0] = 1'b0;", "  assign scan_out[1] = 1'b0;", "endmodule", ""]
    with open(os.path.join(out, "synth.v"), "w") as f:
        f.write("\n".join(lines))


def verilog_net(name):
    """Hierarchical names are escaped, as synthesis writes them; bits of ports are not."""
    if "." in name or ("[" in name and name.split("[")[0] not in ("rdata", "scan_in", "scan_out")):
        return "\\" + name + " "
    return name


def write_def(path, instances, floorplan):
    lines = [f"# {HEADER}", "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN venosa_hdr ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 99990 59940 ) ;",
             "ROW ROW_0 asap7sc7p5t 0 5400 N DO 1850 BY 1 STEP 54 0 ;", "",
             f"COMPONENTS {len(instances)} ;"]
    for name, master, _, (x, y), at_floorplan in instances:
        if floorplan and not at_floorplan:
            lines.append(f"    - {escape(name)} {master} ;")
        else:
            status = "FIXED" if floorplan or name.startswith(("g_spare", "u_reg_file.u_revision")) else "PLACED"
            lines.append(f"    - {escape(name)} {master} + {status} ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "", f"PINS {len(PORTS)} ;"]
    for index, (port, direction) in enumerate(PORTS):
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL "
                     f"+ LAYER M4 ( -24 0 ) ( 24 48 ) + PLACED ( 0 {2000 + 1000 * index} ) E ;")
    nets = {}
    for name, _, pins, _, _ in instances:
        for pin, net in pins.items():
            nets.setdefault(net, []).append(f"( {escape(name)} {pin} )")
    for port, _ in PORTS:
        nets.setdefault(port, []).insert(0, f"( PIN {port} )")
    lines += ["END PINS", "", f"NETS {len(nets)} ;"]
    for net, connections in nets.items():
        lines.append(f"    - {escape(net)} {' '.join(connections)} + USE SIGNAL ;")
    lines += ["END NETS", "", "END DESIGN", ""]
    with open(path, "w") as f:
        f.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco", action="store_true", help="a metal fix of the block")
    parser.add_argument("--edit", choices=sorted(set(EDITS + ECO_EDITS)))
    args = parser.parse_args()
    if args.edit and args.edit not in (ECO_EDITS if args.eco else EDITS):
        parser.error(f"--edit {args.edit} is {'not ' if args.eco else ''}an edit of the metal fix")

    write_rtl(args.out)
    write_def(os.path.join(args.out, "floorplan.def"), block(None, True), True)
    if not args.eco:
        write_netlist(args.out, args.edit)
        write_def(os.path.join(args.out, "final.def"), block(args.edit, True), False)
        return
    write_changes(os.path.join(args.out, "changes.tsv"))
    write_netlist(args.out, args.edit, eco_netlist(args.edit))
    write_def(os.path.join(args.out, "start.def"), block(None, True), False)
    write_def(os.path.join(args.out, "final.def"), eco_block(args.edit), False)


if __name__ == "__main__":
    main()
