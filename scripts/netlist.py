"""Readers for the synthesized netlist, LEF macros and DEF used by the flow scripts."""

import gzip
import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def verilog_instances(path, top):
    """(master, name) of every instance in module `top` of a flat netlist."""
    instances = []
    inside = False
    with open_text(path) as f:
        for line in f:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            if line.startswith("endmodule"):
                inside = False
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                instances.append((match.group(1), name))
    return instances


def lef_macros(paths):
    """Size and pin directions of each LEF macro: {name: {"size": (w, h), "class": str, "pins": {pin: dir}}}."""
    macros = {}
    for path in paths:
        current = None
        pin = None
        with open_text(path) as f:
            for line in f:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"size": (0.0, 0.0), "class": "", "pins": {}, "use": {}}
                    macros[words[1]] = current
                    pin = None
                elif current is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    current["class"] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "SIZE":
                    current["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    current["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None:
                    current["use"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] in macros and macros[words[1]] is current:
                    current = None
    return macros


class Def:
    """The parts of a DEF that the checks read: die, rows, components, pins and nets."""

    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.blockages = []
        self.halos = {}
        self._read(path)

    def _read(self, path):
        with open_text(path) as f:
            text = f.read()
        header, _, rest = text.partition("COMPONENTS ")
        for statement in header.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "ROW":
                self.rows.append({"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]),
                                  "orient": words[5], "count": int(words[7]) if words[6] == "DO" else 1,
                                  "step": int(words[11]) if "STEP" in words else 0})
        self._components("COMPONENTS " + rest)
        self._pins(text)
        self._nets(text)
        self._special_nets(text)

    @staticmethod
    def _section(text, name):
        start = text.find("\n" + name + " ")
        if start < 0:
            return ""
        end = text.find("\nEND " + name, start)
        return text[text.find("\n", start + 1):end]

    def _components(self, text):
        body = self._section("\n" + text, "COMPONENTS")
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            master = words[2]
            status, x, y, orient = None, None, None, None
            for i, word in enumerate(words):
                if word in ("FIXED", "PLACED", "COVER"):
                    status = word
                    x, y, orient = int(words[i + 2]), int(words[i + 3]), words[i + 5]
                    break
            halo = None
            if "HALO" in words:
                i = words.index("HALO")
                halo = tuple(int(w) for w in words[i + 1:i + 5])
            self.components[name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient,
                                     "halo": halo}

    def _pins(self, text):
        body = self._section(text, "PINS")
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            pin = {"net": None, "direction": None, "layer": None, "x": None, "y": None, "use": None}
            for i, word in enumerate(words):
                if word == "NET":
                    pin["net"] = words[i + 1].replace("\\", "")
                elif word == "DIRECTION":
                    pin["direction"] = words[i + 1]
                elif word == "USE":
                    pin["use"] = words[i + 1]
                elif word == "LAYER" and pin["layer"] is None:
                    pin["layer"] = words[i + 1]
                elif word in ("PLACED", "FIXED", "COVER") and pin["x"] is None:
                    pin["x"], pin["y"] = int(words[i + 2]), int(words[i + 3])
            self.pins[name] = pin

    def _nets(self, text):
        body = self._section(text, "NETS")
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1].replace("\\", "")
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            self.nets[name] = [(inst.replace("\\", ""), pin.replace("\\", "")) for inst, pin in connections]

    def _special_nets(self, text):
        body = self._section(text, "SPECIALNETS")
        for statement in body.split(";"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
            self.special_nets[name] = {"connections": connections, "layers": layers,
                                       "use": re.search(r"\+ USE (\w+)", statement).group(1)
                                       if "+ USE" in statement else None}

    def um(self, value):
        return value / self.units


def read_settings(path):
    settings = {}
    with open(path) as f:
        for line in f:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings
