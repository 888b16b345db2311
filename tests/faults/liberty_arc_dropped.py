"""Deliberate test bug: deletes the setup arc of ref_valid from a hand-off Liberty model."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
pin = re.search(r'pin\("ref_valid"\) \{', text)
arc = re.compile(r"\n *timing\(\) \{\n *related_pin : \"clk\";\n *timing_type : setup_rising;.*?\n      \}", re.S)
match = arc.search(text, pin.end()) if pin else None
if match is None:
    sys.exit(f"no setup arc of ref_valid in {path}")
open(path, "w").write(text[:match.start()] + text[match.end():])
print(f"setup arc of ref_valid removed from {path}")
