"""Writes a copy of the stitched netlist with one scan input tied low (deliberate test bug)."""
import re
import sys

netlist, chains, output = sys.argv[1:4]
chain, position = 3, 100

with open(chains) as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle][1:]
name = next(row[3] for row in rows if int(row[0]) == chain and int(row[1]) == position)
name = name.replace("\\", "")

text = open(netlist).read()
start = text.index("\\" + name + " ")
end = text.index(";", start)
instance = text[start:end]
broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
if count != 1:
    sys.exit(f"no scan input on {name}")
open(output, "w").write(text[:start] + broken + text[end:])
print(f"chain {chain} cut at position {position}: {name}")
