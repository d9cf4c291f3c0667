#!/usr/bin/env python3
"""Write a run-time copy of the SRAM LEF with a gate area on every input pin."""
import re
import sys

GATE_AREA = 0.06

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# The kit's LEF gives no antenna values, so nets into the macro would pass the
# router's antenna check and break the rule in the GDS.
pattern = re.compile(r"^(\s*)DIRECTION INPUT ;\n", re.M)
copy, count = pattern.subn(lambda m: f"{m.group(0)}{m.group(1)}ANTENNAGATEAREA {GATE_AREA} ;\n", text)
if count == 0:
    sys.exit(f"{source}: no input pins found")
with open(target, "w") as out:
    out.write(copy)
print(f"{target}: gate area {GATE_AREA} um2 on {count} input pins")
