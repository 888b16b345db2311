"""Deliberate test bug: puts the ref_ready pin of the hand-off LEF on M5, off its edge's layer."""

import re
import sys

path = sys.argv[1]
text = open(path).read()
changed, count = re.subn(r"(  PIN ref_ready\n.*?LAYER )M4( ;)", r"\g<1>M5\2", text, count=1, flags=re.S)
if not count:
    sys.exit(f"no ref_ready pin on M4 in {path}")
open(path, "w").write(changed)
print(f"ref_ready moved to M5 in {path}")
