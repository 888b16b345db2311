"""Deliberate test bug: feeds the sixth scan flop of chain 0 its own functional input on SI, breaking the chain."""

import re
import sys

netlist, chains = sys.argv[1], sys.argv[2]
with open(chains) as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle if re.match(r"\d", line)]
victim = [row[2] for row in rows if row[0] == "0" and row[3].startswith("SDFH")][5]
victim = victim.replace("\\[", "[").replace("\\]", "]")

text = open(netlist).read()
for statement in re.finditer(r"^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    if statement.group(2).lstrip("\\") != victim:
        continue
    pins = statement.group(3)
    data = re.search(r"\.D\(([^)]*)\)", pins).group(1)
    broken = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({data})", pins)
    text = text[:statement.start(3)] + broken + text[statement.end(3):]
    open(netlist, "w").write(text)
    print(f"SI of {victim} now takes its D net {data.strip()}")
    break
else:
    sys.exit(f"no scan flop {victim} in {netlist}")
