"""Deliberate test bug: raises the reference window's input budget in a hand-off SDC from 578 to 878 ps."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
changed, count = re.subn(r"^(set_input_delay .*-max )578( \[get_ports \{ref_valid)", r"\g<1>878\2", text, flags=re.M)
if not count:
    sys.exit(f"no reference window input delay of 578 ps in {path}")
open(path, "w").write(changed)
print(f"reference window input delay set to 878 ps in {path}")
