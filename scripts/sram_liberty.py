#!/usr/bin/env python3
"""Write a run-time copy of the SRAM Liberty without its 0.04 ns pin slew limit."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
cleaned, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
if count == 0:
    sys.exit(f"{source}: no 0.04 ns max_transition found, so the copy would equal the kit's view")
with open(target, "w") as out:
    out.write(cleaned)
print(f"{target}: {count} pin slew limits removed")
