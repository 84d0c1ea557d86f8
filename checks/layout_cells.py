"""Cell masters from LEF and instances from DEF, for the layout checks."""

import os
import re

# Classes that carry no logic: fill, decap and well taps
PHYSICAL = {"CORE SPACER", "CORE WELLTAP", "ENDCAP", "CORE ENDCAP"}


def read_masters(lef_files):
    """Size and class of each master: {name: (width_um, height_um, class)}."""
    masters = {}
    for path in lef_files:
        with open(path) as f:
            text = f.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+?)\s*;", body, re.M)
            if not size or not kind:
                raise SystemExit(f"FAIL LEF {path}: {name} has no SIZE or CLASS")
            masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    if not masters:
        raise SystemExit("FAIL LEF: no masters read")
    return masters


def read_components(def_file):
    """Instances of a DEF as (name, master), and the DEF's rows and distance unit."""
    components = []
    rows = []
    unit = None
    in_components = False
    with open(def_file) as f:
        for line in f:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append(match.groups())
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("ROW "):
                rows.append(line.split())
            elif line.startswith("UNITS DISTANCE MICRONS"):
                unit = int(line.split()[3])
    if unit is None or not components:
        raise SystemExit(f"FAIL DEF {def_file}: no units or no components")
    return components, rows, unit


def area(masters, master):
    if master not in masters:
        raise SystemExit(f"FAIL LEF: no master {master}")
    width, height, _ = masters[master]
    return width * height


def masters_kind(masters, master):
    if master not in masters:
        raise SystemExit(f"FAIL LEF: no master {master}")
    return masters[master][2]


def read_arrivals(path, log):
    """Clock arrivals of one corner, with the latency as the mean of early and late.

    The session's log must be clean: a parasitic that did not land on its net
    leaves the arrivals wrong, so that fails the check.
    """
    faults = []
    with open(log, errors="replace") as f:
        text = f.read()
    if "arrivals: " not in text:
        faults.append(f"the timing session did not finish ({log})")
    lost = sorted(set(re.findall(r"STA-1652\].*?pin (\S+?):\S+ not found", text)))
    if lost:
        faults.append(f"parasitics of nets {', '.join(lost)} did not land ({text.count('STA-1652')} SPEF nodes)")
    errors = re.findall(r"^(?:Error|\[ERROR).*$", text, re.M)
    faults += errors[:5]

    pins = []
    if os.path.exists(path):
        with open(path) as f:
            header = f.readline().rstrip("\n").split("\t")
            for line in f:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                row["early"] = float(row["early_ps"])
                row["late"] = float(row["late_ps"])
                row["latency"] = (row["early"] + row["late"]) / 2
                pins.append(row)
    if not pins:
        faults.append(f"no arrivals in {path}")
    return pins, faults
