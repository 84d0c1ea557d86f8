"""Writes the eqcheck job that proves the placed netlist equal to the RTL."""

import argparse


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--libs", required=True, help="Liberty files, parted by blanks")
    parser.add_argument("--findings", required=True, help="findings of gatesyn ref")
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    # An x, undriven net or case without a default in the RTL may take any
    # value that serves; these are read and listed by the reference step.
    with open(args.findings) as f:
        kinds = {line.split()[0] for line in f if line.strip()}
    loose = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})

    libs = ", ".join(f"'{lib}'" for lib in args.libs.split())
    print("input_paths:")
    print("  - ['in/ref.v', 'in/ref.v.boxes']")
    print("  - ['in/net.v', 'in/ref.v.boxes']")
    print("verilog_design1_top: 'venosa_hdr'")
    print("verilog_design2_top: 'venosa_hdr'")
    print(f"liberty_files: [{libs}]")
    print("mode: replace")
    print(f"golden_x: {'dont_care' if loose else 'free'}")
    print("coarse_cells: true")
    print("clock: ['clk_core', 'clk_reg']")
    # Two clocks: the glitch and crossing guards are off, and crossings are
    # left to the sign-off's own check.
    print("control_rule: off")
    # Scan is off in functional use; the scan outputs are off both designs.
    print("constants: {scan_en: 0}")
    print("ignored_cells: ['TAPCELL_ASAP7_75t_L', 'TAPCELL_ASAP7_75t_SL']")
    print("hints: ['in/stages']")
    print(f"threads: {args.threads}")
    print(f"budget_wall_s: {args.wall}")
    if loose:
        print(f"# golden_x dont_care for the findings: {', '.join(loose)}")


if __name__ == "__main__":
    main()
