"""Judges the scan shift run: every chain delivers its pattern after exactly its length."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--chains", required=True, help="table of sim_netlist.py")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.log, errors="replace") as f:
        log = f.read()
    faults = []
    status = re.search(r"^simulator exit (\d+)$", log, re.M)
    if not status or status.group(1) != "0":
        faults.append(f"the simulator ended with {status.group(1) if status else 'no status'}")
    if "SCAN SHIFT DONE" not in log:
        faults.append("the run did not finish")

    traced = {}
    with open(args.chains) as f:
        next(f)
        for line in f:
            index, planned, flops, inverting, fault = (line.rstrip("\n").split("\t") + [""])[:5]
            traced[int(index)] = (int(planned), int(flops), int(inverting), fault)
    results = {int(m[0]): m[1:] for m in
               re.findall(r"^CHAIN (\d+) length (\d+) inverting (\d) compared (\d+) missed (\d+) first_miss (-?\d+)$",
                          log, re.M)}

    lines = [f"Scan shift of {args.log}: scan_en 1, 10 ns clock on clk_core and clk_reg, unknown start", "",
             "chain  length  flops  inverting  compared  missed  result"]
    delivering = 0
    for index in range(16):
        planned, flops, inverting, fault = traced.get(index, (0, 0, 0, "not traced"))
        length, _, compared, missed, first = results.get(index, ("0", "0", "0", "0", "-1"))
        reasons = []
        if fault:
            reasons.append(f"netlist: {fault}")
        if index not in results:
            reasons.append("simulation: no result")
        elif int(compared) == 0 or int(missed) > 0:
            reasons.append(f"simulation: {missed} of {compared} bits wrong, first at cycle {first}")
        verdict = "; ".join(reasons) or "delivers"
        if verdict == "delivers":
            delivering += 1
        else:
            faults.append(f"chain {index}: {verdict}")
        lines.append(f"{index:5d}  {planned:6d}  {flops:5d}  {inverting:9d}  {compared:>8s}  {missed:>6s}  {verdict}")

    lines += [""] + [f"fault: {fault}" for fault in faults]
    lines.append("PASS" if not faults else "FAIL")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"FIGURE scan_chains_delivering {delivering}")
    if faults:
        for fault in faults:
            print(f"FAIL scan shift: {fault}")
        sys.exit(1)
    print("PASS scan shift: all 16 chains deliver their pattern after exactly their length")


if __name__ == "__main__":
    main()
