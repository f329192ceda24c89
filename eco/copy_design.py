#!/usr/bin/env python3
"""Prints the design description of the patched copy in the folder given, relative to the project's root."""

import json
import sys

copy = sys.argv[1].rstrip("/")
with open(f"{copy}/design.json") as stream:
    design = json.load(stream)


def inside(paths):
    return [f"{copy}/{path}" for path in paths]


design["files"] = inside(design["files"])
design["inc"] = inside(design["inc"])
for key in ("files", "inc", "data"):
    design["bench"][key] = inside(design["bench"][key])
design["model"] = f"{copy}/{design['model']}"

json.dump(design, sys.stdout, indent=2)
print()
