#!/usr/bin/env python3
# ==============================================================================
# equivalence_bad_netlist.py
# Bad input: a netlist with one XOR gate made an XNOR
# ==============================================================================

import re
import sys

netlist_in, netlist_out = sys.argv[1:3]
text = open(netlist_in).read()

# the first XOR gate of the netlist
match = re.search(r"\bXOR2x(\d+)_ASAP7_75t_(R|L|SL)(\s+\S+)", text)
if not match:
    sys.exit(f"no XOR gate in {netlist_in}")
replacement = f"XNOR2x{match.group(1)}_ASAP7_75t_{match.group(2)}{match.group(3)}"
text = text[:match.start()] + replacement + text[match.end():]
open(netlist_out, "w").write(text)
print(f"made {match.group(3).strip()} an XNOR")
