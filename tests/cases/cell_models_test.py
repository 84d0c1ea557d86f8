#!/usr/bin/env python3
"""The kit-cell models in tb/models against the kit's Liberty: each gate and tie over every input
combination, each flip-flop over a run of clock edges and each clock gate over every single-input
change of its state table, in Verilator; a NAND model with its output not inverted and clock gate
models with the wrong latch phase or without the test enable must fail."""

import gzip
import glob
import os
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LIBERTY = "lib/NLDM/asap7sc7p5t_*_LVT_SS_*"


def block(text, start):
    """The text between the brace that follows start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index]
    raise ValueError("unbalanced braces")


def top_level(body):
    """The statements of a group without its nested groups."""
    flat, depth = [], 0
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            flat.append(character)
    return "".join(flat)


def liberty_cells(names):
    """Pins, directions and functions of the named cells, and the next state of a flip-flop."""
    cells = {}
    for path in sorted(glob.glob(os.path.join(PLATFORM, LIBERTY))):
        if "FAKE" in path:
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as f:
            text = f.read()
        for name in names:
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)", text)
            if not match or name in cells:
                continue
            body = block(text, match.end())
            cell = {"pins": {}, "ff": None}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
                statements = top_level(block(body, pin.end()))
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", statements)
                function = re.search(r"\b(?:state_)?function\s*:\s*\"([^\"]*)\"", statements)
                if direction and direction.group(1) in ("input", "output"):
                    cell["pins"][pin.group(1)] = (direction.group(1), function.group(1) if function else None)
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            if flop:
                statements = top_level(block(body, flop.end()))
                cell["ff"] = {"state": flop.group(1), "inverse": flop.group(2),
                              "clock": re.search(r"clocked_on\s*:\s*\"(\w+)\"", statements).group(1),
                              "next": re.search(r"next_state\s*:\s*\"([^\"]*)\"", statements).group(1)}
            gate = clock_gate(body)
            if gate:
                cell["gate"] = gate
            elif re.search(r"\b(latch|statetable|clock_gating_integrated_cell)\b", body):
                cell["unsupported"] = True
            cells[name] = cell
    return cells


def clock_gate(body):
    """A clock gate's state table (inputs, internal node, rows), or None where the cell has none
    that the bench can follow (levels L, H and don't-care, next state L, H or N)."""
    if not re.search(r"\bclock_gating_integrated_cell\b", body):
        return None
    table = re.search(r"\bstatetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{\s*table\s*:\s*\"([^\"]*)\"",
                      body.replace("\\\n", " "))
    if not table or len(table.group(2).split()) != 1:
        return None
    inputs = table.group(1).split()
    rows = []
    for row in table.group(3).split(","):
        fields = [field.split() for field in row.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
            return None
        if not set(fields[0] + fields[1]) <= {"L", "H", "-"} or fields[2][0] not in ("L", "H", "N"):
            return None
        rows.append((fields[0], fields[1], fields[2][0]))
    return {"inputs": inputs, "node": table.group(2).strip(), "rows": rows}


def gate_walk(inputs):
    """Input levels that change one input a step and take every such change once, from all low."""
    count = len(inputs)
    unused = {state: [state ^ (1 << bit) for bit in range(count)] for state in range(1 << count)}
    stack, walk = [0], []
    while stack:
        if unused[stack[-1]]:
            stack.append(unused[stack[-1]].pop())
        else:
            walk.append(stack.pop())
    return [{pin: (state >> (count - 1 - position)) & 1 for position, pin in enumerate(inputs)}
            for state in reversed(walk)]


def gate_state(gate, levels, state):
    """The internal node after the inputs settle at the given levels; None while unknown."""
    for row_inputs, row_state, following in gate["rows"]:
        if all(value == "-" or value == "LH"[levels[pin]] for pin, value in zip(gate["inputs"], row_inputs)):
            if row_state[0] != "-" and (state is None or row_state[0] != "LH"[state]):
                continue
            return state if following == "N" else int(following == "H")
    return None


def expression(function, names):
    """A Liberty function as SystemVerilog over the given signal names."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b(\w+)\b", lambda m: names.get(m.group(1), m.group(1)), text)
    return re.sub(r"(?<![\w'])([01])(?![\w'])", r"1'b\1", text)


def bench(cells):
    """One testbench that drives every cell and prints a line per mismatch and per cell checked."""
    lines = ["module models_tb;"]
    steps = []
    for index, (name, cell) in enumerate(sorted(cells.items())):
        inputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "input"]
        outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"]
        signal = {pin: f"c{index}_{pin}" for pin in inputs + outputs}
        lines += [f"    logic {signal[pin]};" for pin in inputs]
        lines += [f"    wire {signal[pin]};" for pin in outputs]
        ports = ", ".join(f".{pin}({signal[pin]})" for pin in inputs + outputs)
        lines.append(f"    {name} u_{index} ({ports});")

        if cell["ff"]:
            flop = cell["ff"]
            data = [pin for pin in inputs if pin != flop["clock"]]
            clock = signal[flop["clock"]]
            steps.append(f"        {clock} = 0;")
            patterns = [format(v, f"0{len(data)}b") for v in (0, 1, 1, 0, 1, 0, 0)] if data else [""]
            for step, pattern in enumerate(patterns):
                assignments = " ".join(f"{signal[pin]} = 1'b{bit};" for pin, bit in zip(data, pattern))
                state = expression(flop["next"], {pin: f"1'b{bit}" for pin, bit in zip(data, pattern)})
                steps.append(f"        {assignments} #1 {clock} = 1; #1;")
                for pin in outputs:
                    function = cell["pins"][pin][1]
                    value = f"({state})" if function == flop["state"] else f"~({state})"
                    steps.append(f"        if ({signal[pin]} !== {value}) $display(\"MISMATCH {name} {pin} "
                                 f"after edge {step}\");")
                # Data that changes between edges must not reach the output
                flipped = " ".join(f"{signal[pin]} = ~{signal[pin]};" for pin in data)
                steps.append(f"        {clock} = 0; #1 {flipped} #1;")
                for pin in outputs:
                    function = cell["pins"][pin][1]
                    value = f"({state})" if function == flop["state"] else f"~({state})"
                    steps.append(f"        if ({signal[pin]} !== {value}) $display(\"MISMATCH {name} {pin} "
                                 f"between edges {step}\");")
            steps.append(f"        $display(\"CHECKED {name} {len(patterns)} edges\");")
            continue

        if cell.get("gate"):
            gate = cell["gate"]
            walk = gate_walk(gate["inputs"])
            state = None
            for step, levels in enumerate(walk):
                assignments = " ".join(f"{signal[pin]} = 1'b{levels[pin]};" for pin in gate["inputs"])
                steps.append(f"        {assignments} #1;")
                state = gate_state(gate, levels, state)
                if state is None:
                    continue
                constants = {pin: f"1'b{levels[pin]}" for pin in gate["inputs"]}
                constants[gate["node"]] = f"1'b{state}"
                for pin in outputs:
                    steps.append(f"        if ({signal[pin]} !== ({expression(cell['pins'][pin][1], constants)})) "
                                 f"$display(\"MISMATCH {name} {pin} at step {step}\");")
            steps.append(f"        $display(\"CHECKED {name} {len(walk) - 1} single-input changes\");")
            continue

        combinations = 1 << len(inputs)
        steps.append(f"        for (int v = 0; v < {combinations}; v++) begin")
        for position, pin in enumerate(inputs):
            steps.append(f"            {signal[pin]} = v[{len(inputs) - 1 - position}];")
        steps.append("            #1;")
        for pin in outputs:
            expected = expression(cell["pins"][pin][1], signal)
            steps.append(f"            if ({signal[pin]} !== ({expected})) $display(\"MISMATCH {name} {pin} "
                         f"inputs %0d\", v);")
        steps.append("        end")
        plural = "s" if combinations > 1 else ""
        steps.append(f"        $display(\"CHECKED {name} {combinations} input combination{plural}\");")
    lines += ["", "    initial begin"] + steps + ["        $display(\"MODELS DONE\");", "        $finish;",
                                                   "    end", "endmodule", ""]
    return "\n".join(lines)


def run(models, scratch):
    """Mismatch and checked lines of the bench over the model files, or the build's failure."""
    names = [pathlib.Path(path).stem for path in models]
    cells = liberty_cells(names)
    notes = [f"{name}: not in the kit's Liberty" for name in names if name not in cells]
    notes += [f"{name}: a latch or clock gate, not checked here" for name in names
              if cells.get(name, {}).get("unsupported")]
    checked = {name: cell for name, cell in cells.items() if not cell.get("unsupported")}
    bench_file = os.path.join(scratch, "models_tb.sv")
    with open(bench_file, "w") as f:
        f.write(bench(checked))
    build = subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                            "--top-module", "models_tb", "-Mdir", os.path.join(scratch, "obj"), "-o", "models_tb",
                            bench_file] + [p for p in models if pathlib.Path(p).stem in checked],
                           capture_output=True, text=True)
    if build.returncode != 0:
        return None, notes, build.stdout[-2000:] + build.stderr[-2000:]
    result = subprocess.run([os.path.join(scratch, "obj", "models_tb")], capture_output=True, text=True, timeout=60)
    return result.stdout, notes, list(checked)


def judge(models, scratch):
    output, notes, detail = run(models, scratch)
    if output is None:
        return [f"FAIL cell models: the bench did not build: {detail}"], notes
    lines = []
    for name in detail:
        mismatches = re.findall(rf"^MISMATCH {name} .*$", output, re.M)
        done = re.search(rf"^CHECKED {name} (.*)$", output, re.M)
        if mismatches or not done or "MODELS DONE" not in output:
            lines.append(f"FAIL cell models: {name}: {mismatches[0] if mismatches else 'the run did not finish'}")
        else:
            lines.append(f"PASS cell models: {name} matches the Liberty function over {done.group(1)}")
    return lines, notes


# Bad models: each file, its line and the wrong line
MUTANTS = [
    ("a NAND model that ANDs", "NAND2x1_ASAP7_75t_L", "assign Y = ~(A & B);", "assign Y = (A & B);"),
    ("a clock gate whose latch is open while the clock is high", "ICGx5_ASAP7_75t_L",
     "if (!CLK) begin", "if (CLK) begin"),
    ("a clock gate that ignores its test enable", "ICGx5_ASAP7_75t_L",
     "enable_latched = ENA | SE;", "enable_latched = ENA;"),
]


def main():
    models = sorted(glob.glob(str(ROOT / "tb" / "models" / "*_ASAP7_75t_L.sv")))
    status = 0
    with tempfile.TemporaryDirectory() as scratch:
        lines, notes = judge(models, scratch)
    lines += [f"FAIL cell models: {note}" for note in notes]
    for line in lines:
        print(line)
    if not lines or any(line.startswith("FAIL") for line in lines):
        status = 1

    for description, cell, line, wrong in MUTANTS:
        with tempfile.TemporaryDirectory() as scratch:
            copies = []
            for path in models:
                copy = os.path.join(scratch, os.path.basename(path))
                shutil.copy(path, copy)
                copies.append(copy)
            model = pathlib.Path(scratch) / f"{cell}.sv"
            text = model.read_text()
            model.write_text(text.replace(line, wrong))
            lines, _ = judge(copies, scratch)
        caught = [result for result in lines if result.startswith(f"FAIL cell models: {cell}: MISMATCH")]
        others = [result for result in lines if result.startswith("FAIL") and cell not in result]
        if text.count(line) == 1 and caught and not others:
            print(f"PASS cell models: {description} fails: {caught[0]}")
        else:
            print(f"FAIL cell models: {description} was not caught, or other models failed with it")
            status = 1
    sys.exit(status)

if __name__ == "__main__":
    main()
