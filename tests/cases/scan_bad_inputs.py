#!/usr/bin/env python3
# ==============================================================================
# scan_bad_inputs.py
# Bad inputs for the scan shift check
# ==============================================================================

# Writes, from a good netlist and chain file, a chain file whose order is
# corrupted (one flop moved from chain 3 to chain 4, headers kept
# consistent) and a netlist with the middle flop of chain 5 removed.

import re
import sys

netlist_in, chains_in, chains_out, netlist_out = sys.argv[1:5]

# ------------------------------------------------------------------ chain order

blocks = []
for line in open(chains_in):
    if line.startswith("chain "):
        blocks.append([line.split(), []])
    else:
        blocks[-1][1].append(line)

moved = blocks[3][1].pop(len(blocks[3][1]) // 2)
blocks[4][1].insert(len(blocks[4][1]) // 2, moved)
with open(chains_out, "w") as handle:
    for header, members in blocks:
        header[3] = str(len(members))
        handle.write(" ".join(header) + "\n")
        handle.writelines(members)
print(f"moved {moved.strip()} from chain 3 to chain 4")

# ------------------------------------------------------------------ flop removed

victim = blocks[5][1][len(blocks[5][1]) // 2].strip().replace("\\", "")
text = open(netlist_in).read()
pattern = re.compile(r"\n\s*SDF\w+\s+\\?" + re.escape(victim).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]") + r"\s*\(.*?\);", re.S)
text, count = pattern.subn("", text, count=1)
if count != 1:
    sys.exit(f"flop {victim} not found in {netlist_in}")
open(netlist_out, "w").write(text)
print(f"removed flop {victim} of chain 5")
