"""Design file of the patched copy: the same design, with its RTL and bench read from the copy."""

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(paths):
    return [f"{args.prefix}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
