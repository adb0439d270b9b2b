#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# relocate_design.py
# Point a design file at sources copied elsewhere
# ------------------------------------------------------------------------------

"""Prefix every rtl/ and tb/ path of a design file with the folder that holds
the copies, relative to the project root."""

import json
import sys

path, folder = sys.argv[1], sys.argv[2].rstrip("/")


def moved(name):
    return f"{folder}/{name}" if name.startswith(("rtl/", "tb/")) else name


design = json.load(open(path))
design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
