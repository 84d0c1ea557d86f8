"""Flip-flops that the speed grade's candidate fixes add, from the RTL's widths and lane counts."""

import os
import re

SCAN_FLOP = "SDFHx1_ASAP7_75t_L"

# Fix 2 cuts one stage of a lane with a new register. A product is split on
# its wider operand, so the register holds two partial products of half that
# operand by the narrower one. A sum is split carry-select fashion: the low
# half's sum with its carry and the high halves of both operands. Every
# other value that crosses the stage (the siblings) gets one more register of
# its own width, and the unit's tag pipeline one more bit for each tag.
STAGE_CUTS = {
    "merge_ratio_product": {
        "module": "merge_lane", "unit": "merge", "kind": "product", "operands": ("short_pixel", "ratio"),
        "siblings": ("long_1",), "tags": ("stage_valid",),
    },
    "merge_motion_product": {
        "module": "merge_lane", "unit": "merge", "kind": "product", "operands": ("motion_excess_4", "mot_slope"),
        "siblings": ("sat_weight_4", "difference_4", "long_4"), "tags": ("stage_valid",),
    },
    "merge_saturation_product": {
        "module": "merge_lane", "unit": "merge", "kind": "product", "operands": ("knee_excess_2", "sat_slope"),
        "siblings": ("scaled_2", "long_2"), "tags": ("stage_valid",),
    },
    "merge_weight_product": {
        "module": "merge_lane", "unit": "merge", "kind": "product", "operands": ("sat_weight_5", "static_share"),
        "siblings": ("difference_5", "long_5"), "tags": ("stage_valid",),
    },
    "merge_blend_product": {
        "module": "merge_lane", "unit": "merge", "kind": "product", "operands": ("difference_6", "weight_6"),
        "siblings": ("long_6",), "tags": ("stage_valid",),
    },
    "median_sort": {
        "module": "median_lane", "unit": "corrector", "kind": "sum", "operands": ("middle_low", "middle_high"),
        "siblings": ("centre_delay",), "tags": ("out_valid", "out_last_step"),
    },
}

# The distance and difference of stage 3 sit beside its saturation product, and
# that stage's cut moves them behind the new register.
SAME_STAGE = {"merge_saturation_distance": "merge_saturation_product"}


def read(rtl, module):
    with open(os.path.join(rtl, module + ".sv")) as f:
        return f.read()


def width(text, signal):
    """Bits of one element of a signal: packed ranges multiplied, unpacked ones left out."""
    pattern = rf"\b(?:input|output)?\s*logic\s+(?:signed\s+)?((?:\[[^\]]+\])*)\s*{re.escape(signal)}\b"
    match = re.search(pattern, text)
    if not match:
        raise ValueError(f"no declaration of {signal}")
    bits = 1
    for high, low in re.findall(r"\[([^:\]]+):([^\]]+)\]", match.group(1)):
        bits *= abs(int(high) - int(low)) + 1
    return bits


def loop_count(text, label):
    match = re.search(rf"for \(genvar \w+ = 0; \w+ < (\d+); \w+\+\+\) begin : {label}\b", text)
    if not match:
        raise ValueError(f"no generate loop {label}")
    return int(match.group(1))


def lanes(rtl):
    """Merge lanes from hdr_merge, corrector lanes from the top's default lane count."""
    merge = loop_count(read(rtl, "hdr_merge"), "g_lane")
    default = re.search(r"parameter int CORRECTOR_LANES = (\d+)", read(rtl, "venosa_hdr"))
    if not default:
        raise ValueError("venosa_hdr has no default CORRECTOR_LANES")
    count = int(default.group(1))
    module = {4: "corrector_four_lanes", 5: "corrector_five_lanes"}[count]
    if loop_count(read(rtl, module), "g_lane") != count:
        raise ValueError(f"{module} does not instantiate {count} lanes")
    return {"merge": merge, "corrector": count}


def field_readers(rtl):
    """The configuration fields that each lane reads, and their widths in reg_file."""
    registers = read(rtl, "reg_file")
    merge = read(rtl, "hdr_merge")
    block = merge[merge.index("begin : g_lane"):]
    readers = {}
    for field in re.findall(r"\.\w+\s*\((cfg_\w+)\)", block[:block.index("end")]):
        readers[field] = ("merge", width(registers, field))
    for field in re.findall(r"\.threshold\s*\((cfg_\w+)\)", read(rtl, "back_end")):
        readers[field] = ("corrector", width(registers, field))
    if not readers:
        raise ValueError("no configuration field reaches a lane")
    return readers


def flop_area(lef_files):
    for path in lef_files:
        with open(path) as f:
            text = f.read()
        match = re.search(rf"^MACRO {SCAN_FLOP}\b.*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M | re.S)
        if match:
            return float(match.group(1)) * float(match.group(2)), path
    raise ValueError(f"no {SCAN_FLOP} in {' '.join(lef_files)}")


def stage_bits(rtl, class_name):
    """Bits that one lane's new register holds for a cut stage, with the terms that make them."""
    cut = STAGE_CUTS[class_name]
    text = read(rtl, cut["module"])
    first, second = (width(text, operand) for operand in cut["operands"])
    if cut["kind"] == "product":
        wide, narrow = max(first, second), min(first, second)
        cut_bits = wide + 2 * narrow
        terms = [f"partial products {wide} x {narrow} split in halves: {cut_bits}"]
    else:
        half = max(first, second) // 2
        cut_bits = (max(first, second) - half + 1) + 2 * half
        terms = [f"low {max(first, second) - half}-bit sum with carry and two {half}-bit high halves: {cut_bits}"]
    siblings = {name: width(text, name) for name in cut["siblings"]}
    terms.append("siblings " + ", ".join(f"{name} {bits}" for name, bits in siblings.items()) +
                 f": {sum(siblings.values())}")
    return cut_bits + sum(siblings.values()), terms


def tag_bits(rtl, class_name):
    cut = STAGE_CUTS[class_name]
    text = read(rtl, "hdr_merge") if cut["unit"] == "merge" else read(rtl, "corrector_five_lanes") + read(
        rtl, "corrector_four_lanes")
    for tag in cut["tags"]:
        if not re.search(rf"\b{tag}\b", text):
            raise ValueError(f"no tag pipeline {tag} in the {cut['unit']}")
    return len(cut["tags"])
