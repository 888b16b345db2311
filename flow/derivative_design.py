"""Design file of a derivative, built from the patched copy's design file with its sources read from the copy."""

import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--prefix", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--define", action="append", default=[], help="RTL define NAME=VALUE")
parser.add_argument("--bench-define", action="append", default=[], help="bench define NAME=VALUE")
parser.add_argument("--replace", action="append", default=[], help="OLD=NEW in the RTL file list")
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--flow-config", required=True)
parser.add_argument("--sdc", nargs="+", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(paths):
    return [f"{args.prefix}/{path}" for path in paths]


# the derivative's wrappers in place of the base's, each of which must be listed
files = list(design["files"])
for pair in args.replace:
    old, new = pair.split("=", 1)
    if old not in files:
        sys.exit(f"derivative_design: {old} is not in the file list of {args.design}")
    if not os.path.isfile(f"{args.prefix}/{new}"):
        sys.exit(f"derivative_design: {args.prefix}/{new} does not exist")
    files[files.index(old)] = new

design["top"] = args.top
design["files"] = moved(files)
design["inc"] = moved(design["inc"])
design["defines"] = args.define
design["bench"]["files"] = moved(design["bench"]["files"])
design["bench"]["inc"] = moved(design["bench"]["inc"])
design["bench"]["defines"] = args.bench_define
design["macros"] = args.macros
design["flow"] = {"config": args.flow_config, "sdc": args.sdc}

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
