import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("instance")
parser.add_argument("out")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

bench = design.get("bench") or {}
if "instance" not in bench:
    sys.exit(f"{args.design}: the bench names no instance")
bench["instance"] = args.instance

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
