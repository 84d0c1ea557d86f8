"""Copy of a stitched netlist in which one flip-flop of chain 7 is left out of the chain."""

import re
import sys

netlist, plan, out = sys.argv[1:4]
with open(plan) as f:
    text = f.read()
chain = re.search(r"^\s*7 clk_\w+ \{(.*)\}\s*$", text, re.M).group(1)
flops = re.findall(r"\{([^{}]+)\}", chain)

# The flip-flop after the 400th takes the 400th's scan input, which skips it.
skipped, next_flop = flops[400], flops[401]
with open(netlist) as f:
    text = f.read()


def scan_input(name):
    match = re.search(r"\\" + re.escape(name) + r"\s+\((.*?)\);", text, re.S)
    return match, re.search(r"\.SI\(([^()]*)\)", match.group(1)).group(1)


_, feed = scan_input(skipped)
match, _ = scan_input(next_flop)
cell = re.sub(r"\.SI\([^()]*\)", f".SI({feed})", match.group(0))
with open(out, "w") as f:
    f.write(text[:match.start()] + cell + text[match.end():])
print(f"chain 7: {next_flop} now takes the scan input of {skipped}")
