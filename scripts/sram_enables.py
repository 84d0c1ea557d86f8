#!/usr/bin/env python3
"""Each SRAM's enabled cycles in the workload run, derived from the run's frame plan, against the
sign-off's activity and power: python3 scripts/sram_enables.py SIGNOFF_FOLDER..."""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import venosa_model as vm  # noqa: E402

MACRO_CELL = "fakeram_256x128"
BANKS = 8
ALIGNMENT_MACROS = 2

# The access counts are exact. The activity's duty has six digits (under 0.1 cycle here), the
# run's length is known to about a cycle, and a macro enable may hold any value for the 2 to 3
# cycles before the first core reset reaches the registers, so 8 cycles covers every known error
# twice over, while one extra access in every row of the run fails.
DUTY_TOLERANCE_CYCLES = 8
# A clock gate may pass at most 1% and 4 cycles more edges than its macro's enable asks for.
CLOCK_SHARE = 0.01
CLOCK_CYCLES = 4
# The macro's pins other than its clock drew under 0.01 mW each in release 2.1's workload run
# (r18), so a macro whose internal power lies 0.05 mW above its clock pin's energy at the clocked
# cycles is charged for edges that its clock pin does not see.
OTHER_PINS_MW = 0.05

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}\s*$')


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="+", help="sign-off output folders (activity/, power/)")
    parser.add_argument("--beats", default=os.path.join(ROOT, "tb", "vectors", "workload.beats.hex"),
                        help="the workload run's pixel program")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    return parser.parse_args()


class Unusable(Exception):
    pass


# Frame plan

def program(path):
    """Segments and length of the file's one pixel program."""
    segments, programs = [], []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            value = int(text, 16)
            kind = value >> 60
            if kind == 1:
                segments.append({"offset": (value >> 36) & 0xFFFFFF, "first_word": (value >> 19) & 0x1FF,
                                 "count": ((value >> 9) & 0x3FF) + 1, "valid": (value >> 8) & 1,
                                 "sof": (value >> 7) & 1, "eof": (value >> 6) & 1,
                                 "sol": (value >> 5) & 1, "eol": (value >> 4) & 1})
            elif kind == 2:
                programs.append((segments, (value >> 36) & 0xFFFFFF))
                segments = []
            else:
                raise Unusable(f"{path} line {number}: not a beat segment or a program end")
    if len(programs) != 1 or segments:
        raise Unusable(f"{path}: {len(programs)} pixel programs, the derivation takes exactly one")
    return programs[0]


def frames(segments, length):
    """Rows of each frame, from whole long and short rows on the line timing of the frame's start."""
    found = []
    current = None
    for segment in sorted(segments, key=lambda s: s["offset"]):
        whole = (segment["first_word"] == 0 and segment["count"] == vm.ROW_WORDS and segment["valid"]
                 and segment["sol"] and segment["eol"])
        if not whole:
            raise Unusable(f"segment at cycle {segment['offset']} is not a whole row, which the derivation "
                           "does not cover")
        if segment["sof"]:
            if current is not None:
                raise Unusable(f"frame start at cycle {segment['offset']} inside the frame from cycle "
                               f"{current['start']}")
            current = {"start": segment["offset"], "lines": {}}
        if current is None:
            raise Unusable(f"row at cycle {segment['offset']} outside a frame")
        line, phase = divmod(segment["offset"] - current["start"], vm.LINE_CYCLES)
        kinds = {0: "long", vm.SHORT_OFFSET: "short"}
        if phase not in kinds:
            raise Unusable(f"row at cycle {segment['offset']} starts {phase} cycles into its line")
        current["lines"].setdefault(line, set()).add(kinds[phase])
        if segment["eof"]:
            if kinds[phase] != "short":
                raise Unusable(f"frame end on a long row at cycle {segment['offset']}")
            found.append(current)
            current = None
    if current is not None:
        raise Unusable(f"frame from cycle {current['start']} has no end")

    for index, frame in enumerate(found):
        rows = max(frame["lines"]) + 1
        if sorted(frame["lines"]) != list(range(rows)) or any(kinds != {"long", "short"}
                                                               for kinds in frame["lines"].values()):
            raise Unusable(f"frame from cycle {frame['start']} lacks an exposure of a row, which the "
                           "derivation does not cover")
        if rows < 4:
            raise Unusable(f"frame from cycle {frame['start']} has {rows} rows, fewer than 4")
        # The last rows are corrected and binned in the two line times after the frame
        following = found[index + 1]["start"] if index + 1 < len(found) else length
        if following < frame["start"] + (rows + 3) * vm.LINE_CYCLES:
            raise Unusable(f"frame from cycle {frame['start']} is followed within 3 blank line times")
        frame["rows"] = rows
    if not found:
        raise Unusable("no frame in the program")
    return found


def rows_read(centre, rows):
    """Distinct rows of a 3-row window, with the frame's edge rows standing in for those beyond."""
    return len({min(max(centre + offset, 0), rows - 1) for offset in (-1, 0, 1)})


def pool_accesses(rows):
    """Pool accesses of one frame by requester."""
    words = vm.ROW_WORDS
    return {"row write": rows * words,
            "corrector reads": sum(rows_read(row, rows) for row in range(rows)) * words,
            "write-back": rows * words,
            "binner reads": sum(rows_read(2 * binned, rows) for binned in range((rows + 1) // 2)) * words}


def derivation(plan):
    """Enabled cycles of each alignment macro and each pool bank, and the derivation's lines."""
    alignment = 0
    pool = {}
    for frame in plan:
        # Each long word is written and read back once, even words in one macro and odd in the other
        alignment += frame["rows"] * vm.ROW_WORDS
        for requester, count in pool_accesses(frame["rows"]).items():
            pool[requester] = pool.get(requester, 0) + count
    # Word w of slot s is in bank (w + 2s) mod 8, so every row sweep takes the same share of each bank
    if vm.ROW_WORDS % BANKS:
        raise Unusable(f"{vm.ROW_WORDS} words a row do not spread evenly over {BANKS} banks")
    total = sum(pool.values())
    lines = [f"frames: {', '.join(str(frame['rows']) for frame in plan)} rows",
             f"alignment macro: {alignment} cycles ({vm.ROW_WORDS // 2} writes and {vm.ROW_WORDS // 2} reads "
             "a row)",
             "pool: " + ", ".join(f"{requester} {count}" for requester, count in pool.items())
             + f", {total} in all, {total // BANKS} a bank"]
    return alignment, total // BANKS, lines


# Sign-off outputs

def activity(path, wanted):
    """Toggle rate (per second) and duty of each wanted pin or port."""
    values = {}
    with open(path) as f:
        for line in f:
            match = ACTIVITY.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\[", "[").replace("\\]", "]")
            if name in wanted:
                try:
                    values[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise Unusable(f"{path}: unreadable activity of {name}: {line.strip()}")
    missing = sorted(set(wanted) - set(values))
    if missing:
        raise Unusable(f"{path}: no activity for {', '.join(missing)}")
    return values


def macros(path):
    """Internal power (W) of each SRAM macro instance."""
    found = {}
    with open(path) as f:
        rows = [line.rstrip("\n") for line in f if line.strip() and not line.startswith("#")]
    header = rows[0].split("\t") if rows else []
    if header[:3] != ["instance", "cell", "internal_w"]:
        raise Unusable(f"{path}: unexpected header {header}")
    for line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Unusable(f"{path}: unreadable row {line.strip()}")
        if fields[1] == MACRO_CELL:
            found[fields[0]] = float(fields[2])
    if len(found) != ALIGNMENT_MACROS + BANKS:
        raise Unusable(f"{path}: {len(found)} {MACRO_CELL} rows, expected {ALIGNMENT_MACROS + BANKS}")
    return found


def clock_energy(platform):
    """Energy (pJ) of the macro's clock pin on a rising and on a falling edge, from its Liberty view."""
    path = os.path.join(platform, "lib", "NLDM", f"{MACRO_CELL}.lib")
    with open(path) as f:
        text = f.read()
    pin = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    energies = {}
    for edge in ("rise_power", "fall_power"):
        match = re.search(rf"\b{edge}\s*\([^)]*\)\s*\{{[^}}]*values\s*\(\s*\"([^\"]+)\"", pin.group(1)) if pin else None
        if not match:
            raise Unusable(f"{path}: no {edge} on the clk pin")
        energies[edge] = max(float(value) for value in match.group(1).split(","))
    return energies["rise_power"], energies["fall_power"]


def role(instance):
    if "u_align" in instance:
        return "alignment"
    if "u_pool" in instance:
        return "pool"
    raise Unusable(f"macro {instance} is neither an alignment macro nor a pool bank")


def compare(folder, plan, alignment, bank, energy):
    """The table of one sign-off folder and its faults."""
    name = os.path.basename(os.path.normpath(folder))
    internal = macros(os.path.join(folder, "power", "instances.tsv"))
    pins = [f"{instance}.{pin}" for instance in internal for pin in ("ce_in", "clk")]
    toggles = activity(os.path.join(folder, "activity", "activity.tcl"), pins + ["clk_core", "pix_valid", "pix_sof"])

    # Run length from the beats the plan sends, frequency from the clock port
    frequency = toggles["clk_core"][0] / 2
    valid_beats = sum(frame["rows"] * 2 * vm.ROW_WORDS for frame in plan)
    cycles = valid_beats / toggles["pix_valid"][1]
    seconds = cycles / frequency
    sof_edges = toggles["pix_sof"][0] * seconds
    if abs(sof_edges - 2 * len(plan)) > 0.01 * 2 * len(plan):
        raise Unusable(f"{name}: pix_sof toggles {sof_edges:.2f} times in the run, the plan's "
                       f"{len(plan)} frames give {2 * len(plan)}, so the activity is not the workload run's")

    print(f"{name}: workload run of {cycles:.1f} cycles at {frequency / 1e9:.4f} GHz ({seconds * 1e6:.3f} us), "
          f"duty tolerance {DUTY_TOLERANCE_CYCLES} cycles ({DUTY_TOLERANCE_CYCLES / cycles:.5f})")
    headings = (("derived", "cycles"), ("derived", "duty"), ("ce_in", "duty"), ("ce_in", "cycles"),
                ("clocked", "share"), ("clocked", "cycles"), ("internal", "mW"), ("clock", "mW"),
                ("clock at", "derived mW"))
    for row in range(2):
        print(f"{'' if row else 'macro':<44}" + "".join(f"{heading[row]:>12}" for heading in headings))
    faults = []
    clock_total = 0.0
    for instance in sorted(internal):
        derived = alignment if role(instance) == "alignment" else bank
        enable_duty = toggles[f"{instance}.ce_in"][1]
        enabled = enable_duty * cycles
        share = toggles[f"{instance}.clk"][0] / toggles["clk_core"][0]
        clocked = share * cycles
        clock_mw = energy * clocked / seconds * 1e-9
        derived_mw = energy * derived / seconds * 1e-9
        clock_total += clock_mw
        print(f"{instance:<44}{derived:>12}{derived / cycles:>12.4f}{enable_duty:>12.4f}{enabled:>12.1f}"
              f"{share:>12.4f}{clocked:>12.1f}{internal[instance] * 1e3:>12.3f}{clock_mw:>12.3f}{derived_mw:>12.3f}")
        if abs(enabled - derived) > DUTY_TOLERANCE_CYCLES:
            faults.append(f"{name}: {instance} has ce_in high in {enabled:.1f} cycles, derived {derived}")
        if clocked > enabled * (1 + CLOCK_SHARE) + CLOCK_CYCLES:
            faults.append(f"{name}: {instance} is clocked in {clocked:.1f} cycles, ce_in high in {enabled:.1f}")
        elif clocked < enabled * (1 - CLOCK_SHARE) - CLOCK_CYCLES:
            faults.append(f"{name}: {instance} has ce_in high in {enabled:.1f} cycles, clocked in only "
                          f"{clocked:.1f}")
        if not clock_mw * (1 - CLOCK_SHARE) <= internal[instance] * 1e3 <= clock_mw + OTHER_PINS_MW:
            faults.append(f"{name}: {instance} draws {internal[instance] * 1e3:.3f} mW internal power, its clock "
                          f"pin {clock_mw:.3f} mW at {clocked:.1f} clocked cycles")
    total = sum(internal.values()) * 1e3
    print(f"{name}: macro internal power {total:.3f} mW, of which the clock pins {clock_total:.3f} mW")
    return faults


def main():
    args = arguments()
    status = 0
    try:
        rise, fall = clock_energy(args.platform)
        plan = frames(*program(args.beats))
        alignment, bank, lines = derivation(plan)
    except (Unusable, OSError) as error:
        print(f"FAIL sram-enables: {error}")
        return 1
    print(f"derived from {os.path.relpath(args.beats, ROOT)}: " + "; ".join(lines))
    print(f"clock pin energy {rise} pJ rising, {fall} pJ falling")
    for folder in args.signoff:
        name = os.path.basename(os.path.normpath(folder))
        try:
            faults = compare(folder, plan, alignment, bank, rise + fall)
        except (Unusable, OSError) as error:
            print(f"FAIL sram-enables {name}: {error}")
            status = 1
            continue
        for fault in faults:
            print(f"FAIL sram-enables {fault}")
        if faults:
            status = 1
        else:
            print(f"PASS sram-enables {name}: every macro's ce_in within {DUTY_TOLERANCE_CYCLES} cycles of its "
                  f"derived {alignment} or {bank} cycles, clocked in no more cycles than enabled, and charged "
                  f"for those clock edges")
        print()
    return status


if __name__ == "__main__":
    sys.exit(main())
