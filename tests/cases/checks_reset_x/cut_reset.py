"""Copy of a netlist in which the core reset no longer reaches its synchroniser."""

import re
import sys

netlist, out = sys.argv[1:3]
with open(netlist) as f:
    text = f.read()
match = re.search(r"\\u_core_reset_sync\.stages\[0\]\S*\s+\((.*?)\);", text, re.S)
cell = re.sub(r"\.D\([^()]*\)", ".D(1'b1)", match.group(0))
with open(out, "w") as f:
    f.write(text[:match.start()] + cell + text[match.end():])
print("the first stage of the core reset synchroniser now takes 1")
