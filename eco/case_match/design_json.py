#!/usr/bin/env python3
"""Write a level's design file for the patched copy: its RTL, model and bench from the copy."""

import json
import sys

prefix, source, target = sys.argv[1:4]
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
with open(target, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
print(f"eco: wrote {target.split('/build/')[-1]}, files from {prefix}")
