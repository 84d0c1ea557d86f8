"""Copy of a netlist in which bit 0 of the core's read data register takes an undriven net."""

import re
import sys

netlist, out = sys.argv[1:3]
with open(netlist) as f:
    text = f.read()
match = re.search(r"\\u_reg_file\.core_read_data\[0\]\S*\s+\((.*?)\);", text, re.S)
cell = re.sub(r"\.D\([^()]*\)", ".D(read_data_floating)", match.group(0))
declaration = text.index(";", text.index("module venosa_hdr")) + 1
text = text[:match.start()] + cell + text[match.end():]
with open(out, "w") as f:
    f.write(text[:declaration] + "\n  wire read_data_floating;" + text[declaration:])
print("bit 0 of the read data register now takes an undriven net")
