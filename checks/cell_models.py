"""Simulation models of the kit's cells under the L and SL names of the layout."""

import argparse
import glob
import os
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The kit ships its models under the RVT names only, and its Vt flavours
    # share one function, so each module is written once per flavour.
    sources = sorted(glob.glob(os.path.join(args.platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) < 5:
        raise SystemExit(f"FAIL cell models: {len(sources)} model files under {args.platform}/verilog/stdcell")
    primitives = {}
    modules = []
    for source in sources:
        with open(source) as f:
            text = f.read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        modules += re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M)

    with open(args.out, "w") as out:
        out.write("// Written by checks/cell_models.py from the kit's cell models\n`timescale 1ns/10ps\n")
        for primitive in primitives.values():
            out.write(primitive + "\n\n")
        for vt in ("L", "SL"):
            for module in modules:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", module) + "\n\n")
    print(f"cell models: {len(modules)} cells in two flavours, {len(primitives)} primitives")


if __name__ == "__main__":
    main()
