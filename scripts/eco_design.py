#!/usr/bin/env python3
"""Writes the design description of the patched copy: design.json with every
RTL and bench file taken from the copy's folder, and the patched model."""
import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    if path.startswith("rtl/") or path.startswith("tb/"):
        return f"{folder}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
