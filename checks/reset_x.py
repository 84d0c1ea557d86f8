"""Judges the four-state runs through reset: no unknown control output, windows at 0."""

import argparse
import re
import sys

CONTROL = ("win_valid", "win_sof", "win_eof", "win_sol", "win_eol", "reg_ack")
WINDOW = ("win_valid", "win_sof", "win_eof", "win_sol", "win_eol", "win_data")
# ID, CTRL, STATUS, ROW_CYCLES, FRAME_ROWS, DEFECT_COUNT, DEFECT_THRESH
READS = ("00", "01", "02", "03", "09", "0A", "16")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "LOG"), required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = ["Four-state runs from an unknown start: both resets low for 80 ns, then 500 clk_core cycles",
             "and register reads at " + ", ".join(f"0x{address}" for address in READS), ""]
    faults = []
    for name, path in args.run:
        with open(path, errors="replace") as f:
            log = f.read()
        status = re.search(r"^simulator exit (\d+)$", log, re.M)
        if not status or status.group(1) != "0":
            faults.append(f"{name}: the simulator ended with {status.group(1) if status else 'no status'}")
        if "RESET X DONE" not in log:
            faults.append(f"{name}: the run did not finish")
        # An output that is known from the start would make the run prove nothing.
        if not re.search(r"^START unknown 1$", log, re.M):
            faults.append(f"{name}: the control outputs were not unknown at the start")
        outputs = {m[0]: (int(m[1]), int(m[2])) for m in
                   re.findall(r"^OUTPUT (\w+) unknown (\d+) raised (\d+)$", log, re.M)}
        lines.append(f"{name} ({path})")
        for output in CONTROL + ("win_data", "reg_rdata"):
            if output not in outputs:
                faults.append(f"{name}: no result for {output}")
                continue
            unknown, raised = outputs[output]
            lines.append(f"  {output:10s} cycles unknown {unknown:4d}, not 0 {raised:4d}")
            if output in CONTROL and unknown:
                faults.append(f"{name}: {output} unknown in {unknown} cycles")
            if output in WINDOW and raised:
                faults.append(f"{name}: {output} not 0 in {raised} cycles")
        reads = re.findall(r"^READ ([0-9a-fA-F]{2}) (?:value (\S+) unknown (\d+)|timeout)$", log, re.M)
        if len(reads) != len(READS):
            faults.append(f"{name}: {len(reads)} register reads after reset, expected {len(READS)}")
        for address, value, unknown in reads:
            if not value:
                faults.append(f"{name}: read of 0x{address} after reset not acknowledged")
                continue
            lines.append(f"  read 0x{address}  {value}")
            if unknown != "0":
                faults.append(f"{name}: read of 0x{address} after reset returned an unknown value ({value})")
        lines.append("")

    lines += [f"fault: {fault}" for fault in faults]
    lines.append("PASS" if not faults else "FAIL")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"FIGURE reset_x_faults {len(faults)}")
    if faults:
        for fault in faults:
            print(f"FAIL reset X: {fault}")
        sys.exit(1)
    print("PASS reset X: no control output unknown, every window output 0 and every register read known after reset, on every netlist")


if __name__ == "__main__":
    main()
