"""Nets whose routing differs between two DEFs of one block: in their shapes, or only in TAPER marks."""

import argparse


def routes(path):
    # each net's routing statements, by name without escapes
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                break
        text = []
        for line in handle:
            if line.startswith("END NETS"):
                break
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                statement = " ".join(text)
                text = []
                name = statement.split()[1].replace("\\", "")
                found[name] = statement.split("+ ROUTED", 1)[1] if "+ ROUTED" in statement else ""
    return found


def without_marks(route):
    words = route.split()
    kept = []
    skip = False
    for word in words:
        if skip:
            skip = False
        elif word == "TAPERRULE":
            skip = True
        elif word != "TAPER":
            kept.append(word)
    return kept


parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

start = routes(args.start)
routed = routes(args.routed)
if not start or not routed:
    raise SystemExit(f"net_diff: no NETS section in {args.start if not start else args.routed}")
with open(args.output, "w") as out:
    for name in sorted(routed):
        if name not in start:
            out.write(f"new\t{name}\n")
        elif routed[name] != start[name]:
            kind = "marks" if without_marks(routed[name]) == without_marks(start[name]) else "shapes"
            out.write(f"{kind}\t{name}\n")
    for name in sorted(set(start) - set(routed)):
        out.write(f"removed\t{name}\n")
