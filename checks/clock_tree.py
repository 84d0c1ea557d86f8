"""Insertion delay, register skew and port-register offset at each corner, outside the SRAM offset,
and the slew at the SRAM clock pins, which their clock gates drive unbuffered."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "ARRIVALS", "LOG"), required=True)
    parser.add_argument("--insertion", type=float, default=350.0)
    parser.add_argument("--skew", type=float, default=80.0)
    parser.add_argument("--port-offset", type=float, default=30.0)
    parser.add_argument("--sram-slew", type=float, default=60.0, help="limit at the SRAM clock pins, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Clock tree at each corner, func mode, extracted parasitics", "",
             "Latency is the mean of the early and late arrival (the SDC's derates applied to each);",
             "insertion is the late arrival. SRAM clock pins are left out of insertion and skew, since",
             "their offset is planned, and are held to the slew limit.", ""]
    faults = []
    figures = []
    for corner, arrivals, log in args.corner:
        pins, problems = layout_cells.read_arrivals(arrivals, log)
        faults += [f"{corner}: {problem}" for problem in problems]
        registers = [pin for pin in pins if pin["kind"] == "register"]
        if not registers:
            faults.append(f"{corner}: no register clock pins")
            continue
        insertion = max(pin["late"] for pin in registers)
        worst = max(registers, key=lambda pin: pin["late"])
        figures.append((f"clock_insertion_{corner.lower()}_ps", insertion))
        lines.append(f"{corner}: insertion {insertion:.1f} ps at {worst['instance']} (limit {args.insertion})")
        if insertion > args.insertion:
            faults.append(f"{corner}: insertion {insertion:.1f} ps over {args.insertion}")

        skew_worst = 0.0
        port_worst = 0.0
        for clock in ("clk_core", "clk_reg"):
            sinks = [pin for pin in registers if pin["clock"] == clock]
            if not sinks:
                faults.append(f"{corner}: no registers on {clock}")
                continue
            mean = sum(pin["latency"] for pin in sinks) / len(sinks)
            early = min(sinks, key=lambda pin: pin["latency"])
            late = max(sinks, key=lambda pin: pin["latency"])
            skew = late["latency"] - early["latency"]
            skew_worst = max(skew_worst, skew)
            ports = [pin for pin in sinks if pin["from_port"] == "1" or pin["to_port"] == "1"]
            far = max(ports, key=lambda pin: abs(pin["latency"] - mean)) if ports else None
            offset = abs(far["latency"] - mean) if far else 0.0
            port_worst = max(port_worst, offset)
            lines.append(f"{corner} {clock}: {len(sinks)} registers, mean {mean:.1f} ps, "
                         f"from {early['latency']:.1f} ({early['instance']}) to {late['latency']:.1f} "
                         f"({late['instance']}), skew {skew:.1f} ps (limit {args.skew})")
            if far:
                lines.append(f"{corner} {clock}: {len(ports)} port registers, farthest {offset:.1f} ps from the mean "
                             f"at {far['instance']} (limit {args.port_offset})")
            if skew > args.skew:
                faults.append(f"{corner} {clock}: skew {skew:.1f} ps over {args.skew}")
            if offset > args.port_offset:
                faults.append(f"{corner} {clock}: port register {far['instance']} {offset:.1f} ps from the mean")

        # The sign-off's clock-pin slew limit covers the registers at TT alone, so the
        # SRAM pins, each behind its gate, are held to it here at the corners measured.
        srams = [pin for pin in pins if pin["kind"] == "sram"]
        if not srams:
            faults.append(f"{corner}: no SRAM clock pins")
        elif any(pin.get("slew_ps") in (None, "") for pin in srams):
            faults.append(f"{corner}: no slew at the SRAM clock pins in {arrivals}")
        else:
            slowest = max(srams, key=lambda pin: float(pin["slew_ps"]))
            slew = float(slowest["slew_ps"])
            figures.append((f"sram_clock_slew_{corner.lower()}_ps", slew))
            lines.append(f"{corner}: {len(srams)} SRAM clock pins, slew at most {slew:.1f} ps at "
                         f"{slowest['instance']} (limit {args.sram_slew})")
            if slew > args.sram_slew:
                faults.append(f"{corner}: SRAM clock pin slew {slew:.1f} ps at {slowest['instance']} "
                              f"over {args.sram_slew}")
        figures.append((f"clock_skew_{corner.lower()}_ps", skew_worst))
        figures.append((f"port_register_offset_{corner.lower()}_ps", port_worst))
        lines.append("")

    lines += [f"fault: {fault}" for fault in faults]
    lines.append("PASS" if not faults else "FAIL")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    for name, value in figures:
        print(f"FIGURE {name} {value:.1f}")
    if faults:
        for fault in faults:
            print(f"FAIL clock tree: {fault}")
        sys.exit(1)
    print("PASS clock tree: insertion, skew, port registers and SRAM clock slew within limits at every corner")


if __name__ == "__main__":
    main()
