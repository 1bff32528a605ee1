#!/usr/bin/env python3
# ==============================================================================
# equivalence_bad_netlist.py
# Bad input: a netlist whose phy_valid buffer inverts
# ==============================================================================

import re
import sys

netlist_in, netlist_out = sys.argv[1:3]
text = open(netlist_in).read()

# The buffer and inverter of one drive share their pin names, A and Y.
match = re.search(r"\bBUFx(\d+)\w*?_ASAP7_75t_(R|L|SL)(\s+\S+\s*\(\s*\.A\([^)]*\),\s*\.Y\(phy_valid\)\);)", text)
if not match:
    sys.exit(f"no buffer drives phy_valid in {netlist_in}")
replacement = f"INVx{match.group(1)}_ASAP7_75t_{match.group(2)}{match.group(3)}"
text = text[:match.start()] + replacement + text[match.end():]
open(netlist_out, "w").write(text)
print(f"phy_valid now driven by {replacement.split()[0]}")
