"""Deliberate test bug: raises the reference window's input budget in a hand-off SDC by 300 ps."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = r"^(set_input_delay .*-max )([\d.]+)( \[get_ports \{ref_valid)"
match = re.search(pattern, text, flags=re.M)
if match is None:
    sys.exit(f"no reference window input delay in {path}")
budget = float(match.group(2))
changed = re.sub(pattern, lambda found: f"{found.group(1)}{budget + 300:g}{found.group(3)}", text, count=1, flags=re.M)
open(path, "w").write(changed)
print(f"reference window input delay set from {budget:g} to {budget + 300:g} ps in {path}")
